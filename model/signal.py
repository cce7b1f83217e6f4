# Synthetic PRS signals

import numpy as np

from model import datapath, gold, ifft, window

MASK64 = (1 << 64) - 1


class Noise:
    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 1) & MASK64 or 1

    def next(self):
        x = self.state
        x ^= x >> 12
        x ^= (x << 25) & MASK64
        x ^= x >> 27
        self.state = x
        return (x * 0x2545F4914F6CDD1D) & MASK64

    def uniform(self, count, amplitude):
        span = 2 * amplitude + 1
        return np.array([(self.next() >> 11) % span - amplitude for _ in range(count)], dtype=np.int64)


def delay_response(indices, paths, n):
    signed = datapath.signed_index(indices, n).astype(np.float64)
    response = np.zeros(len(indices), dtype=np.complex128)
    for delay, gain in paths:
        response += gain * np.exp(-2j * np.pi * signed * delay / n)
    return response


def trp_symbol(cfg, t, i, half, paths, amplitude):
    trp = cfg.trps[t]
    n = ifft.grid_size(half)
    n_s, l = window.symbol_position(cfg, i)
    k_prime = window.comb_offset_in_symbol(trp, l)
    count = datapath.comb_count(trp.n_prb, trp.comb)
    bits = gold.symbol_sequence(trp.n_id, n_s, l, 2 * count)
    a, b = gold.qpsk_signs(bits, count)
    indices = datapath.comb_indices(trp.k_start, trp.n_prb, trp.comb, k_prime)
    keep = indices < n
    indices = indices[keep]
    sequence = a[keep] + 1j * b[keep]
    return indices, amplitude * sequence * delay_response(indices, paths, n)


def quantise(values):
    re_i = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    re_q = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return re_i, re_q


def symbol_grid(cfg, i, half, trp_signals, noise, noise_amplitude):
    n = ifft.grid_size(half)
    grid = np.zeros(n, dtype=np.complex128)
    for t in window.symbol_trps(cfg, i):
        if t in trp_signals:
            paths, amplitude = trp_signals[t](i)
            indices, values = trp_symbol(cfg, t, i, half, paths, amplitude)
            grid[indices] += values
    if noise_amplitude:
        grid += noise.uniform(n, noise_amplitude) + 1j * noise.uniform(n, noise_amplitude)
    return quantise(grid)
