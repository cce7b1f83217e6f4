# Drift predictor tests

import numpy as np
import pytest

from model import drift, gold, ifft, power, window
from model.window import TrpConfig, WindowConfig


@pytest.mark.parametrize("half", [False, True])
def test_nominal_measurement(half):
    m = 5
    cycles = (37500 // drift.rate_factor(half)) << m
    period = drift.measured_period(cycles, half, m)
    print(f"{'half' if half else 'full'} rate, {cycles} core cycles over 2^{m} sleep periods: "
          f"period {period:#010x}")
    assert period == drift.NOMINAL_PERIOD == 0x927C0000


def test_prediction_units():
    period = drift.NOMINAL_PERIOD + (1 << 16)
    d = drift.predicted_drift(1000, period)
    step = drift.phase_step(d)
    full = drift.delay_samples(step, 4096)
    half = drift.delay_samples(step, 2048)
    print(f"one clk_hi cycle per sleep period over 1000 periods: d = {d:#x}, DRIFT {drift.drift_register(d)}, "
          f"phase step {step:#010x} = {full:.4f} samples at full rate, {half:.4f} at half rate")
    assert d == 1000 << 16 and drift.drift_register(d) == 1000
    assert abs(full - 100.0) < 1e-3 and abs(half - 50.0) < 1e-3


def test_negative_drift_wraps():
    d = drift.predicted_drift(0xFFFFFF, drift.NOMINAL_PERIOD - 3)
    step = drift.phase_step(d)
    print(f"largest sleep count with a period 3 units short: d = {d}, DRIFT {drift.drift_register(d):#010x}, "
          f"phase step {step:#010x}")
    assert d == -3 * 0xFFFFFF
    assert drift.drift_register(d) == ((-3 * 0xFFFFFF) >> 16) & 0xFFFFFFFF
    assert step == ((-3 * 0xFFFFFF * 52429) >> 15) & 0xFFFFFFFF


def test_rate_correction():
    cases = [(drift.NOMINAL_PERIOD, 30, 2, drift.NOMINAL_PERIOD - (30 << 14)),
             (drift.NOMINAL_PERIOD, -30, 4, drift.NOMINAL_PERIOD + (30 << 12)),
             (drift.NOMINAL_PERIOD, (1 << 20) - 1, 0, drift.NOMINAL_PERIOD + (1 << 16)),
             (drift.NOMINAL_PERIOD, -1, 31, drift.NOMINAL_PERIOD + 1)]
    for period, residual, gain, expected in cases:
        got = drift.corrected_period(period, residual, gain)
        print(f"residual {residual} with gain shift {gain}: period {got:#010x}")
        assert got == expected
    assert drift.peak_position(1000, 100, True) == 22000 and drift.peak_position(1000, 100, False) == 11000


def test_predictor_validity():
    unit = drift.DriftPredictor()
    unit.start_window(100, restart=True, drift_enable=True)
    print(f"first window after a sleep restart: valid {unit.valid}")
    assert not unit.valid and unit.phase_step == 0
    unit.end_window(False, 2, reference_report=50, w0=1000, measured_cycles=(37500 + 1) << 4, m=4)
    unit.start_window(1100, restart=False, drift_enable=True)
    print(f"second window, measured period {unit.period:#010x}: valid {unit.valid}, drift {unit.drift:#x}")
    assert unit.valid and unit.drift == 1000 << 16
    unit.end_window(False, 2, reference_report=52, w0=1000)
    print(f"reference moved two taps later: period {unit.period:#010x}")
    assert unit.period == drift.NOMINAL_PERIOD + (1 << 16) - ((20 << 16) >> 2)
    unit.start_window(2100, restart=False, drift_enable=False)
    assert not unit.valid and unit.phase_step == 0
    unit.start_window(3100, restart=True, drift_enable=True)
    unit.start_window(4100, restart=False, drift_enable=True)
    print(f"after a restart without a new measurement: valid {unit.valid}")
    assert not unit.valid


def test_predicted_step_moves_peak():
    cfg = WindowConfig(symbols=1, threshold_shift=2, slot0=1, l0=0)
    cfg.trps[0] = TrpConfig(True, comb=2, comb_offset=0, l_start=0, l_prs=2, n_id=17, k_start=600, n_prb=200, w0=0)
    trp = cfg.trps[0]
    n = 4096
    count = 12 * trp.n_prb // trp.comb
    bits = gold.symbol_sequence(trp.n_id, 1, 0, 2 * count)
    a, b = gold.qpsk_signs(bits, count)
    re_i = np.zeros(n, dtype=np.int64)
    re_q = np.zeros(n, dtype=np.int64)
    k = trp.k_start + 2 * np.arange(count)
    signed = np.where(k < n // 2, k, k - n)
    values = 3000 * (a + 1j * b) * np.exp(-2j * np.pi * signed * 20 / n)
    re_i[k] = np.round(values.real)
    re_q[k] = np.round(values.imag)
    step = drift.phase_step(drift.predicted_drift(1000, drift.NOMINAL_PERIOD + (1 << 16)))
    result = window.run_window(cfg, [(re_i, re_q)], False, phase_step=step, prediction_valid=True)
    fields = power.report_fields(result.reports[0])
    print(f"path at tap 20, predicted drift of 100 samples: peak at {fields['tau_peak']}, "
          f"valid bit {fields['prediction_valid']}")
    assert fields["tau_peak"] == 120 and fields["prediction_valid"] == 1


def test_rate_correction_follows_sleep_clock():
    # the reference TRP's path sits at tap 100 and arrives early by the true drift
    unit = drift.DriftPredictor()
    base_tap = 100
    gap = 3

    def run_window(count, true_period, measured_cycles=None):
        unit.start_window(count, restart=count == 0, drift_enable=True)
        true_drift = gap * (true_period - 37500) if unit.valid else 0
        shift = drift.delay_samples(unit.phase_step, 4096) - true_drift / 10
        peak = round(base_tap + shift)
        unit.end_window(False, 2, reference_report=peak, w0=0, measured_cycles=measured_cycles, m=1)
        error = unit.period / 65536 - true_period
        print(f"sleep count {count}, true period {true_period}: peak at tap {peak}, "
              f"period estimate {unit.period / 65536:.2f}, error {error:+.1f} clk_hi cycles")
        return error

    run_window(0, 37540, measured_cycles=2 * 37540)
    errors = [run_window(gap * window, 37540) for window in (1, 2)]
    assert errors == [0.0, 0.0]
    errors = [unit.period / 65536 - 37580]
    errors += [run_window(gap * window, 37580) for window in (3, 4, 5)]
    print(f"error after the sleep clock slowed: {errors}")
    assert errors[:2] == [-40.0, -10.0]
    assert all(errors[0] < error < 0 for error in errors[1:])
