# Accumulation, first arrival and report tests

import numpy as np

from model import power


def test_contribution_branches():
    taps = np.array([0, 15, 16, 1 << 20, (1 << 31)], dtype=np.int64)
    cases = [
        (5, 5, [0, 0, 1, 1 << 16, 1 << 27]),
        (7, 5, [0, 15, 16, 1 << 20, 1 << 31]),
        (9, 5, [0, 240, 256, 1 << 24, (1 << 32) - 1]),
        (5, 7, [0, 0, 0, 1 << 12, 1 << 23]),
        (0, 14, [0, 0, 0, 0, 0]),
    ]
    for exponent, acc_exponent, expected in cases:
        got = power.contribution(taps, exponent, acc_exponent).tolist()
        print(f"contribution at e = {exponent}, E = {acc_exponent}: {got}")
        assert got == expected


def test_accumulator_saturates_and_keeps_first_exponent():
    accumulator = power.Accumulator()
    accumulator.add(np.full(256, 1 << 30, dtype=np.int64), 3)
    accumulator.add(np.full(256, 1 << 30, dtype=np.int64), 3)
    print(f"two profiles of 2^30 at E = 3: tap {accumulator.taps[0]:#x}")
    assert accumulator.taps[0] == 1 << 27 and accumulator.exponent == 3
    accumulator.add(np.full(256, 1 << 30, dtype=np.int64), 9)
    print(f"a third at e = 9 saturates: tap {accumulator.taps[0]:#x}, E stays {accumulator.exponent}")
    assert accumulator.taps[0] == (1 << 32) - 1 and accumulator.exponent == 3 and accumulator.profiles == 3


def test_first_arrival():
    taps = np.zeros(256, dtype=np.int64)
    taps[[10, 40, 41, 200]] = [100, 800, 800, 900]
    cases = [(256, 0, (900, 200, 200)), (256, 3, (900, 200, 40)), (256, 4, (900, 200, 10)), (170, 0, (800, 40, 40)),
             (170, 4, (800, 40, 10))]
    for width, shift, expected in cases:
        got = power.first_arrival(taps, width, shift)
        print(f"width {width}, threshold shift {shift}: peak, tau_peak, tau_first = {got}")
        assert got == expected


def test_search_width():
    widths = {(n, k): power.search_width(n, k) for n in (4096, 2048) for k in (2, 4, 6, 12)}
    print(f"search widths {widths}")
    assert widths[(2048, 12)] == 170 and all(v == 256 for key, v in widths.items() if key != (2048, 12))


def test_report_layout():
    word = power.report_word(5, True, 11, 17, 23, 300, 0xDEADBEEF)
    print(f"report {word:#018x}")
    assert word == (5 << 61) | (1 << 60) | (11 << 56) | (17 << 48) | (23 << 40) | (255 << 32) | 0xDEADBEEF
    fields = power.report_fields(word)
    assert fields["trp"] == 5 and fields["profiles"] == 255 and fields["tau_first"] == 17
