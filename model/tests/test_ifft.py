# Inverse FFT tests

import math

import numpy as np
import pytest

from model import ifft


def reference(x_re, x_im, exponent):
    n = len(x_re)
    return np.fft.ifft(np.asarray(x_re) + 1j * np.asarray(x_im)) * n / float(1 << exponent)


def relative_error(x_re, x_im, half):
    mem_re, mem_im, exponent, _ = ifft.ifft_bfp(x_re, x_im, half)
    time_re, time_im = ifft.time_order(mem_re, mem_im, half)
    expected = reference(x_re, x_im, exponent)
    error = (time_re + 1j * time_im) - expected
    return math.sqrt(np.mean(np.abs(error) ** 2) / np.mean(np.abs(expected) ** 2)), exponent


@pytest.mark.parametrize("half", [False, True])
def test_random_input_against_numpy(half):
    n = ifft.grid_size(half)
    rng = np.random.default_rng(7)
    x_re = rng.integers(-32768, 32768, n)
    x_im = rng.integers(-32768, 32768, n)
    error, exponent = relative_error(x_re, x_im, half)
    print(f"N={n} random full-scale input: exponent {exponent}, rms error {error:.2e} of rms signal")
    assert error < 2.0 ** -8


@pytest.mark.parametrize("half", [False, True])
def test_sparse_comb_against_numpy(half):
    n = ifft.grid_size(half)
    rng = np.random.default_rng(8)
    x_re = np.zeros(n, dtype=np.int64)
    x_im = np.zeros(n, dtype=np.int64)
    x_re[100:1700:6] = rng.choice([-3000, 3000], len(x_re[100:1700:6]))
    x_im[100:1700:6] = rng.choice([-3000, 3000], len(x_im[100:1700:6]))
    error, exponent = relative_error(x_re, x_im, half)
    print(f"N={n} comb-6 input: exponent {exponent}, rms error {error:.2e} of rms signal")
    assert error < 2.0 ** -8


@pytest.mark.parametrize("half", [False, True])
def test_single_tone(half):
    n = ifft.grid_size(half)
    x_re = np.zeros(n, dtype=np.int64)
    x_im = np.zeros(n, dtype=np.int64)
    x_re[37] = 20000
    mem_re, mem_im, exponent, _ = ifft.ifft_bfp(x_re, x_im, half)
    time_re, time_im = ifft.time_order(mem_re, mem_im, half)
    phase = 2 * np.pi * 37 * np.arange(n) / n
    expected = 20000 / float(1 << exponent) * np.exp(1j * phase)
    worst = np.max(np.abs(time_re + 1j * time_im - expected))
    print(f"N={n} tone at bin 37: exponent {exponent}, amplitude {20000 >> exponent}, worst error {worst:.2f} LSB")
    assert worst < 3.0


@pytest.mark.parametrize("half", [False, True])
def test_digit_reversal(half):
    n = ifft.grid_size(half)
    forward = [ifft.rev(i, half) for i in range(n)]
    print(f"N={n}: rev is a permutation and rev_inverse undoes it, rev(1) = {forward[1]}")
    assert sorted(forward) == list(range(n))
    assert all(ifft.rev_inverse(forward[i], half) == i for i in range(n))
    assert forward[n // ifft.radices(half)[0]] == 1


def test_block_shift_boundaries():
    cases = [(2047, 4, 0), (2048, 4, 0), (4095, 4, 0), (4096, 4, 1), (-4096, 4, 0), (-4097, 4, 1),
             (8191, 2, 0), (8192, 2, 1), (32767, 4, 3), (-32768, 2, 2)]
    for value, radix, shift in cases:
        got = ifft.block_shift(np.array([value, 0]), np.array([0, 0]), radix)
        print(f"block shift of {value} for radix {radix}: {got}")
        assert got == shift


@pytest.mark.parametrize("half", [False, True])
def test_no_pass_leaves_sixteen_bits(half):
    n = ifft.grid_size(half)
    worst = 0
    for pattern in ("constant", "alternating", "random"):
        if pattern == "constant":
            x_re = np.full(n, -32768, dtype=np.int64)
            x_im = np.full(n, -32768, dtype=np.int64)
        elif pattern == "alternating":
            x_re = np.where(np.arange(n) % 2 == 0, 32767, -32768).astype(np.int64)
            x_im = x_re.copy()
        else:
            rng = np.random.default_rng(9)
            x_re = rng.choice([-32768, 32767], n)
            x_im = rng.choice([-32768, 32767], n)
        for radix, length in zip(ifft.radices(half), ifft.block_lengths(half)):
            x_re, x_im, _ = ifft.ifft_pass(x_re, x_im, radix, length, half)
            worst = max(worst, int(np.max(np.abs(x_re))), int(np.max(np.abs(x_im))))
    print(f"N={n}: largest pass output over extreme inputs {worst}")
    assert worst <= 32767


def test_twiddle_table():
    t = np.arange(ifft.TABLE_SIZE)
    exact_cos = 32767.0 * np.cos(2 * np.pi * t / ifft.TABLE_SIZE)
    exact_sin = 32767.0 * np.sin(2 * np.pi * t / ifft.TABLE_SIZE)
    margin = min(np.min(np.abs(np.abs(exact_cos) % 1.0 - 0.5)), np.min(np.abs(np.abs(exact_sin) % 1.0 - 0.5)))
    print(f"twiddle table: entries, symmetry, nearest value to a half is {margin:.1e} away")
    assert np.array_equal(ifft.TWIDDLE_COS, np.sign(exact_cos) * np.floor(np.abs(exact_cos) + 0.5))
    assert np.array_equal(ifft.TWIDDLE_SIN, np.sign(exact_sin) * np.floor(np.abs(exact_sin) + 0.5))
    assert ifft.TWIDDLE_COS[0] == 32767 and ifft.TWIDDLE_SIN[1024] == 32767 and ifft.TWIDDLE_COS[1024] == 0
    assert margin > 1e-6


def test_window_taps_wrap():
    n = ifft.grid_size(False)
    mem = np.arange(n, dtype=np.int64)
    tap_re, _ = ifft.window_taps(mem, mem, 4000, False)
    samples = [ifft.rev(int(position), False) for position in tap_re]
    print(f"window from w0 = 4000 reads samples {samples[0]} .. {samples[95]}, {samples[96]} .. {samples[255]}")
    assert samples == [(4000 + tau) % n for tau in range(256)]
