#!/usr/bin/env python3
"""Clock tree targets of Ibiza-PRS, from the sink tables of scripts/clock_report.tcl."""
import argparse
import csv
import os
import statistics
import sys

INSERTION_PS = 350.0
SKEW_PS = 80.0
MATCH_PS = 20.0
SWITCH_DISTANCE_UM = 20.0
STAGE_PS = {"switch_ps": 115.0, "trunk_ps": 110.0, "gate_leaf_ps": 70.0}
STAGE_NAMES = {"switch_ps": "u_clk", "trunk_ps": "trunk", "gate_leaf_ps": "gate and leaf"}
MODES = ("full", "half")
LEGS = {"full": "clk_hi", "half": "clk_lo", "shift": "scan_clk"}

# Shortest clk_core pulse
# The unit bench's shortest pulse, high and low, is clk_hi's high phase passed by a switch with no delay. The shift
# mode has pulse lines only, from scan_clk's waveform.
PULSE_PS = 400.0
PULSE_MODES = ("full", "half", "shift")
BENCH_PULSE_PS = 406.9
EDGE_KEYS = ("rise_early_ps", "rise_late_ps", "fall_early_ps", "fall_late_ps")
SWITCH_PIN = "u_clk.u_core_select/Y"


def read_sinks(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return {row["sink"]: row for row in csv.DictReader(lines)}


def read_switch(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, *value = line.split()
            values[key] = " ".join(value)
    return values


def read_edges(row, prefix=""):
    """Rise and fall delays of clk_core from the source's edges: early and late rise, early and late fall."""
    return tuple(float(row[prefix + key]) for key in EDGE_KEYS)


def distortions(edges):
    """Fall less rise, with both edges late and with both early."""
    rise_early, rise_late, fall_early, fall_late = edges
    return fall_late - rise_late, fall_early - rise_early


def read_path(path):
    """Late rise and fall of each pin of a traced path; the early edges are not read."""
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return [(row["pin"], row["cell"], (float(row["rise_late_ps"]), float(row["fall_late_ps"])))
            for row in csv.DictReader(lines)]


def largest_steps(path, count=3):
    """Steps of the late distortion between neighbouring pins of a traced path, largest first."""
    steps = []
    for (pin, cell, edges), (next_pin, next_cell, next_edges) in zip(path, path[1:]):
        step = (next_edges[1] - next_edges[0]) - (edges[1] - edges[0])
        same_cell = pin.rsplit("/", 1)[0] == next_pin.rsplit("/", 1)[0]
        where = f"{next_cell} {next_pin.rsplit('/', 1)[0]}" if same_cell else f"wire to {next_pin}"
        steps.append((step, where))
    return sorted(steps, key=lambda item: -abs(item[0]))[:count]


class Checker:
    def __init__(self, judged=True):
        self.failures = 0
        self.judged = judged

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1

    def target(self, passed, name, detail):
        """A clock tree target, which another run may judge in place of this one."""
        if self.judged:
            self.check(passed, name, detail)
        else:
            print(f"NOTE  {name}: {detail} ({'met' if passed else 'missed'}, not judged here)")


def read_timer(folder, corners):
    """Timer and database of the switch tables, which every table of one folder must share."""
    found = set()
    for corner in corners:
        for mode in PULSE_MODES:
            path = os.path.join(folder, f"switch.{mode}.{corner}.txt")
            if os.path.exists(path):
                switch = read_switch(path)
                found.add(tuple(switch.get(key, "") for key in ("timer", "database", "database_time")))
    return found


def write_pulse_table(path, timer, run, lines):
    with open(path, "w") as handle:
        handle.write("# Shortest clk_core phases of each pulse line; written by scripts/clock_report.py\n")
        handle.write(f"# timer {timer[0]}\n# database {timer[1]}\n# database_time {timer[2]}\n")
        if run:
            handle.write(f"# Layout: {run}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("mode", "corner", "point", "phase", "ps", "where"))
        for mode, corner, point, phase, value, where in lines:
            writer.writerow((mode, corner, point, phase, f"{value:.2f}", where))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of sinks.MODE.CORNER.csv and switch.MODE.CORNER.txt")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--run", default="", help="label of the layout for the insertion reports")
    parser.add_argument("--judge", choices=("all", "pulse"), default="all",
                        help="judge every target, or the pulse lines alone and note the other figures")
    parser.add_argument("--target", default="clock-report", help="make target named in the reports")
    args = parser.parse_args()

    checker = Checker(judged=args.judge == "all")
    timers = read_timer(args.folder, args.corners)
    if len(timers) != 1:
        checker.check(False, "tables", f"the switch tables in {args.folder} name {len(timers)} timers or databases: "
                      f"{sorted(timers)}")
    timer = sorted(timers)[0] if timers else ("", "", "")
    pulse_lines = []
    summary = {mode: [] for mode in MODES}
    tables = {}
    matches = {}
    pulse_rows = []
    pulse_paths = {}
    for corner in args.corners:
        for mode in MODES:
            sinks_path = os.path.join(args.folder, f"sinks.{mode}.{corner}.csv")
            switch_path = os.path.join(args.folder, f"switch.{mode}.{corner}.txt")
            if not os.path.exists(sinks_path) or not os.path.exists(switch_path):
                checker.check(False, f"{mode}/{corner}", f"no table in {args.folder}")
                continue
            print(f"Reading {sinks_path}")
            sinks = read_sinks(sinks_path)
            switch = read_switch(switch_path)
            if not sinks:
                checker.check(False, f"{mode}/{corner}", "no sink reached by clk_core")
                continue
            tables[mode, corner] = sinks
            tables[mode, corner, "switch"] = switch
            late = {name: float(row["late_ps"]) for name, row in sinks.items()}
            worst = max(late, key=late.get)
            skew = max(late.values()) - min(late.values())
            label = f"{mode}/{corner}"
            checker.target(late[worst] <= INSERTION_PS, f"insertion/{label}",
                          f"{late[worst]:.1f} ps at {worst}, limit {INSERTION_PS:.0f}")
            checker.target(skew <= SKEW_PS, f"skew/{label}", f"{skew:.1f} ps over {len(late)} sinks, limit {SKEW_PS:.0f}")
            stages = {}
            for key, limit in STAGE_PS.items():
                values = {name: float(row[key]) for name, row in sinks.items()}
                name = max(values, key=values.get)
                stages[key] = values[name]
                checker.target(values[name] <= limit, f"stage/{label}/{STAGE_NAMES[key]}",
                              f"{values[name]:.1f} ps at {name}, limit {limit:.0f}")
            distance = float(switch["switch_distance_um"])
            checker.target(distance <= SWITCH_DISTANCE_UM, f"switch_place/{label}",
                          f"switch cells within {distance:.1f} um of the clock pins, limit {SWITCH_DISTANCE_UM:.0f}")
            kinds = {"all": list(late.values())}
            for name, row in sinks.items():
                kinds.setdefault(row["kind"], []).append(late[name])
            summary[mode].append((corner, switch["master"], kinds, stages))

        # Compare the two sources sink by sink
        if ("full", corner) in tables and ("half", corner) in tables:
            full, half = tables["full", corner], tables["half", corner]
            common = full.keys() & half.keys()
            gaps = {name: abs(float(full[name]["late_ps"]) - float(half[name]["late_ps"])) for name in common}
            worst = max(gaps, key=gaps.get)
            matches[corner] = gaps[worst]
            checker.target(gaps[worst] <= MATCH_PS and len(common) == len(full) == len(half), f"match/{corner}",
                          f"clk_hi and clk_lo insertion {gaps[worst]:.1f} ps apart at {worst}, limit {MATCH_PS:.0f}; "
                          f"{len(common)} sinks in both modes")

        # Measure the shortest pulse of each leg at the switch output and every sink
        # A phase pairs the late rise with the late fall, or the early with the early, because both edges of one
        # pulse pass the same cells and wires. The pairing of a late edge with an early one goes to the report.
        legs = {}
        for mode in PULSE_MODES:
            if mode not in MODES:
                sinks_path = os.path.join(args.folder, f"sinks.{mode}.{corner}.csv")
                switch_path = os.path.join(args.folder, f"switch.{mode}.{corner}.txt")
                if os.path.exists(sinks_path) and os.path.exists(switch_path):
                    print(f"Reading {sinks_path}")
                    tables[mode, corner] = read_sinks(sinks_path)
                    tables[mode, corner, "switch"] = read_switch(switch_path)
            if (mode, corner) not in tables or not tables[mode, corner]:
                checker.check(False, f"pulse/{mode}/{corner}", f"no table in {args.folder}")
                continue
            switch = tables[mode, corner, "switch"]
            label = f"{mode}/{corner}"
            name = SWITCH_PIN
            try:
                period = float(switch["source_period_ps"])
                high = float(switch["source_high_ps"])
                points = {SWITCH_PIN: read_edges(switch, "core_")}
                for name, row in tables[mode, corner].items():
                    points[name] = read_edges(row)
                name = "the traced path"
                path = read_path(os.path.join(args.folder, f"pulse_path.{mode}.{corner}.csv"))
            except (KeyError, ValueError, TypeError, OSError) as error:
                checker.check(False, f"pulse/{label}", f"edge figures missing or unreadable at {name}: {error!r}")
                continue
            if not path or path[0][1] != "port" or path[0][0] != LEGS[mode]:
                checker.check(False, f"pulse/{label}/path", "the path to the most distorted sink does not reach the port")
                continue
            legs[mode] = points
            pulse_paths[label] = (path[-1][0], largest_steps(path))
            spread = {name: distortions(edges) for name, edges in points.items()}
            sink_names = [name for name in points if name != SWITCH_PIN]
            if not sink_names:
                checker.check(False, f"pulse/{label}", "no sink with both edges")
                continue
            for point, names in (("switch", [SWITCH_PIN]), ("sinks", sink_names)):
                worst = max(names, key=lambda name: max(map(abs, spread[name])))
                shortest_high = min(names, key=lambda name: min(spread[name]))
                shortest_low = max(names, key=lambda name: max(spread[name]))
                high_phase = high + min(spread[shortest_high])
                low_phase = period - high - max(spread[shortest_low])
                late, early = spread[worst]
                where = "" if point == "switch" else f" at {worst}"
                checker.check(min(high_phase, low_phase) >= PULSE_PS, f"pulse/{label}/{point}",
                              f"fall less rise {late:+.1f} ps late and {early:+.1f} ps early{where}; from "
                              f"{LEGS[mode]} at {high:.1f} ps high and {period - high:.1f} ps low, shortest high "
                              f"{high_phase:.1f} ps at {shortest_high}, shortest low {low_phase:.1f} ps at "
                              f"{shortest_low}, limit {PULSE_PS:.0f}")
                ocv_high = min(high + points[name][2] - points[name][1] for name in names)
                ocv_low = min(period - high + points[name][0] - points[name][3] for name in names)
                pulse_rows.append((corner, LEGS[mode], "switch output" if point == "switch" else "worst sink",
                                   late, early, high_phase, low_phase, ocv_high, ocv_low))
                pulse_lines.append((mode, corner, point, "high", high_phase, shortest_high))
                pulse_lines.append((mode, corner, point, "low", low_phase, shortest_low))

        # Combine the legs with the bench's shortest pulse
        # A high phase is one whole pulse of one leg. A low phase can also start on one leg and end on the other
        # when the switch changes legs.
        if all(mode in legs for mode in MODES):
            worst = {"high": (float("inf"), ""), "low": (float("inf"), "")}
            for name in sorted(legs["full"].keys() & legs["half"].keys()):
                hi_leg, lo_leg = legs["full"][name], legs["half"][name]
                highs = [BENCH_PULSE_PS + value for edges in (hi_leg, lo_leg) for value in distortions(edges)]
                lows = [BENCH_PULSE_PS - value for edges in (hi_leg, lo_leg) for value in distortions(edges)]
                for falling, rising in ((hi_leg, lo_leg), (lo_leg, hi_leg)):
                    lows += [BENCH_PULSE_PS + rising[1] - falling[3], BENCH_PULSE_PS + rising[0] - falling[2]]
                worst["high"] = min(worst["high"], (min(highs), name))
                worst["low"] = min(worst["low"], (min(lows), name))
            missing = len(legs["full"].keys() ^ legs["half"].keys())
            checker.check(min(worst["high"][0], worst["low"][0]) >= PULSE_PS and not missing, f"pulse/bench/{corner}",
                          f"the bench's {BENCH_PULSE_PS:.1f} ps pulse through either leg or a change of leg gives a "
                          f"shortest high phase of {worst['high'][0]:.1f} ps at {worst['high'][1]} and a shortest low "
                          f"phase of {worst['low'][0]:.1f} ps at {worst['low'][1]}, limit {PULSE_PS:.0f}"
                          + (f"; {missing} points timed in one mode only" if missing else ""))
            pulse_rows.append((corner, "bench", "all", None, None, worst["high"][0], worst["low"][0], None, None))
            pulse_lines.append(("bench", corner, "all", "high", worst["high"][0], worst["high"][1]))
            pulse_lines.append(("bench", corner, "all", "low", worst["low"][0], worst["low"][1]))
        else:
            checker.check(False, f"pulse/bench/{corner}", "needs the edge figures of both legs")

    # Write the insertion report of each mode
    for mode in MODES:
        if not summary[mode]:
            continue
        path = os.path.join(args.folder, f"insertion_{mode}.rpt")
        with open(path, "w") as handle:
            handle.write(f"# Clock insertion of clk_core in the {mode} mode, written by make {args.target}\n"
                         "# (scripts/clock_report.tcl and scripts/clock_report.py)\n")
            if args.run:
                handle.write(f"# Layout: {args.run}\n")
            handle.write("# Late arrivals from the source pin to the clock pins of the registers and macros, with the\n"
                         "# constraints' derates, in ps. hi-lo is the largest difference between the clk_hi and clk_lo\n"
                         "# insertion at one sink.\n")
            handle.write(f"{'corner':<9}{'source':<8}{'sinks':<10}{'count':>7}{'least':>8}{'mean':>8}{'most':>8}"
                         f"{'skew':>8}{'u_clk':>8}{'trunk':>8}{'leaf':>8}{'hi-lo':>8}\n")
            for corner, master, kinds, stages in summary[mode]:
                match = f"{matches[corner]:>8.1f}" if corner in matches else f"{'-':>8}"
                for kind in ("all", "register", "macro"):
                    if kind not in kinds:
                        continue
                    values = kinds[kind]
                    handle.write(f"{corner:<9}{master:<8}{kind:<10}{len(values):>7}{min(values):>8.1f}"
                                 f"{statistics.mean(values):>8.1f}{max(values):>8.1f}{max(values) - min(values):>8.1f}")
                    if kind == "all":
                        handle.write(f"{stages['switch_ps']:>8.1f}{stages['trunk_ps']:>8.1f}"
                                     f"{stages['gate_leaf_ps']:>8.1f}{match}\n")
                    else:
                        handle.write("\n")
        print(f"Wrote {path}")

    # Write the pulse report
    if pulse_rows:
        path = os.path.join(args.folder, "pulse.rpt")
        with open(path, "w") as handle:
            handle.write("# Shortest clk_core pulse; written by scripts/clock_report.py\n")
            if args.run:
                handle.write(f"# Layout: {args.run}\n")
            if args.target != "clock-report":
                handle.write(f"# Timer: {timer[0]}, make {args.target}\n")
            handle.write("# Distortion is the fall delay less the rise delay, both late and both early, at the switch\n"
                         "# output and at the sink where it is largest. High and low are the shortest phases with the\n"
                         "# source at its constraints' waveform, or from the bench's pulse. The OCV columns pair the\n"
                         "# late edge with the early one and are not judged.\n")
            handle.write(f"{'corner':<9}{'leg':<10}{'point':<15}{'late':>7}{'early':>7}{'high':>8}{'low':>8}"
                         f"{'OCV high':>10}{'OCV low':>9}\n")
            blank = "-"
            for corner, leg, point, late, early, high, low, ocv_high, ocv_low in pulse_rows:
                values = [f"{late:>7.1f}" if late is not None else f"{blank:>7}",
                          f"{early:>7.1f}" if early is not None else f"{blank:>7}",
                          f"{high:>8.1f}", f"{low:>8.1f}",
                          f"{ocv_high:>10.1f}" if ocv_high is not None else f"{blank:>10}",
                          f"{ocv_low:>9.1f}" if ocv_low is not None else f"{blank:>9}"]
                handle.write(f"{corner:<9}{leg:<10}{point:<15}{''.join(values)}\n")
            for label, (sink, steps) in pulse_paths.items():
                handle.write(f"# {label}: largest steps of the late distortion on the path to {sink}: "
                             + ", ".join(f"{step:+.1f} ps at {where}" for step, where in steps) + "\n")
        print(f"Wrote {path}")

    path = os.path.join(args.folder, "pulse.csv")
    write_pulse_table(path, timer, args.run, pulse_lines)
    print(f"Wrote {path}")

    judged = "Clock targets" if checker.judged else "Clock pulse lines"
    print(f"{judged}: {checker.failures} failed" if checker.failures else f"{judged}: all passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
