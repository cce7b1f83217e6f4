#!/usr/bin/env python3
"""Distortion of clk_core's phases over the tree"""

import argparse
import csv
import os
import statistics
import sys

LIMIT_PS = 400.0


def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines))


def read_switch(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            values[key] = value
    return values


def distortion(row, prefix, analysis):
    rise = row[f"{prefix}rise_{analysis}_ps"]
    fall = row[f"{prefix}fall_{analysis}_ps"]
    if rise == "" or fall == "":
        return None
    return float(fall) - float(rise)


def spread(values):
    return f"{min(values):+6.1f} {statistics.mean(values):+6.1f} {max(values):+6.1f}"


def report(folder, mode, corner):
    names = {name: os.path.join(folder, f"{name}.{mode}.{corner}.{ext}")
             for name, ext in (("sinks", "csv"), ("tree", "csv"), ("switch", "txt"))}
    for path in names.values():
        if not os.path.exists(path):
            sys.exit(f"FAIL  distortion/{mode}/{corner}: {path} is missing")
    sinks = read_table(names["sinks"])
    tree = {row["cell"]: row for row in read_table(names["tree"])}
    switch = read_switch(names["switch"])
    if not sinks or not tree:
        sys.exit(f"FAIL  distortion/{mode}/{corner}: no sinks or no tree cells")
    high = float(switch["source_high_ps"])
    low = float(switch["source_period_ps"]) - high
    window = (LIMIT_PS - high, low - LIMIT_PS)

    # Find each sink's path up to the switch
    paths = {}
    for row in sinks:
        path = []
        cell = row["leaf"]
        while cell in tree:
            path.append(cell)
            cell = tree[cell]["parent"]
        if cell != "u_clk.u_core_select":
            sys.exit(f"FAIL  distortion/{mode}/{corner}: {row['sink']} does not reach the core select ({cell})")
        paths[row["sink"]] = list(reversed(path))

    lines = [f"Distortion: {mode} mode, {corner} corner, {len(sinks)} sinks, {len(tree)} tree cells, "
             f"source high {high:.1f} ps and low {low:.1f} ps, so every sink must lie in "
             f"{window[0]:+.1f} to {window[1]:+.1f} ps"]
    summary = {}
    for analysis in ("late", "early"):
        switch_value = float(switch[f"core_fall_{analysis}_ps"]) - float(switch[f"core_rise_{analysis}_ps"])
        sink_values = {}
        for row in sinks:
            value = distortion(row, "", analysis)
            if value is None:
                sys.exit(f"FAIL  distortion/{mode}/{corner}: {row['sink']} lacks an edge")
            sink_values[row["sink"]] = value
        shares = {name: value - switch_value for name, value in sink_values.items()}
        low_share, high_share = min(shares.values()), max(shares.values())
        allowed = (window[0] - low_share, window[1] - high_share)
        narrowing = max(0.0, (high_share - low_share) - (window[1] - window[0]))
        summary[analysis] = (switch_value, low_share, high_share, allowed, narrowing)
        lines.append(f"  {analysis}: switch {switch_value:+.1f} ps, sinks min/mean/max {spread(list(sink_values.values()))},"
                     f" tree share {spread(list(shares.values()))}")
        if narrowing > 0:
            lines.append(f"  {analysis}: no switch distortion fits, the tree's spread of {high_share - low_share:.1f} ps"
                         f" must narrow by {narrowing:.1f} ps")
        else:
            lines.append(f"  {analysis}: the switch's own distortion must lie in {allowed[0]:+.1f} to {allowed[1]:+.1f} ps")

        # Group the sinks by stage count and by the types on the path
        by_stages = {}
        by_types = {}
        for name, share in shares.items():
            by_stages.setdefault(len(paths[name]), []).append(share)
            types = " ".join(tree[cell]["type"].replace("_ASAP7_75t_SL", "").replace("_ASAP7_75t_L", "L")
                             for cell in paths[name])
            by_types.setdefault(types, []).append(share)
        lines.append(f"  {analysis} tree share by stages from the switch (sinks, min, mean, max):")
        for stages in sorted(by_stages):
            lines.append(f"    {stages:2d} stages {len(by_stages[stages]):6d}  {spread(by_stages[stages])}")
        lines.append(f"  {analysis} tree share by cell types on the path, ten largest groups:")
        for types, values in sorted(by_types.items(), key=lambda item: -len(item[1]))[:10]:
            lines.append(f"    {len(values):6d}  {spread(values)}  {types}")

        # Split each stage into its cell and its input wire
        steps = {}
        wires = []
        for cell, row in tree.items():
            out_value = distortion(row, "out_", analysis)
            in_value = distortion(row, "in_", analysis)
            if out_value is None or in_value is None:
                continue
            kind = row["type"].replace("_ASAP7_75t_SL", "").replace("_ASAP7_75t_L", "L")
            steps.setdefault(kind, []).append(out_value - in_value)
            parent = tree.get(row["parent"])
            parent_value = distortion(parent, "out_", analysis) if parent else switch_value
            if parent_value is not None:
                wires.append(in_value - parent_value)
        lines.append(f"  {analysis} step of each cell type, input to output (cells, min, mean, max):")
        for kind in sorted(steps, key=lambda name: -statistics.mean(steps[name])):
            lines.append(f"    {kind:10s} {len(steps[kind]):4d}  {spread(steps[kind])}")
        if wires:
            lines.append(f"    {'wires':10s} {len(wires):4d}  {spread(wires)}")
    return lines, summary, window


def main():
    parser = argparse.ArgumentParser(description="Spread of clk_core's fall less rise over the tree's sinks")
    parser.add_argument("folder", help="folder of the clock report (sinks, tree and switch files)")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", default=["full", "half"])
    args = parser.parse_args()

    rows = []
    for corner in args.corners:
        for mode in args.modes:
            lines, summary, window = report(args.folder, mode, corner)
            print("\n".join(lines))
            for analysis, (switch_value, low_share, high_share, allowed, narrowing) in summary.items():
                rows.append((corner, mode, analysis, switch_value, low_share, high_share, allowed, narrowing))

    print("\nWindow for the switch: tree share min and max, and the switch distortion that keeps every sink inside")
    print(f"{'corner':8s} {'mode':5s} {'edges':6s} {'switch':>7s} {'tree min':>9s} {'tree max':>9s}  switch window")
    for corner, mode, analysis, switch_value, low_share, high_share, allowed, narrowing in rows:
        text = (f"none, narrow the tree by {narrowing:.1f} ps" if narrowing > 0
                else f"{allowed[0]:+.1f} to {allowed[1]:+.1f} ps")
        print(f"{corner:8s} {mode:5s} {analysis:6s} {switch_value:+7.1f} {low_share:+9.1f} {high_share:+9.1f}  {text}")


if __name__ == "__main__":
    main()
