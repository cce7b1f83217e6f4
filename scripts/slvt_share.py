#!/usr/bin/env python3
"""SLVT share of the standard cells of a placed or routed Ibiza-PRS layout."""
import argparse
import collections
import re
import sys

LIMIT = 0.28
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
# Fill, decap and tap cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count_cells(def_path):
    counts = collections.Counter()
    with open(def_path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{def_path} has no COMPONENTS section")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        flavour = CELL.search(master)
        if not flavour or PHYSICAL.match(master):
            continue
        counts[FLAVOURS[flavour.group(1)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share allowed")
    args = parser.parse_args()

    print(f"Counting cells of {args.def_file} by threshold voltage")
    counts = count_cells(args.def_file)
    total = sum(counts.values())
    if not total:
        print("FAIL  slvt_share: no standard cell found")
        return 1
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{flavour:<6}{counts[flavour]:>8}{100 * counts[flavour] / total:>8.1f}%")
    share = counts["SLVT"] / total
    passed = share <= args.limit
    print(f"{'PASS' if passed else 'FAIL'}  slvt_share: {100 * share:.1f}% of {total} cells, limit {100 * args.limit:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
