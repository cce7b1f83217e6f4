# Committed testbench cases

from pathlib import Path

import pytest

from model import casefiles, drift, gen_cases, ifft, window

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
NAMES = sorted(path.name for path in CASES.iterdir() if (path / "case.txt").exists()) if CASES.exists() else []


def test_cases_present():
    expected = sorted(case.name for case in gen_cases.all_cases())
    print(f"cases in {CASES.name}: {NAMES}")
    assert NAMES == expected


@pytest.mark.parametrize("name", NAMES)
def test_case_matches_model(name):
    folder = CASES / name
    for path in sorted(folder.iterdir()):
        assert path.read_text().startswith(gen_cases.HEADER), path.name
    settings = casefiles.read_case(folder / "case.txt")
    cfg = window.config_from_registers(casefiles.read_setup(folder / "setup.hex"))
    if settings["commit"] == "refuse":
        reason = window.commit_refusal(cfg)
        print(f"{name}: commit refused for {reason}")
        assert reason == settings["refuse_reason"]
        return

    assert window.commit_refusal(cfg) is None
    half = settings["rate"] == "half"
    n = ifft.grid_size(half)
    stream = casefiles.read_stream(folder / "re.hex")
    assert len(stream) == int(settings["symbols"])
    for entries in stream:
        indices = [k for k, _ in entries]
        assert indices == sorted(set(indices)) and indices[-1] < n
    count = window.processed_symbols(cfg, len(stream), settings["end"])
    assert count == int(settings["window_symbols"])

    grids = [window.symbol_grid(entries, n) for entries in stream[:count]]
    result = window.run_window(cfg, grids, half, int(settings["window_index"]))
    reports = casefiles.read_reports(folder / "rpt.hex")
    store = casefiles.read_store(folder / "ps.hex")
    print(f"{name}: {count} symbols, {len(result.profiles)} profiles, {len(reports)} reports and "
          f"{len(store)} profile-store words agree with the model")
    assert result.reports == reports
    assert result.store == store
    assert len(result.profiles) == int(settings["profiles"])
    assert int(result.empty) == int(settings["empty_window"])


def test_drift_second_window():
    folder = CASES / "drift"
    settings = casefiles.read_case(folder / "case.txt")
    setup = casefiles.read_setup(folder / "setup.hex")
    first = window.config_from_registers(setup)
    second = window.config_from_registers(setup + casefiles.read_setup(folder / "setup2.hex"))
    assert second.symbols == int(settings["window2_symbols"]) and not second.measure_enable
    n = ifft.grid_size(True)
    grids = [window.symbol_grid(entries, n) for entries in casefiles.read_stream(folder / "re2.hex")]
    first_peak = casefiles.read_reports(folder / "rpt.hex")[0] >> 40 & 255
    reference = first.trps[first.reference_trp]

    for line in casefiles.data_lines(folder / "candidates.txt"):
        period, gap, register, step, after = (int(field, 16) for field in line.split())
        d = drift.predicted_drift(gap, period)
        assert register == drift.drift_register(d) and step == drift.phase_step(d)
        result = window.run_window(second, grids, True, int(settings["window2_index"]), step, True)
        assert result.reports == casefiles.read_reports(folder / f"w2_{step:08x}_rpt.hex")
        assert result.store == casefiles.read_store(folder / f"w2_{step:08x}_ps.hex")
        second_peak = result.reports[0] >> 40 & 255
        residual = drift.peak_position(reference.w0, second_peak, True) - drift.peak_position(reference.w0, first_peak, True)
        assert after == drift.corrected_period(period, residual, second.gain_shift)
        print(f"period {period:#010x}, {gap} sleep periods: phase step {step:#010x} "
              f"({drift.delay_samples(step, n):.3f} samples), peaks {first_peak} -> {second_peak}, "
              f"period after {after:#010x}")
