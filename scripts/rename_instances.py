#!/usr/bin/env python3
"""Copy of a netlist with instances renamed"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('out')
    parser.add_argument('--names', required=True, help='file with an instance and its new name on each line')
    args = parser.parse_args()

    text = open(args.netlist).read()
    for line in open(args.names):
        if not line.strip():
            continue
        old, new = line.split()
        pattern = re.compile(r'(?<=\s)' + re.escape(old) + r'(?=\s*\()')
        text, count = pattern.subn(lambda match: '\\' + new + ' ', text)
        if count != 1:
            sys.exit(f'rename_instances: {old} found {count} times in {args.netlist}')
        print(f'rename_instances: {old} -> {new}')
    open(args.out, 'w').write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
