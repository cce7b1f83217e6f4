# Whole-window tests

import numpy as np
import pytest

from model import datapath, gold, ifft, power, window
from model.window import TrpConfig, WindowConfig


def prs_grid(cfg, t, i, half, delays, amplitude):
    trp = cfg.trps[t]
    n = ifft.grid_size(half)
    n_s, l = window.symbol_position(cfg, i)
    k_prime = window.comb_offset_in_symbol(trp, l)
    count = 12 * trp.n_prb // trp.comb
    bits = gold.gold_sequence(gold.c_init(trp.n_id, n_s, l), 2 * count)
    grid = np.zeros(n, dtype=np.complex128)
    for m in range(count):
        k = trp.k_start + m * trp.comb + k_prime
        if k >= n:
            continue
        signed = k - n // 2
        sequence = (1 - 2 * int(bits[2 * m])) + 1j * (1 - 2 * int(bits[2 * m + 1]))
        grid[k] = amplitude * sequence * sum(gain * np.exp(-2j * np.pi * signed * delay / n) for delay, gain in delays)
    return grid


def quantised(grid):
    return np.round(grid.real).astype(np.int64), np.round(grid.imag).astype(np.int64)


def one_trp(comb, n_prb=100, k_start=1000, w0=500, l_prs=2):
    cfg = WindowConfig(symbols=2, threshold_shift=3, slot0=7, l0=2)
    cfg.trps[0] = TrpConfig(True, comb=comb, comb_offset=comb - 1, l_start=2, l_prs=l_prs, n_id=321,
                            k_start=k_start, n_prb=n_prb, w0=w0)
    return cfg


@pytest.mark.parametrize("half", [False, True])
@pytest.mark.parametrize("comb", [2, 4, 6, 12])
def test_delayed_path_peak(half, comb):
    tau = 37 if comb < 12 or not half else 101
    cfg = one_trp(comb, l_prs=12 if comb == 12 else 2)
    grids = [quantised(prs_grid(cfg, 0, i, half, [(500 + tau, 1.0)], 3000)) for i in range(2)]
    result = window.run_window(cfg, grids, half)
    fields = power.report_fields(result.reports[0])
    print(f"{'half' if half else 'full'} rate comb {comb}: path at tap {tau}, reported peak {fields['tau_peak']}, "
          f"first {fields['tau_first']}, profiles {fields['profiles']}")
    assert fields["tau_peak"] == tau and tau - 3 <= fields["tau_first"] <= tau and fields["profiles"] == 2


@pytest.mark.parametrize("half", [False, True])
def test_profile_against_float(half):
    cfg = one_trp(4)
    trp = cfg.trps[0]
    n = ifft.grid_size(half)
    grid = prs_grid(cfg, 0, 0, half, [(560, 1.0), (585.5, 0.5)], 3000)
    re_i, re_q = quantised(grid)
    tap_re, tap_im, exponent = window.trp_profile(cfg, 0, 0, re_i, re_q, half, 0)
    model_power = power.tap_power(tap_re, tap_im)

    # float chain: descramble by the conjugate sequence over two, inverse FFT, scale by 2^-e
    n_s, l = window.symbol_position(cfg, 0)
    k_prime = window.comb_offset_in_symbol(trp, l)
    indices = datapath.comb_indices(trp.k_start, trp.n_prb, trp.comb, k_prime)
    a, b = gold.qpsk_signs(gold.symbol_sequence(trp.n_id, n_s, l, 2 * len(indices)), len(indices))
    keep = indices < n
    indices, a, b = indices[keep], a[keep], b[keep]
    spectrum = np.zeros(n, dtype=np.complex128)
    spectrum[indices] = (re_i[indices] + 1j * re_q[indices]) * (a - 1j * b) / 2
    profile = np.fft.ifft(spectrum) * n / float(1 << exponent)
    samples = [(trp.w0 + tau) % n for tau in range(256)]
    float_power = np.abs(profile[samples]) ** 2
    error = np.sqrt(np.mean((model_power - float_power) ** 2)) / np.max(float_power)
    print(f"{'half' if half else 'full'} rate: exponent {exponent}, peak {int(model_power.max())} "
          f"against {float_power.max():.0f}, rms difference {error:.1e} of the peak")
    assert error < 2e-3
    assert int(np.argmax(model_power)) == int(np.argmax(float_power)) == 60


def test_comb12_half_rate_alias():
    cfg = one_trp(12, n_prb=133, k_start=0, w0=1900, l_prs=12)
    grids = [quantised(prs_grid(cfg, 0, i, True, [(1900 + 200, 1.0)], 6000)) for i in range(2)]
    result = window.run_window(cfg, grids, True)
    fields = power.report_fields(result.reports[0])
    taps = result.accumulators[0].taps
    unlimited = power.first_arrival(taps, 256, cfg.threshold_shift)
    print(f"comb 12 at half rate, path at tap 200: profile repeats every {2048 / 12:.1f} taps, "
          f"reported peak {fields['tau_peak']} (search width 170); a 256-tap search would give {unlimited[1]}")
    assert fields["tau_peak"] in (29, 30)
    assert unlimited[1] == 200


def test_fractional_drift_keeps_peak():
    n = 4096
    cfg = one_trp(2, n_prb=200, k_start=800, w0=0)
    step = 1 << 19
    shift = step * n / float(1 << 32)
    grids = [quantised(prs_grid(cfg, 0, i, False, [(40 - shift, 1.0)], 3000)) for i in range(2)]
    taps = window.run_window(cfg, grids, False, phase_step=step).accumulators[0].taps

    # reference: the path already at tap 40 and no rotation
    aligned = [quantised(prs_grid(cfg, 0, i, False, [(40, 1.0)], 3000)) for i in range(2)]
    ideal = window.run_window(cfg, aligned, False).accumulators[0].taps
    mismatch = np.max(np.abs(taps[36:45] - ideal[36:45])) / ideal[40]

    # same window with the index taken as if DC were at index 0
    original = datapath.signed_index
    datapath.signed_index = lambda k, size: np.where(np.asarray(k) < size // 2, k, np.asarray(k) - size)
    try:
        wrapped = window.run_window(cfg, grids, False, phase_step=step).accumulators[0].taps
    finally:
        datapath.signed_index = original
    print(f"path at {40 - shift} taps, rotation by {shift} samples over band 800 .. 3200: "
          f"signed index gives peak {int(np.argmax(taps))} within {mismatch:.1%} of an aligned path, "
          f"an index wrapped at N/2 gives peak {int(np.argmax(wrapped))} with {wrapped[40] / taps[40]:.2f} of the power")
    assert int(np.argmax(taps)) == 40 and mismatch < 0.02
    assert wrapped[40] < 0.6 * taps[40]


def test_empty_window():
    cfg = one_trp(2)
    cfg.trps[0].l_start = 9
    cfg.trps[1] = TrpConfig(False, comb=2, l_start=2, l_prs=2, n_id=5, k_start=0, n_prb=50)
    grids = [quantised(prs_grid(cfg, 1, i, False, [(80, 1.0)], 3000)) for i in range(2)]
    silent = window.run_window(cfg, grids, False)
    cfg.trps[0].l_start = 3
    one = window.run_window(cfg, grids, False)
    print(f"TRP 0 outside the window: {len(silent.reports)} reports, empty {silent.empty}; "
          f"TRP 0 in symbol 3: {len(one.reports)} reports, empty {one.empty}")
    assert silent.empty and silent.reports == [] and len(silent.store) == 128
    assert window.run_window(cfg, [], False).empty
    assert not one.empty and len(one.reports) == 1


def test_symbol_schedule():
    cfg = WindowConfig(slot0=19, l0=12)
    positions = [window.symbol_position(cfg, i) for i in range(4)]
    print(f"window from slot 19 symbol 12: {positions}")
    assert positions == [(19, 12), (19, 13), (0, 0), (0, 1)]
    trp = TrpConfig(True, comb=4, comb_offset=2, l_start=12, l_prs=4)
    offsets = [window.comb_offset_in_symbol(trp, l) for l in (12, 13, 0, 1)]
    print(f"comb 4 offset 2 from symbol 12: k' = {offsets}, occupies 2: {window.occupies(trp, 2)}")
    assert offsets == [2, 0, 3, 1] and not window.occupies(trp, 2)
    trp12 = TrpConfig(True, comb=12, comb_offset=5, l_start=0, l_prs=12)
    offsets = [window.comb_offset_in_symbol(trp12, l) for l in range(12)]
    print(f"comb 12 offset 5: k' = {offsets}")
    assert sorted(offsets) == list(range(12)) and offsets[:2] == [5, 11]


def test_commit_checks():
    def build(**changes):
        cfg = WindowConfig()
        for t in range(4):
            cfg.trps[t] = TrpConfig(True, comb=4, comb_offset=3, l_start=2, l_prs=4, n_id=t, k_start=832, n_prb=272)
        for key, value in changes.items():
            setattr(cfg.trps[4], key, value)
        return cfg

    cases = [
        ({}, None),
        ({"enable": True, "l_start": 6, "l_prs": 2, "n_prb": 1}, None),
        ({"enable": True, "l_start": 5, "l_prs": 2, "n_prb": 1}, "trps_per_symbol"),
        ({"enable": True, "l_start": 0, "l_prs": 12, "n_prb": 1}, "trps_per_symbol"),
        ({"enable": False, "n_prb": 0, "comb_offset": 9, "k_start": 4000}, None),
        ({"enable": True, "l_start": 9, "k_start": 4000, "n_prb": 9}, "band"),
        ({"enable": True, "l_start": 9, "k_start": 3988, "n_prb": 9}, None),
        ({"enable": True, "l_start": 9, "n_prb": 0}, "n_prb"),
        ({"enable": True, "l_start": 9, "comb": 2, "comb_offset": 2, "n_prb": 1}, "comb_offset"),
    ]
    for changes, reason in cases:
        got = window.commit_refusal(build(**changes))
        print(f"four TRPs in symbols 2 .. 5, fifth {changes}: {got or 'accepted'}")
        assert got == reason


def test_register_round_trip():
    cfg = WindowConfig(symbols=200, threshold_shift=15, slot0=19, l0=13, drift_enable=True, measure_enable=True,
                       measure_log2=6, gain_shift=31, reference_trp=7)
    cfg.trps[7] = TrpConfig(True, comb=12, comb_offset=11, l_start=15, l_prs=6, n_id=4095, k_start=4095,
                            n_prb=272, w0=4095)
    writes = window.register_writes(cfg)
    print(f"{len(writes)} writes, WINDOW_CFG {writes[0][1]:#010x}, DRIFT_CFG {writes[1][1]:#010x}, "
          f"TRP_CTRL(7) {writes[30][1]:#010x}")
    assert window.config_from_registers(writes) == cfg
    assert writes[0] == (0x010, 200 | 15 << 8 | 19 << 12 | 13 << 20)
    assert writes[30] == (0x170, 1 | 3 << 1 | 11 << 4 | 15 << 8 | 2 << 12)
