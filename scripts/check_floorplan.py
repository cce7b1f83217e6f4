#!/usr/bin/env python3
"""Floorplan and scan check of a placed Ibiza-PRS layout."""
import argparse
import glob
import math
import os
import re
import sys

ASPECT = 1.5
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
MIN_GAP_UM = 14.0
CORNER_UM = 20.0
TOP_LAYER = "M7"
CHAINS = 16
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CLOCK_AND_CONTROL = ["clk_hi", "clk_lo", "aclk", "clk_sleep", "scan_clk", "clk_sel", "rst_core_n", "aresetn", "rst_sleep_n"]
PLAIN_FLOPS = re.compile(r"^DFF[HL]QNx\d+_")
SCAN_FLOPS = re.compile(r"^SDF[HL]x\d+_")
# Flip-flops of the clock switch legs run on clk_hi and clk_lo, which scan_clk never drives.
UNSCANNED = re.compile(r"^u_clk\.u_mux\.")


class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.signal_layers = set()


def parse_def(path):
    layout = Layout()
    with open(path) as handle:
        text = handle.read()
    layout.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout.die = [int(value) / layout.dbu for value in box.groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            layout.components[unescape(name)] = (master, int(x) / layout.dbu, int(y) / layout.dbu, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if name and layer and place and "USE POWER" not in statement and "USE GROUND" not in statement:
            layout.pins[unescape(name.group(1))] = (layer.group(1), int(place.group(1)) / layout.dbu, int(place.group(2)) / layout.dbu)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", statement)
            if not name:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            layout.nets[unescape(name.group(1))] = [(unescape(inst), pin) for inst, pin in connections]
            layout.signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return layout


def unescape(name):
    return name.replace("\\", "")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            sizes[name] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, label, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {label}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1


def macro_boxes(layout, sizes):
    boxes = {}
    for name, (master, x, y, orient) in layout.components.items():
        width, height, block = sizes.get(master, (0, 0, False))
        if block:
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orient)
    return boxes


def check_outline(checker, layout, sizes):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    checker.check(abs(width / height - ASPECT) < 0.01 * ASPECT, "outline aspect", f"{width:.2f} x {height:.2f} um, {width / height:.3f}")
    area = 0.0
    for master, _, _, _ in layout.components.values():
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            area += sizes[master][0] * sizes[master][1]
    utilization = area / (width * height)
    checker.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                  f"{100 * utilization:.1f}% against {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")


def gap_ok(gap):
    return gap < 1e-3 or gap >= MIN_GAP_UM - 1e-3


def check_keepouts(checker, layout, boxes):
    x0, y0, x1, y1 = layout.die
    bad = []
    for name, (bx0, by0, bx1, by1, _) in boxes.items():
        for edge, gap in (("west", bx0 - x0), ("east", x1 - bx1), ("south", by0 - y0), ("north", y1 - by1)):
            if not gap_ok(gap):
                bad.append(f"{name} {gap:.2f} um from the {edge} edge")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            if overlap_x > 0 and overlap_y > 0:
                bad.append(f"{first} overlaps {second}")
            elif overlap_y > 0 and not gap_ok(max(a[0], b[0]) - min(a[2], b[2])):
                bad.append(f"{first} and {second} {max(a[0], b[0]) - min(a[2], b[2]):.2f} um apart")
            elif overlap_x > 0 and not gap_ok(max(a[1], b[1]) - min(a[3], b[3])):
                bad.append(f"{first} and {second} {max(a[1], b[1]) - min(a[3], b[3]):.2f} um apart")
    checker.check(not bad, "macro gaps zero or at least 14 um", "; ".join(bad))


def check_macros(checker, layout, boxes):
    x0, y0, x1, y1 = layout.die

    def unit(prefix):
        return sorted(name for name in boxes if name.startswith(prefix + "."))

    re_banks, ifft_banks = unit("u_re_buf"), unit("u_ifft")
    accumulator, store = unit("u_pwr"), unit("u_cmp")
    checker.check(len(re_banks) == 4 and len(ifft_banks) == 2 and len(accumulator) == 1 and len(store) == 1,
                  "macro count", f"{len(re_banks)} RE buffer, {len(ifft_banks)} IFFT, {len(accumulator)} accumulator, {len(store)} profile store")
    north = re_banks + ifft_banks
    west_to_east = sorted(north, key=lambda name: boxes[name][0])
    checker.check(west_to_east == north, "north row order", ", ".join(west_to_east))
    expected = ["S", "FS"] * 3
    orients = [boxes[name][4] for name in north]
    checker.check(orients == expected, "north row orientations R180 and MX", " ".join(orients))
    checker.check(all(abs(boxes[name][3] - y1) < 1e-3 for name in north), "north row flush with the north edge")
    if ifft_banks:
        checker.check(abs(boxes[ifft_banks[-1]][2] - x1) < 1e-3, "east IFFT bank flush with the east edge")
    if accumulator and store:
        acc, ps = boxes[accumulator[0]], boxes[store[0]]
        checker.check(acc[4] == "N" and ps[4] == "FN", "south pair orientations R0 and MY", f"{acc[4]} {ps[4]}")
        checker.check(abs(acc[1] - y0) < 1e-3 and abs(ps[1] - y0) < 1e-3, "south pair flush with the south edge")
        checker.check(ps[2] <= acc[0] and (ps[2] + acc[0]) / 2 > (x0 + x1) / 2, "south pair facing across a channel east of centre")


def check_pins(checker, layout, boxes):
    x0, y0, x1, y1 = layout.die
    bad = []

    def side(x, y):
        return {abs(y - y1): "north", abs(y - y0): "south", abs(x - x1): "east", abs(x - x0): "west"}[min(abs(y - y1), abs(y - y0), abs(x - x1), abs(x - x0))]

    def behind_macro(x, y):
        return any((abs(box[2] - x1) < 1e-3 and abs(x - x1) < 1 or abs(box[0] - x0) < 1e-3 and abs(x - x0) < 1)
                   and box[1] - 1 <= y <= box[3] + 1 for box in boxes.values())

    for name, (layer, x, y) in sorted(layout.pins.items()):
        edge = side(x, y)
        if name.startswith("re_"):
            wanted_edge, layers = "north", {"M5", "M7"}
        elif name.startswith(("rpt_", "s_axi_")):
            wanted_edge, layers = "east", {"M6"} if behind_macro(x, y) else {"M4"}
        elif name.startswith(("scan_in", "scan_out", "scan_en", "test_mode")):
            wanted_edge, layers = "south", {"M5", "M7"}
        elif name in CLOCK_AND_CONTROL:
            wanted_edge, layers = edge, {"M4", "M6"} if edge in ("east", "west") else {"M5", "M7"}
            if math.hypot(x - x0, y - y0) > CORNER_UM:
                bad.append(f"{name} {math.hypot(x - x0, y - y0):.1f} um from the south-west corner")
        else:
            bad.append(f"{name} has no planned side")
            continue
        if edge != wanted_edge or layer not in layers:
            bad.append(f"{name} on the {edge} edge on {layer}")
    checker.check(not bad, f"pin sides and layers of {len(layout.pins)} pins", "; ".join(bad[:8]) + (" ..." if len(bad) > 8 else ""))


def check_layers(checker, layout, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    checker.check(top == TOP_LAYER, "flow's top routing layer", top)
    above = sorted(layer for layer in layout.signal_layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER))
    checker.check(not above, "signal wiring at or below M7", ", ".join(above) if above else f"{len(layout.signal_layers)} layers used")


def check_scan(checker, layout):
    plain = [name for name, (master, *_) in layout.components.items() if PLAIN_FLOPS.match(master) and not UNSCANNED.match(name)]
    scan = {name for name, (master, *_) in layout.components.items() if SCAN_FLOPS.match(master)}
    checker.check(not plain, f"flip-flops swapped to scan ({len(scan)} scan)", ", ".join(plain[:5]))

    # Follow each chain from scan_in[i] through SI and QN to scan_out[i], across buffers and lockup latches
    nets_of = {}
    port_net = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            nets_of[(inst, pin)] = net
            if inst == "PIN":
                port_net[pin] = net

    def passes(inst):
        return layout.components.get(inst, ("",))[0].startswith(("BUF", "INV", "HB", "DLL"))

    def reached(net):
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout.nets.get(current, []):
                if pin == "SI" and inst in scan:
                    found.append(inst)
                elif inst == "PIN" and pin.startswith("scan_out"):
                    found.append(pin)
                elif pin in ("A", "D") and passes(inst):
                    frontier.extend(nets_of.get((inst, out)) for out in ("Y", "Q") if (inst, out) in nets_of)
        return found

    lengths, ends = [], []
    for chain in range(CHAINS):
        net, length, end = port_net.get(f"scan_in[{chain}]"), 0, ""
        while net:
            found = reached(net)
            if len(found) != 1:
                break
            if found[0].startswith("scan_out"):
                end = found[0]
                break
            length += 1
            net = nets_of.get((found[0], "QN"))
        lengths.append(length)
        ends.append(end)
    if not any(lengths):
        print("note  scan chains are not stitched yet")
        return
    checker.check(max(lengths) - min(lengths) <= 1, f"{CHAINS} chains of equal length", f"{min(lengths)} to {max(lengths)}")
    # Spare flip-flops stay off the chains with every input on a tie cell
    spares = {name for name in scan if name.startswith("spare_")}
    tie_nets = {net for net, connections in layout.nets.items()
                if any(layout.components.get(inst, ("",))[0].startswith("TIELO") for inst, _ in connections)}
    untied = sorted(name for name in spares
                    if any(nets_of.get((name, pin)) not in tie_nets for pin in ("CLK", "D", "SE", "SI")))
    checker.check(not untied, f"spare flip-flops tied off ({len(spares)})", ", ".join(untied[:5]))
    functional = len(scan) - len(spares)
    checker.check(sum(lengths) == functional, "every scan flip-flop on a chain", f"{sum(lengths)} of {functional}")
    wrong = [f"chain {chain} ends at {end or 'nothing'}" for chain, end in enumerate(ends) if end != f"scan_out[{chain}]"]
    checker.check(not wrong, "each chain ends at its own scan_out", "; ".join(wrong))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    print(f"Checking {args.layout} against the floorplan and scan targets")
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(args.platform, "lef", name) for name in ("fakeram7_256x256.lef", "fakeram_256x128.lef")]
    sizes = read_sizes(lefs)
    layout = parse_def(args.layout)
    settings = read_settings(args.config)
    boxes = macro_boxes(layout, sizes)

    checker = Checker()
    check_outline(checker, layout, sizes)
    check_keepouts(checker, layout, boxes)
    check_macros(checker, layout, boxes)
    check_pins(checker, layout, boxes)
    check_layers(checker, layout, settings)
    check_scan(checker, layout)
    print(f"{checker.failures} check(s) failed" if checker.failures else "All floorplan checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
