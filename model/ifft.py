# Block-floating-point inverse FFT

import math

import numpy as np

from model.fixed import rshift, round_half_away

TABLE_SIZE = 4096
WINDOW_TAPS = 256


def twiddle_table():
    angles = [2.0 * math.pi * t / TABLE_SIZE for t in range(TABLE_SIZE)]
    cosine = np.array([round_half_away(32767.0 * math.cos(a)) for a in angles], dtype=np.int64)
    sine = np.array([round_half_away(32767.0 * math.sin(a)) for a in angles], dtype=np.int64)
    return cosine, sine


TWIDDLE_COS, TWIDDLE_SIN = twiddle_table()


def grid_size(half):
    return 2048 if half else 4096


def radices(half):
    return (2, 4, 4, 4, 4, 4) if half else (4, 4, 4, 4, 4, 4)


def block_lengths(half):
    lengths = []
    length = grid_size(half)
    for radix in radices(half):
        lengths.append(length)
        length //= radix
    return lengths


def twiddle(t, half):
    index = 2 * t if half else t
    return TWIDDLE_COS[index], TWIDDLE_SIN[index]


def block_shift(x_re, x_im, radix):
    folded_re = np.where(x_re >= 0, x_re, -x_re - 1)
    folded_im = np.where(x_im >= 0, x_im, -x_im - 1)
    combined = int(np.bitwise_or.reduce(folded_re)) | int(np.bitwise_or.reduce(folded_im))
    headroom = 12 if radix == 4 else 13
    return max(0, combined.bit_length() - headroom)


def butterfly(a_re, a_im, radix):
    if radix == 2:
        return [(a_re[0] + a_re[1], a_im[0] + a_im[1]),
                (a_re[0] - a_re[1], a_im[0] - a_im[1])]

    # y_q = sum of a_m j^(qm)
    y0 = (a_re[0] + a_re[1] + a_re[2] + a_re[3], a_im[0] + a_im[1] + a_im[2] + a_im[3])
    y1 = (a_re[0] - a_im[1] - a_re[2] + a_im[3], a_im[0] + a_re[1] - a_im[2] - a_re[3])
    y2 = (a_re[0] - a_re[1] + a_re[2] - a_re[3], a_im[0] - a_im[1] + a_im[2] - a_im[3])
    y3 = (a_re[0] + a_im[1] - a_re[2] - a_im[3], a_im[0] - a_re[1] - a_im[2] + a_re[3])
    return [y0, y1, y2, y3]


def twiddle_multiply(y_re, y_im, cosine, sine):
    out_re = rshift(y_re * cosine - y_im * sine, 15)
    out_im = rshift(y_re * sine + y_im * cosine, 15)
    return out_re, out_im


def ifft_pass(x_re, x_im, radix, length, half):
    n = grid_size(half)
    stride = length // radix
    shift = block_shift(x_re, x_im, radix)
    shifted_re = rshift(np.asarray(x_re, dtype=np.int64), shift)
    shifted_im = rshift(np.asarray(x_im, dtype=np.int64), shift)

    # view as [block][m][j] with a_m = x[b + j + m D]
    blocks_re = shifted_re.reshape(n // length, radix, stride)
    blocks_im = shifted_im.reshape(n // length, radix, stride)
    a_re = [blocks_re[:, m, :] for m in range(radix)]
    a_im = [blocks_im[:, m, :] for m in range(radix)]
    outputs = butterfly(a_re, a_im, radix)

    out_re = np.empty_like(blocks_re)
    out_im = np.empty_like(blocks_im)
    out_re[:, 0, :] = outputs[0][0]
    out_im[:, 0, :] = outputs[0][1]
    j = np.arange(stride, dtype=np.int64)
    for q in range(1, radix):
        t = q * j * (n // length)
        cosine, sine = twiddle(t, half)
        out_re[:, q, :], out_im[:, q, :] = twiddle_multiply(outputs[q][0], outputs[q][1], cosine, sine)
    return out_re.reshape(n), out_im.reshape(n), shift


def ifft_bfp(x_re, x_im, half):
    re = np.asarray(x_re, dtype=np.int64).copy()
    im = np.asarray(x_im, dtype=np.int64).copy()
    shifts = []
    for radix, length in zip(radices(half), block_lengths(half)):
        re, im, shift = ifft_pass(re, im, radix, length, half)
        shifts.append(shift)
    return re, im, sum(shifts), shifts


def digit_weights(half):
    position_weights = [length // radix for radix, length in zip(radices(half), block_lengths(half))]
    sample_weights = []
    weight = 1
    for radix in radices(half):
        sample_weights.append(weight)
        weight *= radix
    return position_weights, sample_weights


def rev(i, half):
    position_weights, sample_weights = digit_weights(half)
    n = 0
    for radix, position_weight, sample_weight in zip(radices(half), position_weights, sample_weights):
        n += ((i // position_weight) % radix) * sample_weight
    return n


def rev_inverse(n, half):
    position_weights, sample_weights = digit_weights(half)
    i = 0
    for radix, position_weight, sample_weight in zip(radices(half), position_weights, sample_weights):
        i += ((n // sample_weight) % radix) * position_weight
    return i


def time_order(mem_re, mem_im, half):
    n = grid_size(half)
    positions = np.array([rev_inverse(sample, half) for sample in range(n)])
    return np.asarray(mem_re)[positions], np.asarray(mem_im)[positions]


def window_positions(w0, half):
    n = grid_size(half)
    return [rev_inverse((w0 + tau) % n, half) for tau in range(WINDOW_TAPS)]


def window_taps(mem_re, mem_im, w0, half):
    positions = window_positions(w0, half)
    return np.asarray(mem_re)[positions], np.asarray(mem_im)[positions]


def profile_window(x_re, x_im, w0, half):
    mem_re, mem_im, exponent, _ = ifft_bfp(x_re, x_im, half)
    tap_re, tap_im = window_taps(mem_re, mem_im, w0, half)
    return tap_re, tap_im, exponent
