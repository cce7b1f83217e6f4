#!/usr/bin/env python3
"""Metal-only ECO check"""

import argparse
import hashlib
import re
import sys


def read_def(path):
    """Return components, nets (connections and a hash of the wiring) and a hash of the special nets."""
    components = {}
    nets = {}
    special = hashlib.sha256()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ''
            if section is None:
                if word in ('COMPONENTS', 'NETS', 'SPECIALNETS'):
                    section = word
                continue
            if word == 'END':
                section = None
                continue
            if section == 'SPECIALNETS':
                special.update(line.encode())
                continue
            statement.append(line)
            if not line.rstrip().endswith(';'):
                continue
            text = ''.join(statement)
            statement = []
            if section == 'COMPONENTS':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*);', text, re.S)
                if not match:
                    raise ValueError(f'{path}: unparsed component: {text[:120]}')
                place = re.search(r'\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\S+)?',
                                  match.group(3))
                components[match.group(1)] = (match.group(2), ' '.join(place.group(0).split()) if place else '')
            else:
                match = re.match(r'\s*-\s+(\S+)(.*);', text, re.S)
                if not match:
                    raise ValueError(f'{path}: unparsed net: {text[:120]}')
                body = match.group(2)
                cut = body.find('+')
                pins = body if cut < 0 else body[:cut]
                wiring = '' if cut < 0 else body[cut:]
                connections = frozenset(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', pins))
                nets[match.group(1)] = (connections, hashlib.sha256(' '.join(wiring.split()).encode()).hexdigest())
    return components, nets, special.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='DEF of the start layout')
    parser.add_argument('--eco', required=True, help="DEF of the ECO'd layout")
    parser.add_argument('--nets', required=True, help='file with one intended net a line')
    args = parser.parse_args()

    intended = {line.strip() for line in open(args.nets) if line.strip()}
    print(f'ECO check: reading {args.start}')
    start_components, start_nets, start_special = read_def(args.start)
    print(f'ECO check: reading {args.eco}')
    eco_components, eco_nets, eco_special = read_def(args.eco)
    failures = []

    # Instances, masters and places
    added = sorted(set(eco_components) - set(start_components))
    removed = sorted(set(start_components) - set(eco_components))
    resized = sorted(name for name in set(start_components) & set(eco_components)
                     if start_components[name][0] != eco_components[name][0])
    moved = sorted(name for name in set(start_components) & set(eco_components)
                   if start_components[name][1] != eco_components[name][1])
    for label, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
        print(f'cells_{label} {len(names)}')
        if names:
            failures.append(f'{len(names)} cells {label}, first {names[:5]}')
    if start_special != eco_special:
        failures.append('special nets (power grid) differ')
    print(f'special_nets {"same" if start_special == eco_special else "changed"}')

    # Connections
    # DEF escapes brackets in names, the list from the ECO script does not.
    def plain(name):
        return name.replace('\\', '')

    new_nets = sorted(set(eco_nets) - set(start_nets))
    lost_nets = sorted(set(start_nets) - set(eco_nets))
    rewired = sorted(name for name in set(start_nets) & set(eco_nets)
                     if start_nets[name][0] != eco_nets[name][0])
    rerouted = sorted(name for name in set(start_nets) & set(eco_nets) if start_nets[name][1] != eco_nets[name][1])
    unintended = sorted(name for name in new_nets + lost_nets + rewired if plain(name) not in intended)
    missing = sorted(intended - {plain(name) for name in new_nets + rewired})
    print(f'nets_new {len(new_nets)}')
    print(f'nets_removed {len(lost_nets)}')
    print(f'nets_rewired {len(rewired)}')
    print(f'nets_rerouted {len(rerouted) + len(new_nets)} ({len(new_nets)} new, '
          f'{len([name for name in rerouted if plain(name) not in intended])} not in the ECO)')
    for name in new_nets + rewired:
        print(f'  changed {name}')
    for name in rerouted:
        if plain(name) not in intended:
            print(f'  rerouted only {name}')
    if unintended:
        failures.append(f'{len(unintended)} nets changed that the ECO does not list, first {unintended[:5]}')
    if missing:
        failures.append(f'{len(missing)} listed nets unchanged, first {missing[:5]}')

    for failure in failures:
        print(f'FAIL  eco-layout-check: {failure}')
    if failures:
        return 1
    print('PASS  eco-layout-check: no cell added, removed, resized or moved; connections changed on the listed nets only')
    return 0


if __name__ == '__main__':
    sys.exit(main())
