#!/usr/bin/env python3
"""Power breakdown of a routed layout from the tables of power_report.tcl."""

import argparse
import collections
import json
import os
import re
import sys
import tomllib

TOLERANCE = 0.005
UNANNOTATED_SHARE = 0.05
PHYSICAL_CELLS = re.compile(r"^(DECAP|FILLER|TAPCELL)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACRO_GROUPS = ["clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out", "rest"]
SIGNOFF_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                   "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]


class ReportError(Exception):
    pass


def read_table(path, columns):
    if not os.path.isfile(path):
        raise ReportError(f"missing table {path}")
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != columns:
            raise ReportError(f"{path}: header {header}, expected {columns}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise ReportError(f"{path}:{number}: unparsed line: {line.strip()}")
            rows.append(dict(zip(columns, fields)))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: not a number: {text}") from None


def unit_of(instance):
    if "." in instance:
        return instance.split(".", 1)[0]
    if instance.startswith("clkbuf"):
        return "top/clkbuf"
    prefix = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", instance)
    return f"top/{prefix.group(0)}" if prefix else "top/other"


def register_group(instance):
    name = re.sub(r"\$[^.]*$", "", instance)
    return re.sub(r"\[\d+\]", "", name).rstrip("_")


def mw(watts):
    return watts * 1e3


def print_table(title, header, rows, formats):
    print(f"\n{title}")
    widths = [max(len(header[i]), *(len(format(row[i], formats[i])) for row in rows)) if rows else len(header[i])
              for i in range(len(header))]
    print("  ".join(f"{header[i]:<{widths[i]}}" if i == 0 else f"{header[i]:>{widths[i]}}" for i in range(len(header))))
    for row in rows:
        print("  ".join(f"{format(row[i], formats[i]):<{widths[i]}}" if i == 0
                        else f"{format(row[i], formats[i]):>{widths[i]}}" for i in range(len(header))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", help="folder of power_report.tcl's tables")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--run", default="", help="name of the run for the title")
    parser.add_argument("--top-groups", type=int, default=15)
    args = parser.parse_args()

    # Read the sign-off's figures and the fixed macro figures
    for path in (args.signoff, args.limits):
        if not os.path.isfile(path):
            raise ReportError(f"missing input {path}")
    figures = json.load(open(args.signoff)).get("figures", {})
    missing = [name for name in SIGNOFF_FIGURES if figures.get(name) is None]
    if missing:
        raise ReportError(f"{args.signoff} has no {', '.join(missing)}")
    with open(args.limits, "rb") as file:
        fixed_mw = tomllib.load(file).get("power", {}).get("macro_mw")
    if not fixed_mw:
        raise ReportError(f"{args.limits} has no [power] macro_mw")

    # Check the annotation
    summary = {}
    pins_path = os.path.join(args.tables, "pins.txt")
    if not os.path.isfile(pins_path):
        raise ReportError(f"missing table {pins_path}")
    for line in open(pins_path):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("pins", "unannotated"):
            raise ReportError(f"{pins_path}: unparsed line: {line.strip()}")
        summary[fields[0]] = int(fields[1])
    if summary.get("pins", 0) == 0 or "unannotated" not in summary:
        raise ReportError(f"{pins_path}: no pin counts")
    share = summary["unannotated"] / summary["pins"]
    print(f"Power breakdown {args.run}".rstrip())
    print(f"Activity: {summary['pins']} pins, {summary['unannotated']} without workload activity ({share:.2%})")
    if share > UNANNOTATED_SHARE:
        raise ReportError(f"{share:.2%} of the pins have no workload activity, over {UNANNOTATED_SHARE:.0%}")

    # Read the tables
    instances = read_table(os.path.join(args.tables, "instances.tsv"),
                           ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    tree = read_table(os.path.join(args.tables, "clock_tree.tsv"), ["instance", "cell", "kind", "parent", "root", "pin"])
    clock_pins = read_table(os.path.join(args.tables, "register_clock.tsv"), ["instance", "clock_internal_w"])
    macro_pins = read_table(os.path.join(args.tables, "macro_pins.tsv"),
                            ["instance", "cell", "group", "pins", "density_per_ns", "internal_w"])
    if not instances or not tree or not clock_pins or not macro_pins:
        raise ReportError("an empty table")

    power = {}
    physical = 0
    for row in instances:
        if row["internal_w"] == "nolib":
            if not PHYSICAL_CELLS.match(row["cell"]):
                raise ReportError(f"{row['instance']}: no Liberty for {row['cell']}")
            physical += 1
            continue
        values = [number(row[key], row["instance"]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        power[row["instance"]] = (row["cell"], *values)
    tree_kind = {row["instance"]: row for row in tree}
    clock_internal = {row["instance"]: number(row["clock_internal_w"], row["instance"]) for row in clock_pins}
    print(f"Instances: {len(power)} with Liberty, {physical} physical cells without")

    # Sort the instances into groups
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    group_of = {}
    for name, (cell, internal, switching, leakage, total) in power.items():
        if cell.startswith("fakeram"):
            group = "macro"
        elif name in clock_internal:
            group = "sequential"
        elif name in tree_kind and tree_kind[name]["kind"] in ("tree", "gate"):
            group = "clock"
        else:
            group = "combinational"
        group_of[name] = group
        entry = groups[group]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += 1
    unknown = set(clock_internal) - set(power)
    if unknown:
        raise ReportError(f"register_clock.tsv names {len(unknown)} instances that instances.tsv lacks")

    # Fixed macro figures
    macro_cells = collections.Counter(cell for cell, *_ in power.values() if cell.startswith("fakeram"))
    for cell in macro_cells:
        if cell not in fixed_mw:
            raise ReportError(f"no fixed macro figure for {cell}")
    fixed_total = sum(fixed_mw[cell] * count for cell, count in macro_cells.items())

    # Compare with the sign-off
    liberty = {group: mw(sum(entry[:3])) for group, entry in groups.items()}
    totals = [mw(sum(entry[i] for entry in groups.values())) for i in range(3)]
    mine = {
        "power_mw": sum(totals) + fixed_total,
        "internal_power_mw": totals[0],
        "switching_power_mw": totals[1],
        "leakage_power_mw": totals[2],
        "clock_power_mw": liberty.get("clock", 0.0),
        "sequential_power_mw": liberty.get("sequential", 0.0),
        "combinational_power_mw": liberty.get("combinational", 0.0),
        "macro_power_mw": liberty.get("macro", 0.0) + fixed_total,
    }
    rows = []
    failed = []
    for name, value in mine.items():
        reference = figures[name]
        difference = value - reference
        relative = difference / reference if reference else 0.0
        rows.append((name, value, reference, difference, relative))
        if abs(relative) > TOLERANCE:
            failed.append(name)
    print_table("Totals against the sign-off (mW)", ["figure", "this report", "sign-off", "difference", "relative"],
                rows, ["", ".3f", ".3f", "+.4f", "+.3%"])
    print(f"Fixed macro figures: {', '.join(f'{count} x {cell} at {fixed_mw[cell]} mW' for cell, count in sorted(macro_cells.items()))}"
          f" = {fixed_total:.1f} mW, added to the Liberty power of {mw(sum(groups['macro'][:3])):.3f} mW")
    print(f"Liberty power of the block: {sum(totals):.3f} mW")

    # Macros by pin group
    by_pin = collections.defaultdict(dict)
    density = collections.defaultdict(dict)
    for row in macro_pins:
        density[row["instance"]][row["group"]] = number(row["density_per_ns"], row["instance"])
        if row["group"] not in MACRO_GROUPS:
            raise ReportError(f"macro_pins.tsv: unknown group {row['group']}")
        by_pin[row["instance"]][row["group"]] = number(row["internal_w"], row["instance"])
    rows = []
    for name in sorted(n for n, v in power.items() if v[0].startswith("fakeram")):
        cell, internal, switching, leakage, total = power[name]
        parts = by_pin.get(name)
        if not parts or set(parts) != set(MACRO_GROUPS):
            raise ReportError(f"macro_pins.tsv lacks groups of {name}")
        if abs(sum(parts.values()) - internal) > 1e-9 + 1e-4 * internal:
            raise ReportError(f"{name}: pin parts add to {mw(sum(parts.values())):.4f} mW, internal is {mw(internal):.4f}")
        rows.append((re.sub(r"\.u_macro$", "", name), cell.replace("_256x", " 256x"), mw(parts["clk"]),
                     mw(parts["ce_in"] + parts["we_in"]), mw(parts["addr_in"]), mw(parts["wd_in"]),
                     mw(parts["rd_out"] + parts["rest"]), mw(switching), mw(leakage), mw(total), fixed_mw[cell],
                     mw(total) + fixed_mw[cell], density[name]["clk"], density[name]["addr_in"],
                     density[name]["wd_in"]))
    rows.append(("all", "", *(sum(row[i] for row in rows) for i in range(2, 15))))
    print_table("Macros (mW): internal power by pin, switching of the read data, leakage, and the fixed figure",
                ["instance", "cell", "clk", "ce+we", "addr", "wdata", "rdata", "switch", "leak", "Liberty", "fixed",
                 "total", "clk/ns", "addr/ns", "wdata/ns"], rows,
                ["", "", ".3f", ".3f", ".3f", ".3f", ".3f", ".3f", ".3f", ".3f", ".1f", ".3f", ".3f", ".3f", ".2f"])
    print("Transition densities are summed over each group's pins. The timer gives the address, write-data and "
          "read-data pins no internal power.")

    # Clock network by gate and by unit
    gate_rows = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0, 0])
    for name, row in tree_kind.items():
        if name not in power:
            continue
        owner = row["parent"] if row["kind"] != "gate" else name
        entry = gate_rows[owner]
        if row["kind"] == "tree":
            entry[0] += 1
            entry[1] += power[name][4]
        elif row["kind"] == "gate":
            entry[2] += 1
            entry[3] += power[name][4]
        elif row["kind"] == "register":
            entry[4] += 1
            entry[5] += clock_internal.get(name, 0.0)
        elif row["kind"] == "macro":
            entry[6] += 1
    rows = []
    for owner, entry in sorted(gate_rows.items(), key=lambda item: -(item[1][1] + item[1][3] + item[1][5])):
        rows.append((owner, entry[0], mw(entry[1]), mw(entry[3]), entry[4], mw(entry[5]), entry[6],
                     mw(entry[1] + entry[3] + entry[5])))
    rows.append(("all", *(sum(row[i] for row in rows) for i in range(1, 8))))
    print_table("Clock network by clock gate or root (mW): tree cells below it, the gate, and register clock pins",
                ["gate or root", "tree", "tree mW", "gate mW", "registers", "clock pins", "macros", "total"],
                rows, ["", "d", ".3f", ".3f", "d", ".3f", "d", ".3f"])
    traced = {name for name, row in tree_kind.items() if row["kind"] == "register"}
    untraced = set(clock_internal) - traced
    if untraced:
        print(f"Registers whose clock pin the trace did not reach: {len(untraced)} "
              f"({mw(sum(clock_internal[name] for name in untraced)):.3f} mW of clock-pin power)")

    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, group in group_of.items():
        if group == "clock":
            units[unit_of(name)][0 if tree_kind[name]["kind"] == "tree" else 1] += power[name][4]
        elif group == "sequential":
            units[unit_of(name)][2] += clock_internal[name]
    rows = [(unit, mw(entry[0]), mw(entry[1]), mw(entry[2]), mw(sum(entry)))
            for unit, entry in sorted(units.items(), key=lambda item: -sum(item[1]))]
    rows.append(("all", *(sum(row[i] for row in rows) for i in range(1, 5))))
    print_table("Clock network by unit (mW)", ["unit", "tree", "gates", "clock pins", "total"], rows,
                ["", ".3f", ".3f", ".3f", ".3f"])

    # Registers by unit and by group
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    names = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, group in group_of.items():
        if group != "sequential":
            continue
        cell, internal, switching, leakage, total = power[name]
        entry = units[unit_of(name)]
        entry[0] += 1
        entry[1] += clock_internal[name]
        entry[2] += internal - clock_internal[name]
        entry[3] += switching
        entry[4] += leakage
        entry = names[register_group(name)]
        entry[0] += 1
        entry[1] += clock_internal[name]
        entry[2] += total - clock_internal[name]
        entry[3] += total
    rows = [(unit, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]), mw(sum(entry[1:])))
            for unit, entry in sorted(units.items(), key=lambda item: -sum(item[1][1:]))]
    rows.append(("all", *(sum(row[i] for row in rows) for i in range(1, 7))))
    print_table("Registers by unit (mW)", ["unit", "registers", "clock pin", "data", "switching", "leakage", "total"],
                rows, ["", "d", ".3f", ".3f", ".3f", ".3f", ".3f"])
    rows = [(group, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]),
             entry[1] / entry[3] if entry[3] else 0.0)
            for group, entry in sorted(names.items(), key=lambda item: -item[1][3])[:args.top_groups]]
    print_table(f"Largest register groups ({args.top_groups} of {len(names)}, mW)",
                ["group", "bits", "clock pin", "rest", "total", "clock share"], rows,
                ["", "d", ".3f", ".3f", ".3f", ".0%"])

    # Combinational logic by unit
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, group in group_of.items():
        if group != "combinational":
            continue
        cell, internal, switching, leakage, total = power[name]
        entry = units[unit_of(name)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    rows = [(unit, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(sum(entry[1:])))
            for unit, entry in sorted(units.items(), key=lambda item: -sum(item[1][1:]))]
    shown = rows[:args.top_groups]
    if len(rows) > len(shown):
        shown.append((f"{len(rows) - len(shown)} more", *(sum(row[i] for row in rows[len(shown):]) for i in range(1, 6))))
    rows = shown + [("all", *(sum(row[i] for row in rows) for i in range(1, 6)))]
    print_table("Combinational logic by unit (mW)", ["unit", "cells", "internal", "switching", "leakage", "total"],
                rows, ["", "d", ".3f", ".3f", ".3f", ".3f"])

    # Leakage by threshold voltage
    vts = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        match = VT_SUFFIX.search(cell)
        vt = VT_NAMES[match.group(1)] if match else ("macro" if cell.startswith("fakeram") else "other")
        vts[vt][0] += 1
        vts[vt][1] += leakage
    if "other" in vts:
        raise ReportError(f"{vts['other'][0]} cells without a threshold-voltage suffix")
    all_leakage = sum(entry[1] for entry in vts.values())
    rows = [(vt, entry[0], mw(entry[1]), entry[1] / all_leakage, 1e9 * entry[1] / entry[0])
            for vt, entry in sorted(vts.items(), key=lambda item: -item[1][1])]
    rows.append(("all", sum(row[1] for row in rows), mw(all_leakage), 1.0, 1e9 * all_leakage / len(power)))
    print_table("Leakage by threshold voltage", ["Vt", "cells", "mW", "share", "nW per cell"], rows,
                ["", "d", ".3f", ".1%", ".1f"])

    # Energy of the workload
    workload_ns = figures["workload_ns"]
    rows = []
    for group in ("macro", "sequential", "clock", "combinational"):
        value = liberty.get(group, 0.0)
        rows.append((f"{group} (Liberty)", value, value * workload_ns * 1e-6))
    rows.append(("fixed macro figures", fixed_total, fixed_total * workload_ns * 1e-6))
    rows.append(("all", mine["power_mw"], mine["power_mw"] * workload_ns * 1e-6))
    print_table(f"Workload energy over {workload_ns:.3f} ns", ["group", "mW", "uJ"], rows, ["", ".3f", ".4f"])
    print(f"Sign-off's workload energy: {figures.get('workload_energy_nj', float('nan')) / 1000:.4f} uJ")

    if failed:
        raise ReportError(f"{', '.join(failed)} differ from the sign-off by over {TOLERANCE:.1%}")
    print("\nPASS  power-report: totals within 0.5% of the sign-off")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"FAIL  power-report: {error}")
        sys.exit(1)
