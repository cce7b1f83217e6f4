#!/usr/bin/env python3
"""Abstract of Ibiza-PRS against the final layout and the floorplan."""
import argparse
import glob
import os
import re
import sys

import check_floorplan as floorplan

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SUPPLY_LAYERS = {"M7"}
# Turns of a DEF pin's shapes by its orientation
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
         "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def box(x0, y0, x1, y1):
    """A rectangle in nm with its corners in order."""
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    body = macro.group(2)
    width, height = (round(float(value) * 1000) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1(?=\s)", body, re.S | re.M):
        shapes = set()
        for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.add((layer, box(*(round(float(value) * 1000) for value in words[1:5]))))
        pins[name] = shapes
    obstructions = {}
    section = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    layer = None
    for statement in (section.group(1) if section else "").split(";"):
        words = statement.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(box(*(round(float(value) * 1000) for value in words[1:5])))
    return macro.group(1), (width, height), pins, obstructions


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = 1000.0 / float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [round(int(value) * scale) for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        shapes = set()
        for group in re.split(r"\+\s+PORT\b", statement):
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", group)
            if not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = TURNS[orient]
            for layer, *corners in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                                              r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", group):
                x0, y0, x1, y1 = (int(value) for value in corners)
                a, b = turn(x0, y0), turn(x1, y1)
                shapes.add((layer, box(*(round(value * scale) for value in (x + a[0], y + a[1], x + b[0], y + b[1])))))
        pins[floorplan.unescape(name.group(1))] = shapes
    used = set()
    for section_name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.S | re.M)
        if section:
            used.update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", section.group(1)))
    return die, pins, used & set(ROUTING_LAYERS)


def side(shape, width, height):
    x0, y0, x1, y1 = shape
    gaps = {"west": x0, "south": y0, "east": width - x1, "north": height - y1}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the views")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()
    checker = floorplan.Checker()

    print(f"Reading {args.lef}")
    name, (width, height), lef_pins, obstructions = read_lef(args.lef)
    print(f"Reading {args.layout}")
    die, def_pins, used_layers = read_def(args.layout)

    # Size and origin
    checker.check(die == [0, 0, width, height], "size",
                  f"LEF {width / 1000:.3f} x {height / 1000:.3f} um, DEF die {die[2] / 1000:.3f} x {die[3] / 1000:.3f} um from "
                  f"({die[0] / 1000:.3f}, {die[1] / 1000:.3f})")

    checker.check(abs(width / height - floorplan.ASPECT) < 0.01 * floorplan.ASPECT, "outline aspect",
                  f"{width / height:.3f}, plan {floorplan.ASPECT}")

    # Pin shapes, one by one
    missing = sorted(def_pins.keys() - lef_pins.keys())
    extra = sorted(lef_pins.keys() - def_pins.keys())
    changed = sorted(pin for pin in lef_pins.keys() & def_pins.keys() if lef_pins[pin] != def_pins[pin])
    checker.check(not missing and not extra and not changed, f"pin shapes of {len(lef_pins)} pins",
                  "; ".join([f"{pin} missing" for pin in missing[:4]] + [f"{pin} not in the DEF" for pin in extra[:4]]
                            + [f"{pin} differs" for pin in changed[:4]]) or "every layer and rectangle as in the DEF")

    # Sides and layers of the floorplan
    signal = floorplan.Layout()
    signal.die = [0.0, 0.0, width / 1000, height / 1000]
    supply = {}
    for pin, shapes in lef_pins.items():
        layers = {layer for layer, _ in shapes}
        if pin in ("VDD", "VSS"):
            supply[pin] = layers
            continue
        if len(shapes) != 1:
            checker.check(False, f"pin {pin}", f"{len(shapes)} shapes")
            continue
        layer, shape = next(iter(shapes))
        signal.pins[pin] = (layer, (shape[0] + shape[2]) / 2000, (shape[1] + shape[3]) / 2000)
    lefs = [os.path.join(args.platform, "lef", macro) for macro in ("fakeram7_256x256.lef", "fakeram_256x128.lef")]
    placed = floorplan.parse_def(args.layout)
    boxes = floorplan.macro_boxes(placed, floorplan.read_sizes(lefs))
    floorplan.check_pins(checker, signal, boxes)
    sides = {}
    for pin, (layer, x, y) in signal.pins.items():
        sides.setdefault(side(next(iter(lef_pins[pin]))[1], width, height), set()).add(layer)
    print("      " + ", ".join(f"{edge} {'/'.join(sorted(layers))}" for edge, layers in sorted(sides.items())))
    # Supply pins
    # The plan lands the top's grid on the M7 straps, so any other supply shape is reported.
    details = []
    for pin in ("VDD", "VSS"):
        shapes = lef_pins.get(pin, set())
        straps = [shape for layer, shape in shapes if layer in SUPPLY_LAYERS and shape[3] - shape[1] >= height]
        others = {}
        for layer, _ in shapes:
            if layer not in SUPPLY_LAYERS:
                others[layer] = others.get(layer, 0) + 1
        details.append(f"{pin} {len(straps)} full-height straps on {'/'.join(sorted(SUPPLY_LAYERS))}"
                       + "".join(f", {count} pieces on {layer}" for layer, count in sorted(others.items())))
    checker.check(set(supply) == {"VDD", "VSS"} and all(layers == SUPPLY_LAYERS for layers in supply.values()),
                  "supply pins", "; ".join(details))

    # Obstructions
    # Every layer that the layout routes on is closed over the whole die; the layers above are left to the top.
    short = []
    for layer in sorted(used_layers, key=ROUTING_LAYERS.index):
        covered = any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in obstructions.get(layer, []))
        if not covered:
            short.append(layer)
    free = [layer for layer in ROUTING_LAYERS if layer not in obstructions]
    checker.check(not short, "obstructions",
                  f"{'/'.join(sorted(used_layers, key=ROUTING_LAYERS.index))} used in the layout"
                  + (f", not closed on {'/'.join(short)}" if short else ", each closed over the die")
                  + f"; free for the top: {'/'.join(free)}")

    print(f"{checker.failures} check(s) failed" if checker.failures else "All abstract checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
