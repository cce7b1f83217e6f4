# Descrambler and rotator tests

import numpy as np

from model import datapath
from model.fixed import rshift


def test_descramble_recovers_amplitude():
    rng = np.random.default_rng(1)
    a = rng.choice([-1, 1], 64)
    b = rng.choice([-1, 1], 64)
    i_d, q_d = datapath.descramble(1234 * a, 1234 * b, a, b)
    print("ideal QPSK of amplitude 1234 descrambles to (1234, 0) on every RE")
    assert np.all(i_d == 1234) and np.all(q_d == 0)


def test_descramble_rounding():
    cases = [((3, 0, 1, 1), (2, -1)), ((-3, 0, 1, 1), (-1, 2)), ((1, 1, 1, -1), (0, 1))]
    for (i, q, a, b), expected in cases:
        got = datapath.descramble(i, q, a, b)
        print(f"descramble(I={i}, Q={q}, a={a}, b={b}) = {got}")
        assert got == expected


def test_descramble_saturates():
    i_d, q_d = datapath.descramble(-32768, -32768, -1, -1)
    print(f"I = Q = -32768 with a = b = -1 gives I_d = {i_d}, saturated to 16 bits")
    assert (i_d, q_d) == (32767, 0)


def test_rotation_table():
    psi = np.arange(datapath.ROTATION_SIZE)
    exact_cos = 32767.0 * np.cos(2 * np.pi * psi / datapath.ROTATION_SIZE)
    exact_sin = 32767.0 * np.sin(2 * np.pi * psi / datapath.ROTATION_SIZE)
    print("rotation table equals round-half-away of 32767 cos and sin at 1024 points")
    assert np.array_equal(datapath.ROTATION_COS, np.sign(exact_cos) * np.floor(np.abs(exact_cos) + 0.5))
    assert np.array_equal(datapath.ROTATION_SIN, np.sign(exact_sin) * np.floor(np.abs(exact_sin) + 0.5))


def test_signed_index_address():
    n = 4096
    step = 1 << 22
    addresses = datapath.rotation_address(np.array([0, 1, 2047, 2048, 4095]), step, n)
    print(f"phase step 1/1024 turn at k = 0, 1, 2047, 2048, 4095 gives psi = {addresses.tolist()}")
    assert list(addresses) == [0, 1023, (-2047) % 1024, 0, 1]


def test_rotation_against_float():
    rng = np.random.default_rng(2)
    n = 4096
    k = rng.integers(0, n, 500)
    i_d = rng.integers(-32768, 32768, 500)
    q_d = rng.integers(-32768, 32768, 500)
    step = 0x0123_4567
    i_r, q_r = datapath.rotate(i_d, q_d, k, step, n)
    theta = (-datapath.signed_index(k, n) * step) % (1 << 32)
    angle = 2 * np.pi * (theta >> 22) / 1024.0
    exact = (i_d + 1j * q_d) * np.exp(1j * angle)
    worst = np.max(np.abs((i_r + 1j * q_r) - np.clip(exact.real, -32768, 32767) - 1j * np.clip(exact.imag, -32768, 32767)))
    print(f"rotation of 500 random REs: worst distance from the exact product {worst:.2f} LSB")
    assert worst < 2.5


def test_rotation_at_zero_step_still_multiplies():
    i_r, q_r = datapath.rotate(np.array([32767, -32768]), np.array([0, 100]), np.array([5, 5]), 0, 4096)
    print(f"zero phase step: 32767 -> {i_r[0]}, -32768 -> {i_r[1]}, 100 -> {q_r[1]}")
    assert i_r[0] == rshift(32767 * 32767, 15) and i_r[1] == -32767 and q_r[1] == 100


def test_ifft_input_drops_half_rate_overflow():
    a = np.ones(200, dtype=np.int64)
    b = np.ones(200, dtype=np.int64)
    re_i = np.full(2048, 100, dtype=np.int64)
    re_q = np.full(2048, 100, dtype=np.int64)
    x_re, _ = datapath.ifft_input(re_i, re_q, 2000, 100, 6, 1, a, b, 0, 2048)
    used = np.nonzero(x_re)[0]
    print(f"half rate, band 2000 + 1200: comb REs kept at {used.tolist()}")
    assert list(used) == [2001 + 6 * m for m in range(8)]
