#!/usr/bin/env python3
"""Shortest clk_core pulse in the router's timer and in OpenSTA"""

import argparse
import csv
import os
import sys

PULSE_PS = 400.0
MODES = ("full", "half", "shift")
POINTS = (("switch", "switch output"), ("sinks", "worst sink"))
TIMERS = ("router", "sta")
TIMER_NAMES = {"router": "router", "sta": "OpenSTA"}


def expected_lines(corners):
    """Every pulse line that each timer must give, in the order of the report."""
    lines = []
    for corner in corners:
        for mode in MODES:
            for point, _ in POINTS:
                for phase in ("high", "low"):
                    lines.append((mode, corner, point, phase))
        for phase in ("high", "low"):
            lines.append(("bench", corner, "all", phase))
    return lines


def read_table(path):
    """Header values and pulse lines of one timer's pulse.csv."""
    header = {}
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("# ") and len(line.split()) == 3:
                key, value = line.split()[1:]
                header[key] = value
            elif not line.startswith("#"):
                rows.append(line)
    lines = {}
    for row in csv.DictReader(rows):
        key = (row["mode"], row["corner"], row["point"], row["phase"])
        if key in lines:
            raise ValueError(f"line {'/'.join(key)} appears twice")
        lines[key] = (float(row["ps"]), row["where"])
    return header, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--router", required=True, help="folder of the router's clock report")
    parser.add_argument("--sta", required=True, help="folder of OpenSTA's clock report")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--run", default="", help="label of the layout")
    args = parser.parse_args()

    failures = 0

    def check(passed, name, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            failures += 1

    # Read both timers' tables
    tables = {}
    for timer, folder in (("router", args.router), ("sta", args.sta)):
        path = os.path.join(folder, "pulse.csv")
        print(f"Reading {path}")
        try:
            header, lines = read_table(path)
        except (OSError, KeyError, ValueError) as error:
            check(False, f"pulse_timers/{timer}", f"no readable pulse table: {error}")
            continue
        if header.get("timer") != timer:
            check(False, f"pulse_timers/{timer}", f"{path} was written by the timer '{header.get('timer', '')}'")
            continue

        # Refuse a table whose database changed after the table was written
        database = header.get("database", "")
        try:
            current = str(int(os.path.getmtime(database)))
        except OSError:
            current = "missing"
        check(current == header.get("database_time"), f"pulse_timers/{timer}/database",
              f"{database} dated {header.get('database_time', '')} in the table and {current} now")
        tables[timer] = (header, lines)

    # Judge every line of each timer
    rows = []
    for key in expected_lines(args.corners):
        label = "/".join(key)
        figures = {}
        for timer in TIMERS:
            if timer not in tables:
                continue
            if key not in tables[timer][1]:
                check(False, f"pulse_timers/{label}", f"no line in the {TIMER_NAMES[timer]} table")
                continue
            figures[timer] = tables[timer][1][key]
        if len(figures) != len(TIMERS):
            rows.append((key, figures))
            continue
        lowest = min(figures, key=lambda timer: figures[timer][0])
        check(all(value >= PULSE_PS for value, _ in figures.values()), f"pulse_timers/{label}",
              ", ".join(f"{TIMER_NAMES[timer]} {figures[timer][0]:.1f} ps at {figures[timer][1]}" for timer in TIMERS)
              + f"; lowest {figures[lowest][0]:.1f} ps, limit {PULSE_PS:.0f}")
        rows.append((key, figures))
    unexpected = {key for table in tables.values() for key in table[1] if key[1] in args.corners} \
        - set(expected_lines(args.corners))
    check(not unexpected, "pulse_timers/lines", f"{len(unexpected)} lines of these corners outside the expected set"
          + (f": {', '.join('/'.join(key) for key in sorted(unexpected))}" if unexpected else ""))

    # Write the report
    with open(args.out, "w") as handle:
        handle.write("# Shortest clk_core phase of every pulse line in both timers; written by scripts/pulse_timers.py\n")
        if args.run:
            handle.write(f"# Layout: {args.run}\n")
        for timer in TIMERS:
            if timer in tables:
                header = tables[timer][0]
                handle.write(f"# {TIMER_NAMES[timer]}: {header.get('database', '')}\n")
        handle.write(f"# Phases in ps, room against {PULSE_PS:.0f} ps. The bench lines are the unit bench's pulse through\n"
                     "# either leg or a change of leg, in the functional modes only.\n")
        handle.write(f"{'mode':<7}{'corner':<9}{'point':<15}{'phase':<7}{'router':>9}{'room':>8}{'OpenSTA':>9}"
                     f"{'room':>8}{'lower':>9}{'room':>8}  verdict\n")
        for (mode, corner, point, phase), figures in rows:
            name = dict(POINTS).get(point, "change of leg" if mode == "bench" else point)
            cells = []
            for timer in TIMERS:
                if timer in figures:
                    value = figures[timer][0]
                    cells.append(f"{value:>9.1f}{value - PULSE_PS:>+8.1f}")
                else:
                    cells.append(f"{'-':>9}{'-':>8}")
            if len(figures) == len(TIMERS):
                lower = min(value for value, _ in figures.values())
                cells.append(f"{lower:>9.1f}{lower - PULSE_PS:>+8.1f}")
                verdict = "met" if lower >= PULSE_PS else "MISSED"
            else:
                cells.append(f"{'-':>9}{'-':>8}")
                verdict = "NOT TIMED"
            handle.write(f"{mode:<7}{corner:<9}{name:<15}{phase:<7}{''.join(cells)}  {verdict}\n")
    print(f"Wrote {args.out}")

    print(f"Pulse in both timers: {failures} failed" if failures else "Pulse in both timers: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
