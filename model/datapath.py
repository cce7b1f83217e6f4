# Descrambling, rotation and IFFT input

import math

import numpy as np

from model.fixed import rshift, sat16, round_half_away

ROTATION_SIZE = 1024


def rotation_table():
    angles = [2.0 * math.pi * psi / ROTATION_SIZE for psi in range(ROTATION_SIZE)]
    cosine = np.array([round_half_away(32767.0 * math.cos(a)) for a in angles], dtype=np.int64)
    sine = np.array([round_half_away(32767.0 * math.sin(a)) for a in angles], dtype=np.int64)
    return cosine, sine


ROTATION_COS, ROTATION_SIN = rotation_table()


def descramble(i, q, a, b):
    i_d = sat16(rshift(a * i + b * q, 1))
    q_d = sat16(rshift(a * q - b * i, 1))
    return i_d, q_d


def signed_index(k, n):
    k = np.asarray(k, dtype=np.int64)
    return k - n // 2


def rotation_address(k, phase_step, n):
    theta = (-signed_index(k, n) * np.int64(phase_step)) % (1 << 32)
    return theta >> 22


def rotate(i_d, q_d, k, phase_step, n):
    psi = rotation_address(k, phase_step, n)
    cosine = ROTATION_COS[psi]
    sine = ROTATION_SIN[psi]
    i_r = sat16(rshift(i_d * cosine - q_d * sine, 15))
    q_r = sat16(rshift(i_d * sine + q_d * cosine, 15))
    return i_r, q_r


def comb_size(code):
    return (2, 4, 6, 12)[code]


def comb_count(n_prb, comb):
    return 12 * n_prb // comb


def comb_indices(k_start, n_prb, comb, k_prime):
    m = np.arange(comb_count(n_prb, comb), dtype=np.int64)
    return k_start + m * comb + k_prime


def ifft_input(re_i, re_q, k_start, n_prb, comb, k_prime, a, b, phase_step, n):
    indices = comb_indices(k_start, n_prb, comb, k_prime)

    # drop comb REs beyond the grid at half rate
    keep = indices < n
    indices = indices[keep]
    i = np.asarray(re_i, dtype=np.int64)[indices]
    q = np.asarray(re_q, dtype=np.int64)[indices]

    i_d, q_d = descramble(i, q, a[keep], b[keep])
    i_r, q_r = rotate(i_d, q_d, indices, phase_step, n)

    x_re = np.zeros(n, dtype=np.int64)
    x_im = np.zeros(n, dtype=np.int64)
    x_re[indices] = i_r
    x_im[indices] = q_r
    return x_re, x_im
