# Gold sequence tests

import random

import numpy as np

from model import gold

# x1 state x1(1569) .. x1(1599), LSB first, the usual constant for skipping N_C
X1_AT_1569 = 0x54D21B24


def step_matrix(taps):
    matrix = np.zeros((31, 31), dtype=np.uint8)
    for i in range(30):
        matrix[i, i + 1] = 1
    for tap in taps:
        matrix[30, tap] = 1
    return matrix


def matrix_power(matrix, exponent):
    result = np.eye(31, dtype=np.uint8)
    while exponent:
        if exponent & 1:
            result = (result.astype(np.int64) @ matrix) % 2
        matrix = (matrix.astype(np.int64) @ matrix) % 2
        exponent >>= 1
    return result.astype(np.uint8)


def jump_ahead(init, length):
    x1 = np.zeros(31, dtype=np.int64)
    x1[0] = 1
    x2 = np.array([(init >> i) & 1 for i in range(31)], dtype=np.int64)
    first = step_matrix((0, 3))
    second = step_matrix((0, 1, 2, 3))
    x1 = matrix_power(first, gold.NC) @ x1 % 2
    x2 = matrix_power(second, gold.NC) @ x2 % 2
    bits = []
    for _ in range(length):
        bits.append(int(x1[0] ^ x2[0]))
        x1 = first @ x1 % 2
        x2 = second @ x2 % 2
    return bits


def test_x1_known_state():
    sequence = gold.gold_sequence(0, 31 + 31)
    state = sum(int(bit) << i for i, bit in enumerate(sequence[:31]))
    # with c_init = 0 the second m-sequence stays zero, so c(n) = x1(n + 1600)
    x1 = [1] + [0] * 30
    for n in range(1600):
        x1.append(x1[n + 3] ^ x1[n])
    print(f"x1(1569..1599) = {sum(x1[1569 + i] << i for i in range(31)):#010x}, expected {X1_AT_1569:#010x}")
    assert sum(x1[1569 + i] << i for i in range(31)) == X1_AT_1569
    assert state == sum(x1[1600 + i] << i for i in range(31))


def test_against_jump_ahead():
    rng = random.Random(3)
    for _ in range(6):
        init = rng.randrange(1 << 31)
        sequence = gold.gold_sequence(init, 96)
        print(f"c_init {init:#010x}: 96 bits match a GF(2) jump-ahead generator")
        assert list(sequence) == jump_ahead(init, 96)


def test_c_init_formula():
    cases = [
        ((0, 0, 0), 1024),
        ((1, 0, 0), 1024 * 3 + 1),
        ((1025, 3, 5), (1 << 22) + 1024 * (14 * 3 + 5 + 1) * 3 + 1),
        ((4095, 19, 13), (3 << 22) + 1024 * 280 * 2047 + 1023),
    ]
    for (n_id, n_s, l), value in cases:
        print(f"c_init(n_ID={n_id}, n_s={n_s}, l={l}) = {gold.c_init(n_id, n_s, l)}")
        assert gold.c_init(n_id, n_s, l) == value
    assert gold.c_init(4095, 19, 13) < 1 << 31


def test_qpsk_signs():
    bits = np.array([0, 0, 0, 1, 1, 0, 1, 1], dtype=np.uint8)
    a, b = gold.qpsk_signs(bits, 4)
    print(f"bit pairs 00 01 10 11 give a = {a.tolist()}, b = {b.tolist()}")
    assert list(a) == [1, 1, -1, -1] and list(b) == [1, -1, 1, -1]
