#!/usr/bin/env python3
"""Utilization of an Ibiza-PRS layout after the clock tree, repair and routing."""
import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.53
TOLERANCE = 0.03
PHYSICAL = ("FILLER", "DECAP")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_layout(def_path):
    with open(def_path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) / dbu for value in box.groups())
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    return (x1 - x0) * (y1 - y0), masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    print(f"Measuring {args.def_file}")
    sizes = read_sizes(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
                       + glob.glob(os.path.join(args.platform, "lef", "fakeram*.lef")))
    core, masters = read_layout(args.def_file)
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        print(f"FAIL  utilization: no size for {', '.join(unknown[:5])}")
        return 1
    used = sum(sizes[master] for master in masters if not master.startswith(PHYSICAL))
    cells = sum(1 for master in masters if not master.startswith(PHYSICAL))
    utilization = used / core
    passed = abs(utilization - UTILIZATION) <= TOLERANCE
    print(f"{cells} cells, taps and macros in {used:.0f} um2 of a {core:.0f} um2 core")
    print(f"{'PASS' if passed else 'FAIL'}  utilization: {100 * utilization:.1f}% against "
          f"{100 * UTILIZATION:.0f}% +- {100 * TOLERANCE:.0f}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
