#!/usr/bin/env python3
"""Planted faults for the project's own checks."""
import argparse
import os
import re
import sys
import tempfile


def fail(message):
    print(f"damage: {message}", flush=True)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        return handle.read()


# Write a new file and rename it over the old one. A copy whose files are hard links to another build then leaves
# that build's file as it was, where writing in place would change both.
def write(path, text):
    folder = os.path.dirname(os.path.abspath(path))
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".damage.")
    with os.fdopen(handle, "w") as out:
        out.write(text)
    os.chmod(temporary, 0o644)
    os.replace(temporary, path)


def only_match(pattern, text, what, flags=0):
    matches = list(re.finditer(pattern, text, flags))
    if len(matches) != 1:
        fail(f"{what} found {len(matches)} times, expected once")
    return matches[0]


def replace(args):
    text = read(args.file)
    count = text.count(args.old)
    if count != 1:
        fail(f"{args.file} holds '{args.old}' {count} times, expected once")
    write(args.file, text.replace(args.old, args.new))
    print(f"damage: {args.file}: '{args.old}' replaced by '{args.new}'")


def netlist_pin(args):
    text = read(args.netlist)
    name = re.escape(args.instance)
    start = only_match(rf"^\s*\S+\s+(?:\\{name}(?:\$_\w+)?\s|{name}\s*\()", text, f"instance {args.instance}", re.M).start()
    end = text.index(";", start)
    statement = text[start:end]
    net = "1'b0" if args.net == "low" else args.net
    changed, count = re.subn(rf"\.{args.pin}\((?:\\\S+\s|[^()]*)\)", f".{args.pin}({net})", statement)
    if count != 1:
        fail(f"{args.instance} has {count} connections of pin {args.pin}, expected one")
    write(args.netlist, text[:start] + changed + text[end:])
    print(f"damage: {args.netlist}: {args.instance} {args.pin} now on {net}")


def def_section(text, name, path):
    match = re.search(rf"^{name} \d+ ;.*?^END {name}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match


def def_die(text, path):
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        fail(f"{path} has no DIEAREA")
    return match


def def_pin_side(args):
    text = read(args.def_file)
    pins = def_section(text, "PINS", args.def_file)
    pin = only_match(rf"^\s*- {re.escape(args.pin)} \+ NET .*?;", pins.group(0), f"pin {args.pin}", re.S | re.M)
    place = only_match(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", pin.group(0), f"location of {args.pin}")
    x0, y0, x1, y1 = (int(value) for value in def_die(text, args.def_file).groups())
    _, x, y, _ = place.groups()
    x, y = int(x), int(y)
    inset = min(y1 - y, y - y0, x1 - x, x - x0)
    spot = {"south": (x, y0 + inset), "north": (x, y1 - inset), "west": (x0 + inset, y), "east": (x1 - inset, y)}[args.side]
    moved = pin.group(0).replace(place.group(0), f"+ {place.group(1)} ( {spot[0]} {spot[1]} ) {place.group(4)}")
    start = pins.start() + pin.start()
    write(args.def_file, text[:start] + moved + text[start + len(pin.group(0)):])
    print(f"damage: {args.def_file}: pin {args.pin} moved from ( {x} {y} ) to ( {spot[0]} {spot[1]} ), {args.side} edge")


def def_flavour(args):
    text = read(args.def_file)
    components = def_section(text, "COMPONENTS", args.def_file)
    changed, count = re.subn(r"^(\s*- \S+ (?!FILLER|DECAP|TAPCELL)\w+_ASAP7_75t_)(?:L|R)\b",
                             rf"\g<1>{args.flavour}", components.group(0), flags=re.M)
    if not count:
        fail(f"{args.def_file} has no LVT or RVT cell")
    write(args.def_file, text[:components.start()] + changed + text[components.end():])
    print(f"damage: {args.def_file}: {count} cells renamed to their _{args.flavour} twins")


def def_widen(args):
    text = read(args.def_file)
    die = def_die(text, args.def_file)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    wider = x0 + round((x1 - x0) * args.factor)
    write(args.def_file, text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {wider} {y1} )" + text[die.end():])
    print(f"damage: {args.def_file}: die widened from {x1} to {wider}")


def def_untie(args):
    text = read(args.def_file)
    components = def_section(text, "COMPONENTS", args.def_file).group(0)
    ties = set(re.findall(r"^\s*- (\S+) TIE(?:LO|HI)\w*", components, re.M))
    nets = def_section(text, "NETS", args.def_file)
    net = only_match(rf"^\s*- \S+ [^;]*\( {re.escape(args.instance)} {args.pin} \)[^;]*;", nets.group(0),
                     f"net of {args.instance} {args.pin}", re.M)
    removed = [cell for cell in re.findall(r"\( (\S+) \w+ \)", net.group(0)) if cell in ties]
    if not removed:
        fail(f"the net of {args.instance} {args.pin} has no tie cell")
    untied = net.group(0)
    for cell in removed:
        untied = re.sub(rf" \( {re.escape(cell)} \w+ \)", "", untied)
    start = nets.start() + net.start()
    write(args.def_file, text[:start] + untied + text[start + len(net.group(0)):])
    print(f"damage: {args.def_file}: tie cell {', '.join(removed)} taken off the net of {args.instance} {args.pin}")


def def_move(args):
    text = read(args.def_file)
    components = def_section(text, "COMPONENTS", args.def_file)
    place = only_match(rf"^(\s*- {re.escape(args.instance)} \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))",
                       components.group(0), f"placement of {args.instance}", re.M)
    x = int(place.group(2)) + args.dx
    start = components.start() + place.start()
    moved = f"{place.group(1)}{x} {place.group(3)}{place.group(4)}"
    write(args.def_file, text[:start] + moved + text[start + len(place.group(0)):])
    print(f"damage: {args.def_file}: {args.instance} moved from x {place.group(2)} to {x}")


def lef_layer(args):
    text = read(args.lef)
    pin = only_match(rf"^\s*PIN {re.escape(args.pin)}\n.*?^\s*END {re.escape(args.pin)}\n", text, f"pin {args.pin}",
                     re.S | re.M)
    changed, count = re.subn(r"LAYER \w+ ;", f"LAYER {args.layer} ;", pin.group(0))
    if not count:
        fail(f"pin {args.pin} has no LAYER")
    write(args.lef, text[:pin.start()] + changed + text[pin.end():])
    print(f"damage: {args.lef}: pin {args.pin} moved to {args.layer}")


def lib_arc(args):
    text = read(args.lib)
    pin = only_match(rf'(?<![\w])pin\s*\(\s*"{re.escape(args.pin)}"\s*\)', text, f"pin {args.pin}")
    following = re.compile(r'(?<![\w])pin\s*\(\s*"').search(text, pin.end())
    end = following.start() if following else len(text)
    for group in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.end():end]):
        start = pin.end() + group.end()
        body = text[start:end]
        related = re.match(r'\s*related_pin\s*:\s*"?([\w\[\]]+)"?\s*;\s*timing_type\s*:\s*(\w+)\s*;', body)
        if not related or related.groups() != (args.related, args.timing_type):
            continue
        table = re.search(rf"\b{args.table}\s*\(\s*\w+\s*\)\s*\{{\s*values\s*\(\s*\"(-?[\d.]+)", body)
        if not table:
            fail(f"{args.pin} {args.timing_type} of {args.related} has no {args.table} table")
        old = float(table.group(1))
        new = f"{old + args.delta:.2f}"
        where = start + table.start(1)
        write(args.lib, text[:where] + new + text[start + table.end(1):])
        print(f"damage: {args.lib}: {args.pin} {args.related} {args.timing_type} {args.table} first entry {old} -> {new}")
        return
    fail(f"{args.lib}: pin {args.pin} has no {args.timing_type} arc of {args.related}")


def vcd_header(args):
    if not os.path.isfile(args.vcd):
        fail(f"{args.vcd} not found")
    header = []
    with open(args.vcd) as handle:
        for line in handle:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            fail(f"{args.vcd} has no $enddefinitions")
    write(args.vcd, "".join(header))
    print(f"damage: {args.vcd}: cut after its header, {len(header)} lines kept")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("replace", help="replace a text that occurs exactly once")
    command.add_argument("file")
    command.add_argument("old")
    command.add_argument("new")
    command.set_defaults(run=replace)

    command = commands.add_parser("netlist-pin", help="connect one pin of one instance to another net")
    command.add_argument("netlist")
    command.add_argument("instance", help="name without the escape; a register's synthesis suffix ($_DFF_P_) may be left off")
    command.add_argument("pin")
    command.add_argument("net", help="a net name, or low for 1'b0")
    command.set_defaults(run=netlist_pin)

    command = commands.add_parser("def-pin-side", help="move a pin to another edge of the die")
    command.add_argument("def_file")
    command.add_argument("pin")
    command.add_argument("side", choices=["north", "south", "east", "west"])
    command.set_defaults(run=def_pin_side)

    command = commands.add_parser("def-flavour", help="rename every LVT and RVT cell to another flavour")
    command.add_argument("def_file")
    command.add_argument("flavour", help="suffix after _ASAP7_75t_, such as SL")
    command.set_defaults(run=def_flavour)

    command = commands.add_parser("def-widen", help="widen the die")
    command.add_argument("def_file")
    command.add_argument("factor", type=float)
    command.set_defaults(run=def_widen)

    command = commands.add_parser("def-untie", help="take the tie cell off the net of one pin")
    command.add_argument("def_file")
    command.add_argument("instance")
    command.add_argument("pin")
    command.set_defaults(run=def_untie)

    command = commands.add_parser("def-move", help="move one placed cell sideways")
    command.add_argument("def_file")
    command.add_argument("instance")
    command.add_argument("dx", type=int, help="in database units")
    command.set_defaults(run=def_move)

    command = commands.add_parser("lef-layer", help="move a pin's shapes to another layer")
    command.add_argument("lef")
    command.add_argument("pin")
    command.add_argument("layer")
    command.set_defaults(run=lef_layer)

    command = commands.add_parser("lib-arc", help="shift the first entry of one table of a timing arc")
    command.add_argument("lib")
    command.add_argument("pin")
    command.add_argument("related")
    command.add_argument("timing_type")
    command.add_argument("table")
    command.add_argument("delta", type=float, help="added to the entry, in the library's time unit")
    command.set_defaults(run=lib_arc)

    command = commands.add_parser("vcd-header", help="cut a dump after its header")
    command.add_argument("vcd")
    command.set_defaults(run=vcd_header)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
