#!/usr/bin/env python3
"""Port group slack table: setup at the slow corner beside hold at the fast corner"""

import argparse
import csv
import sys
from pathlib import Path


def read(path):
    if not path.exists():
        sys.exit(f"FAIL  port slack: {path} was not written")
    with path.open() as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"FAIL  port slack: {path} holds no groups")
    return {(row["group"], row["direction"]): row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--modes", nargs="+", default=["full", "half", "shift"])
    parser.add_argument("--run", default="")
    parser.add_argument("--csv", type=Path)
    args = parser.parse_args()

    table = []
    for mode in args.modes:
        slow = read(args.folder / f"{mode}.slow.csv")
        fast = read(args.folder / f"{mode}.fast.csv")
        if slow.keys() != fast.keys():
            sys.exit(f"FAIL  port slack: the {mode} mode's corners list different groups")
        for key, row in slow.items():
            table.append([mode, *key, row["setup_ps"], fast[key]["hold_ps"], row["setup_endpoint"], fast[key]["hold_endpoint"]])

    print(f"Port groups, worst setup slack at SS and worst hold slack at FF (ps){', ' + args.run if args.run else ''}")
    print(f"{'mode':6} {'group':9} {'dir':4} {'setup SS':>9} {'hold FF':>9}")
    for mode, group, direction, setup, hold, *_ in table:
        print(f"{mode:6} {group:9} {direction:4} {setup:>9} {hold:>9}")

    if args.csv:
        with args.csv.open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["mode", "group", "direction", "setup_ss_ps", "hold_ff_ps", "setup_endpoint", "hold_endpoint"])
            writer.writerows(table)


if __name__ == "__main__":
    main()
