#!/usr/bin/env python3
"""Design file of release 1.1 for the sign-off, from the patched copy's design.json

The sign-off reads every path from the project's top and runs the bench there. The copy's sources, bench, cases and
model are named by their path in the copy, and each run is told where the copy's cases lie. Files that are not in
the copy (the plan, the flow's configuration, the constraints) are named as they are.
"""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('copy', type=pathlib.Path, help='folder of the patched copy, relative to the top')
    parser.add_argument('out', type=pathlib.Path)
    args = parser.parse_args()

    source = args.copy / 'design.json'
    design = json.loads(source.read_text())

    def place(path):
        if (args.copy / path).exists():
            return str(args.copy / path)
        if pathlib.Path(path).exists():
            return path
        sys.exit(f'eco_design: {path} is neither in {args.copy} nor in the project')

    design['files'] = [place(path) for path in design['files']]
    bench = design['bench']
    bench['files'] = [place(path) for path in bench['files']]
    bench['data'] = [place(path) for path in bench['data']]
    if bench['data'] != [str(args.copy / 'tests/cases')]:
        sys.exit(f'eco_design: the bench reads {bench["data"]}, expected the cases of the copy alone')
    bench['plusargs'] = [f'{run} +cases={args.copy / "tests/cases"}' for run in bench['plusargs']]
    design['spec'] = place(design['spec'])
    design['model'] = place(design['model'])
    design['flow']['config'] = place(design['flow']['config'])
    design['flow']['sdc'] = [place(path) for path in design['flow']['sdc']]

    args.out.write_text(json.dumps(design, indent=2) + '\n')
    print(f'eco_design: wrote {args.out}: {len(design["files"])} RTL files and {len(bench["plusargs"])} runs '
          f'from {args.copy}')


if __name__ == '__main__':
    main()
