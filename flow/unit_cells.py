#!/usr/bin/env python3
"""Count the cells of a flat netlist by top-level unit."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?([^\s(]+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def main():
    netlist = sys.argv[1]
    print(f"Counting cells of {netlist} by unit")
    counts = collections.Counter()
    registers = collections.Counter()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            unit = name.split(".")[0] if "." in name else "top"
            counts[unit] += 1
            if cell.startswith(("DFF", "SDF")):
                registers[unit] += 1
    print(f"{'unit':<12}{'cells':>10}{'registers':>12}")
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:<12}{count:>10}{registers[unit]:>12}")
    print(f"{'total':<12}{sum(counts.values()):>10}{sum(registers.values()):>12}")


if __name__ == "__main__":
    main()
