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


def read_sinks(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return {row["sink"]: row for row in csv.DictReader(lines)}


def read_switch(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            values[key] = value
    return values


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of sinks.MODE.CORNER.csv and switch.MODE.CORNER.txt")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--run", default="", help="label of the layout for the insertion reports")
    args = parser.parse_args()

    checker = Checker()
    summary = {mode: [] for mode in MODES}
    tables = {}
    matches = {}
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
            late = {name: float(row["late_ps"]) for name, row in sinks.items()}
            worst = max(late, key=late.get)
            skew = max(late.values()) - min(late.values())
            label = f"{mode}/{corner}"
            checker.check(late[worst] <= INSERTION_PS, f"insertion/{label}",
                          f"{late[worst]:.1f} ps at {worst}, limit {INSERTION_PS:.0f}")
            checker.check(skew <= SKEW_PS, f"skew/{label}", f"{skew:.1f} ps over {len(late)} sinks, limit {SKEW_PS:.0f}")
            stages = {}
            for key, limit in STAGE_PS.items():
                values = {name: float(row[key]) for name, row in sinks.items()}
                name = max(values, key=values.get)
                stages[key] = values[name]
                checker.check(values[name] <= limit, f"stage/{label}/{STAGE_NAMES[key]}",
                              f"{values[name]:.1f} ps at {name}, limit {limit:.0f}")
            distance = float(switch["switch_distance_um"])
            checker.check(distance <= SWITCH_DISTANCE_UM, f"switch_place/{label}",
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
            checker.check(gaps[worst] <= MATCH_PS and len(common) == len(full) == len(half), f"match/{corner}",
                          f"clk_hi and clk_lo insertion {gaps[worst]:.1f} ps apart at {worst}, limit {MATCH_PS:.0f}; "
                          f"{len(common)} sinks in both modes")

    # Write the insertion report of each mode
    for mode in MODES:
        if not summary[mode]:
            continue
        path = os.path.join(args.folder, f"insertion_{mode}.rpt")
        with open(path, "w") as handle:
            handle.write(f"# Clock insertion of clk_core in the {mode} mode, written by make clock-report\n"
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

    print(f"Clock targets: {checker.failures} failed" if checker.failures else "Clock targets: all passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
