#!/usr/bin/env python3
"""SRAM activity counts of the workload run."""

import argparse
import re
import sys

MACRO = re.compile(r"MACRO ACTIVITY (\S+) width (\d+) edges (\d+) ce_high (\d+) writes (\d+) idle_changes (\d+) "
                   r"idle_addr_toggles (\d+) idle_data_toggles (\d+) end_ns (\S+)$")
CORE = re.compile(r"CORE CYCLES (\S+) clk_core (\d+) end_ns (\S+)$")


def fail(message):
    print(f"FAIL  macro-activity: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("counts")
    parser.add_argument("--macros", type=int, required=True, help="SRAM instances expected")
    args = parser.parse_args()

    # Read the probe's lines
    try:
        lines = open(args.counts).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.counts}: {error}")
    core = None
    macros = []
    for line in lines:
        if match := CORE.match(line):
            core = (match.group(1), int(match.group(2)), float(match.group(3)))
        elif match := MACRO.match(line):
            path = re.sub(r"\.u_activity$", "", match.group(1))
            macros.append((path, *map(int, match.group(2, 3, 4, 5, 6, 7, 8)), float(match.group(9))))
        else:
            fail(f"unparsed line: {line}")
    if core is None or core[1] == 0:
        fail("no clk_core count")
    if len(macros) != args.macros:
        fail(f"{len(macros)} SRAM counts, {args.macros} expected")

    # Print the shares
    cycles = core[1]
    print(f"Workload run: {cycles} clk_core cycles in {core[2]:.3f} ns")
    print(f"{'instance':44} {'edges':>9} {'ce high':>9} {'writes':>9} {'ce/edges':>9} {'ce/core':>8} "
          f"{'idle chg':>9} {'addr tgl':>9} {'data tgl':>10}")
    for path, width, edges, enabled, writes, changes, addr_toggles, data_toggles, _ in sorted(macros):
        share = enabled / edges if edges else 0.0
        print(f"{path:44} {edges:9d} {enabled:9d} {writes:9d} {share:9.1%} {enabled / cycles:8.1%} "
              f"{changes:9d} {addr_toggles:9d} {data_toggles:10d}")
    print(f"PASS  macro-activity: {len(macros)} SRAMs counted")


if __name__ == "__main__":
    main()
