#!/usr/bin/env python3
# Power unit record checked against the reference model

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import power  # noqa: E402

COMBS = (2, 4, 6, 12)


def read_record(path):
    windows = []
    reports = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "window":
            half, threshold, reference, prediction = (int(w) for w in words[1:5])
            combs = [COMBS[int(w)] for w in words[5:13]]
            windows.append({"half": half, "threshold": threshold, "reference": reference,
                            "prediction": prediction, "combs": combs, "profiles": [], "stream": [], "end": None})
        elif kind == "profile":
            windows[-1]["profiles"].append((int(words[1]), int(words[2]), [], []))
        elif kind == "tap":
            windows[-1]["profiles"][-1][2].append(int(words[1]))
            windows[-1]["profiles"][-1][3].append(int(words[2]))
        elif kind == "stream":
            windows[-1]["stream"].append(tuple(int(w) for w in words[1:5]))
        elif kind == "report":
            reports.append(int(words[1], 16))
        elif kind == "eow":
            windows[-1]["end"] = tuple(int(w) for w in words[1:4])
    return windows, reports


def main(path):
    windows, reports = read_record(path)
    errors = 0
    expected_reports = []
    drops_before = 0
    for index, window in enumerate(windows):
        print(f"window {index + 1}: {len(window['profiles'])} profiles")
        n = 2048 if window["half"] else 4096
        accumulators = [power.Accumulator() for _ in range(8)]
        for trp, exponent, tap_re, tap_im in window["profiles"]:
            accumulators[trp].add(power.tap_power(tap_re, tap_im), exponent)

        # reports of the window, less those dropped at a full queue
        window_reports = []
        peaks = {}
        for trp, accumulator in enumerate(accumulators):
            if accumulator.profiles == 0:
                continue
            width = power.search_width(n, window["combs"][trp])
            peak, tau_peak, tau_first = power.first_arrival(accumulator.taps, width, window["threshold"])
            peaks[trp] = tau_peak
            window_reports.append(power.report_word(trp, window["prediction"], accumulator.exponent, tau_first,
                                                    tau_peak, accumulator.profiles, peak))
        reported, peak_tau, drops = window["end"]
        dropped = drops - drops_before
        drops_before = drops
        expected_reports += window_reports[:len(window_reports) - dropped]

        # accumulated taps as streamed to compression
        expected_stream = []
        for trp, accumulator in enumerate(accumulators):
            has = accumulator.profiles > 0
            for tau in range(256):
                expected_stream.append((trp, tau, int(accumulator.taps[tau]) if has else 0, int(has)))
        if window["stream"] != expected_stream:
            errors += 1
            first = next(i for i, (got, want) in enumerate(zip(window["stream"], expected_stream)) if got != want)
            print(f"  stream differs at {first}: unit {window['stream'][first]}, model {expected_stream[first]}")

        # reference TRP for the drift unit
        want_reported = int(window["reference"] in peaks)
        want_peak = peaks.get(window["reference"], peak_tau)
        if (reported, peak_tau) != (want_reported, want_peak):
            errors += 1
            print(f"  reference TRP: unit {reported} {peak_tau}, model {want_reported} {want_peak}")

    print(f"{len(reports)} reports from the unit, {len(expected_reports)} from the model")
    for index, (got, want) in enumerate(zip(reports, expected_reports)):
        if got != want:
            errors += 1
            print(f"  report {index}: unit {got:016x}, model {want:016x}")
    if len(reports) != len(expected_reports):
        errors += 1
        print("  report counts differ")

    print(f"{0 if errors else 1} passed, {1 if errors else 0} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: pwr_vectors.py RECORD")
    sys.exit(main(sys.argv[1]))
