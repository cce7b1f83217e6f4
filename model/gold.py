# NR Gold sequence

import numpy as np

NC = 1600


def c_init(n_id, n_s, l):
    value = (1 << 22) * (n_id // 1024)
    value += (1 << 10) * (14 * n_s + l + 1) * (2 * (n_id % 1024) + 1)
    value += n_id % 1024
    return value % (1 << 31)


def gold_sequence(init, length):
    total = NC + length
    x1 = bytearray(total + 31)
    x2 = bytearray(total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (init >> i) & 1

    # run both m-sequences past the N_C offset
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]

    first = np.frombuffer(bytes(x1[NC:NC + length]), dtype=np.uint8)
    second = np.frombuffer(bytes(x2[NC:NC + length]), dtype=np.uint8)
    return first ^ second


def symbol_sequence(n_id, n_s, l, length):
    return gold_sequence(c_init(n_id, n_s, l), length)


def qpsk_signs(bits, count):
    a = 1 - 2 * bits[0:2 * count:2].astype(np.int64)
    b = 1 - 2 * bits[1:2 * count:2].astype(np.int64)
    return a, b
