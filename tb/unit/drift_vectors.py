#!/usr/bin/env python3
# Drift predictor record checked against the reference model

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import drift  # noqa: E402


def main(path):
    unit = drift.DriftPredictor()
    windows = 0
    errors = 0
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        values = [int(w) for w in fields[1:]]
        if fields[0] == "start":
            count, restart, enable = values
            unit.start_window(count, bool(restart), bool(enable))
            windows += 1
        elif fields[0] == "prediction":
            want = [int(unit.valid), unit.phase_step, drift.drift_register(unit.drift)]
            if values != want:
                errors += 1
                print(f"  window {windows} start: unit valid, step, drift {values}, model {want}")
        elif fields[0] == "end":
            half, gain, reported, w0, peak, measured, cycles, m = values
            unit.end_window(bool(half), gain, reference_report=peak if reported else None, w0=w0,
                            measured_cycles=cycles if measured else None, m=m)
        elif fields[0] == "period":
            if values[0] != unit.period:
                errors += 1
                print(f"  window {windows} end: unit period {values[0]:#010x}, model {unit.period:#010x}")
        elif fields[0] == "reset":
            # a core reset returns the predictor to its power-up state
            unit = drift.DriftPredictor()
    print(f"{windows} windows compared, {errors} differences")
    print(f"{0 if errors else 1} passed, {1 if errors else 0} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: drift_vectors.py RECORD")
    sys.exit(main(sys.argv[1]))
