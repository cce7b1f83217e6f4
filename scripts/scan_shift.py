#!/usr/bin/env python3
# Scan shift check of the stitched netlist

import argparse
import gzip
import itertools
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHAINS = 16
MARGIN_CYCLES = 256
OUTPUT_DELAY_NS = 0.01


# Liberty reading

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_group(tokens, start):
    """Parse one group body from the token after its brace; return the group and the index after its end."""
    group = {"attrs": {}, "groups": []}
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return group, index + 1
        name = token
        following = tokens[index + 1]
        if following == ":":
            # a simple attribute holds one token, and its semicolon may be left out
            group["attrs"][name] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif following == "(":
            end = tokens.index(")", index + 2)
            args = [t.strip('"') for t in tokens[index + 2:end] if t != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                subgroup, index = liberty_group(tokens, index + 1)
                group["groups"].append((name, args, subgroup))
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
        else:
            index += 1
    return group, index


def braced_block(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index + 1]
    raise ValueError("unbalanced braces")


def read_liberty(paths, wanted):
    cells = {}
    header = re.compile(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read().replace("\\\n", " ")
        for match in header.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                block = braced_block(text, match.end() - 1)
                cells[name], _ = liberty_group(LIBERTY_TOKEN.findall(block), 0)
    return cells


# Liberty to Verilog

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


def verilog_expression(function):
    """Liberty Boolean function as a Verilog expression; a space between operands is an AND."""
    tokens = EXPRESSION_TOKEN.findall(function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ValueError(f"cannot read function {function!r}")
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = token == "!" or token == "(" or re.match(r"\w", token)
        if operand_start and previous_operand:
            out.append("&")
        if token == "'":
            raise ValueError(f"postfix negation in {function!r}")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous_operand = token == ")" or bool(re.match(r"\w", token))
    return " ".join(out)


def edge_of(expression):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", expression)
    if not match:
        raise ValueError(f"cannot take an edge of {expression!r}")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def cell_model(name, cell):
    pins = {pin_args[0]: body["attrs"] for kind, pin_args, body in cell["groups"] if kind == "pin"}
    ports = [pin for pin, attrs in pins.items() if attrs.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")
    sequential = False

    # flip-flops
    for kind, variables, body in cell["groups"]:
        if kind not in ("ff", "latch"):
            continue
        sequential = True
        attrs = body["attrs"]
        true_var, false_var = variables
        lines.append(f"  reg {true_var}, {false_var};")
        if kind == "ff":
            events = [edge_of(attrs["clocked_on"])]
            branches = []
            clear = attrs.get("clear")
            preset = attrs.get("preset")
            if clear and preset:
                levels = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}
                branches.append((f"({verilog_expression(clear)}) & ({verilog_expression(preset)})",
                                 levels[attrs.get("clear_preset_var1", "X")],
                                 levels[attrs.get("clear_preset_var2", "X")]))
            if clear:
                events.append(edge_of(clear))
                branches.append((verilog_expression(clear), "1'b0", "1'b1"))
            if preset:
                events.append(edge_of(preset))
                branches.append((verilog_expression(preset), "1'b1", "1'b0"))
            next_state = verilog_expression(attrs["next_state"])
            branches.append((None, next_state, f"~({next_state})"))
            lines.append(f"  always @({' or '.join(events)}) begin")
            for number, (condition, value_1, value_2) in enumerate(branches):
                if condition is None:
                    lines.append("    else begin" if number else "    begin")
                else:
                    lines.append(f"    {'else if' if number else 'if'} ({condition}) begin")
                lines.append(f"      {true_var} <= {value_1};")
                lines.append(f"      {false_var} <= {value_2};")
                lines.append("    end")
            lines.append("  end")
        else:
            data = verilog_expression(attrs["data_in"])
            lines.append("  always @* begin")
            lines.append(f"    if ({verilog_expression(attrs['enable'])}) begin")
            lines.append(f"      {true_var} = {data};")
            lines.append(f"      {false_var} = ~({data});")
            lines.append("    end")
            lines.append("  end")

    # integrated clock gates, whose latch the Liberty gives as a state table
    gating = cell["attrs"].get("clock_gating_integrated_cell")
    if gating:
        sequential = True
        inputs = {"latch_posedge": "ENA", "latch_posedge_precontrol": "ENA | SE"}
        if gating not in inputs:
            raise ValueError(f"{name}: clock gate kind {gating}")
        internal = [pin for pin, attrs in pins.items() if attrs.get("direction") == "internal"]
        node = internal[0] if internal else "IQ"
        lines.append(f"  reg {node};")
        lines.append("  always @* begin")
        lines.append("    if (!CLK) begin")
        lines.append(f"      {node} = {inputs[gating]};")
        lines.append("    end")
        lines.append("  end")

    # outputs
    for pin in ports:
        attrs = pins[pin]
        if attrs["direction"] != "output":
            continue
        function = attrs.get("function") or attrs.get("state_function")
        if function is None:
            raise ValueError(f"{name}.{pin} has no function")
        delay = f"#({OUTPUT_DELAY_NS}) " if sequential and not attrs.get("state_function") else ""
        lines.append(f"  assign {delay}{pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Netlist reading

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]")


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.assigns = []
        tokens = NETLIST_TOKEN.findall(path.read_text())
        self.name = tokens[1]
        self._parse(tokens)

    def _net(self, tokens, index):
        """Read one net expression; return its list of bit names and the index after it."""
        token = tokens[index]
        if token == "{":
            names = []
            index += 1
            while tokens[index] != "}":
                part, index = self._net(tokens, index)
                names += part
                if tokens[index] == ",":
                    index += 1
            return names, index + 1
        if token[0].isdigit():
            return [f"const:{token}"], index + 1
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            return [f"{token}[{tokens[index + 2]}]"], index + 4
        return [token], index + 1

    def _parse(self, tokens):
        index = tokens.index(";") + 1
        while index < len(tokens):
            token = tokens[index]
            if token == "endmodule":
                break
            if token in ("input", "output", "wire", "inout"):
                end = tokens.index(";", index)
                declaration = tokens[index + 1:end]
                width = 1
                if declaration[0] == "[":
                    width = int(declaration[1]) - int(declaration[3]) + 1
                    declaration = declaration[5:]
                if token != "wire":
                    for name in declaration:
                        if name != ",":
                            self.ports[name] = (token, width)
                index = end + 1
            elif token == "assign":
                left, index = self._net(tokens, index + 1)
                right, index = self._net(tokens, index + 1)
                self.assigns += list(zip(left, right))
                index += 1
            else:
                cell, name = token, tokens[index + 1]
                index += 3
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        index += 4
                        continue
                    bits, index = self._net(tokens, index + 3)
                    pins[pin] = bits
                    index += 1
                self.instances[name] = (cell, pins)
                index += 2


# Held inputs of the clock selects, by the port of tb_held_pins

HELD_PINS = {
    "core_select_a2": ("u_clk.u_core_select", "A2"),
    "core_select_b1": ("u_clk.u_core_select", "B1"),
    "core_select_b2": ("u_clk.u_core_select", "B2"),
    "aclk_select_a2": ("u_clk.u_aclk_select", "A2"),
    "aclk_select_b2": ("u_clk.u_aclk_select", "B2"),
    "sleep_select_a2": ("u_clk.u_sleep_select", "A2"),
    "sleep_select_b2": ("u_clk.u_sleep_select", "B2"),
    "scan_invert_b": ("u_clk.u_scan_invert", "B"),
}
HELD_PIN_START = "held pins: watching"


def held_pins_bind(netlist, start, script):
    """Bind of the held-pin check into the top of a flat netlist, whose instance names are escaped."""
    connections = [f"  .start ({start})", "  .test_mode (test_mode)"]
    for port, (instance, pin) in HELD_PINS.items():
        cell = netlist.instances.get("\\" + instance)
        if cell is None or pin not in cell[1]:
            raise ValueError(f"the netlist has no {instance} with its pin {pin} connected")
        # An escaped name ends at white space, so a space stands before the pin.
        connections.append(f"  .{port} (\\{instance} .{pin})")
    return "\n".join([f"// Generated by {script} from the netlist's instance names; not for the repository",
                      f"bind {netlist.name} tb_held_pins u_held_pins (", ",\n".join(connections), ");", ""])


# Chain tracing

class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.pin_directions = {}
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[self.root(left)] = self.root(right)
        self.loads = {}
        self.outputs = {}
        for name, (cell, pins) in netlist.instances.items():
            directions = self.directions(cell)
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.root(bits[0])
                if directions.get(pin) == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                elif directions.get(pin) == "output":
                    self.outputs[(name, pin)] = net
        self.kinds = {}
        self.port_of = {}
        for left, _ in netlist.assigns:
            if left.startswith("scan_out["):
                self.port_of.setdefault(self.root(left), []).append(left)
        for index in range(CHAINS):
            port = f"scan_out[{index}]"
            self.port_of.setdefault(self.root(port), [])
            if port not in self.port_of[self.root(port)]:
                self.port_of[self.root(port)].append(port)

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def directions(self, cell):
        if cell not in self.pin_directions:
            groups = self.cells[cell]["groups"] if cell in self.cells else []
            self.pin_directions[cell] = {args[0]: body["attrs"].get("direction") for kind, args, body in groups
                                         if kind == "pin"}
        return self.pin_directions[cell]

    def kind(self, cell):
        if cell not in self.kinds:
            self.kinds[cell] = self.cell_kind(cell)
        return self.kinds[cell]

    def cell_kind(self, cell):
        """How a cell passes the chain: buffer, inverter, scan flip-flop, latch, or not at all."""
        if cell not in self.cells:
            return None
        library = self.cells[cell]
        groups = {kind for kind, _, _ in library["groups"]}
        directions = self.directions(cell)
        inputs = [pin for pin, direction in directions.items() if direction == "input"]
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        if "ff" in groups and "SI" in inputs and "SE" in inputs:
            return "scan"
        if "latch" in groups and len(inputs) == 2 and len(outputs) == 1:
            return "latch"
        if groups & {"ff", "latch"} or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.pin_function(cell, outputs[0]).replace(" ", "")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            return "inverter"
        return None

    def pin_function(self, cell, pin):
        for kind, args, body in self.cells[cell]["groups"]:
            if kind == "pin" and args[0] == pin:
                return body["attrs"].get("function", "")
        return ""

    def scan_inverts(self, cell):
        """Whether the scan flip-flop's output is the complement of SI in shift mode, from its Liberty."""
        for kind, variables, body in self.cells[cell]["groups"]:
            if kind != "ff":
                continue
            output = [pin for pin, direction in self.directions(cell).items() if direction == "output"][0]
            function = self.pin_function(cell, output).strip()
            expression = verilog_expression(body["attrs"]["next_state"])
            results = set()
            for data, scan_in in itertools.product((0, 1), repeat=2):
                value = eval_expression(expression, {"D": data, "SE": 1, "SI": scan_in})
                stored = {variables[0]: value, variables[1]: 1 - value}
                results.add((scan_in, eval_expression(verilog_expression(function), stored)))
            if results == {(0, 0), (1, 1)}:
                return output, False
            if results == {(0, 1), (1, 0)}:
                return output, True
            raise ValueError(f"{cell} does not shift SI in shift mode")
        raise ValueError(f"{cell} has no flip-flop")

    def sinks(self, net, inverted, seen):
        """Chain elements reachable from a net through buffers and inverters."""
        found = []
        if net in seen:
            return found
        seen.add(net)
        for port in self.port_of.get(net, []):
            found.append(("port", port, None, inverted))
        for name, pin in self.loads.get(net, []):
            cell = self.netlist.instances[name][0]
            kind = self.kind(cell)
            if kind == "scan" and pin == "SI":
                found.append(("scan", name, cell, inverted))
            elif kind == "latch" and pin != "CLK":
                found.append(("latch", name, cell, inverted))
            elif kind in ("buffer", "inverter"):
                output = [p for p, d in self.directions(cell).items() if d == "output"][0]
                following = self.outputs.get((name, output))
                if following is not None:
                    found += self.sinks(following, inverted ^ (kind == "inverter"), seen)
        return found

    def chain(self, index):
        net = self.root(f"scan_in[{index}]")
        inverted = False
        flops = []
        latches = 0
        inverters = 0
        while True:
            found = self.sinks(net, inverted, set())
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
                return {"flops": flops, "latches": latches, "inverted": inverted, "end": None,
                        "error": f"after {where} the chain reaches {names}"}
            kind, name, cell, path_inverted = found[0]
            inverters += path_inverted != inverted
            inverted = path_inverted
            if kind == "port":
                return {"flops": flops, "latches": latches, "inverted": inverted, "end": name, "error": None}
            if kind == "latch":
                latches += 1
                output = [p for p, d in self.directions(cell).items() if d == "output"][0]
            else:
                flops.append(name)
                output, flips = self.scan_inverts(cell)
                inverted ^= flips
            net = self.outputs.get((name, output))
            if net is None:
                return {"flops": flops, "latches": latches, "inverted": inverted, "end": None,
                        "error": f"{name} drives no net"}
            if len(flops) > len(self.netlist.instances):
                return {"flops": flops, "latches": latches, "inverted": inverted, "end": None,
                        "error": "the chain loops"}


def eval_expression(expression, values):
    text = expression.replace("1'b0", "0").replace("1'b1", "1")
    text = re.sub(r"[A-Za-z_]\w*", lambda m: str(values[m.group(0)]), text)
    return eval(text, {"__builtins__": {}}) & 1


# Record of the run

def alignment(inputs, outputs, chain):
    """Delay and polarity at which the chain output follows its input, found by search."""
    stream_in = "".join(line[15 - chain] for line in inputs)
    stream_out = "".join(line[15 - chain] for line in outputs)
    flipped = stream_in.translate(str.maketrans("01", "10"))
    cycles = len(stream_in)
    for delay in range(0, cycles - 32):
        for inverted, source in ((False, stream_in), (True, flipped)):
            if stream_out[delay:] == source[:cycles - delay]:
                return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--liberty", type=pathlib.Path, nargs="+", required=True, help="cell libraries")
    parser.add_argument("--models", type=pathlib.Path, nargs="*", default=[], help="macro models")
    parser.add_argument("--sim", required=True,
                        help="simulator command with {files}, {top}, {seed} and {plusargs} in it")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="build folder")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--used", type=pathlib.Path,
                        help="file whose lines start with a spare flip-flop that a change uses")
    parser.add_argument("--timeout", type=float, default=900.0)
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    results = []

    def verdict(name, ok, detail):
        results.append(ok)
        print(f"scan: {name:<18} {'pass' if ok else 'FAIL'}  {detail}", flush=True)

    # netlist and cells
    print(f"scan: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    used = {cell for cell, _ in netlist.instances.values()}
    print(f"scan: {len(netlist.instances)} instances of {len(used)} cells", flush=True)
    cells = read_liberty(args.liberty, used)
    missing = sorted(used - set(cells))
    print(f"scan: {len(cells)} cells from the libraries, without them: {', '.join(missing)}", flush=True)

    # chains as stitched
    tracer = Tracer(netlist, cells)
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if tracer.kind(cell) == "scan"}
    chains = []
    stitched = set()
    for index in range(CHAINS):
        chain = tracer.chain(index)
        chains.append(chain)
        stitched.update(chain["flops"])
        ok = chain["error"] is None and chain["end"] == f"scan_out[{index}]"
        detail = (f"{len(chain['flops'])} flip-flops, {chain['latches']} lockup latches, "
                  f"{'inverting' if chain['inverted'] else 'not inverting'}, ends at {chain['end']}")
        if chain["error"]:
            detail += f"; {chain['error']}"
        verdict(f"chain {index} trace", ok, detail)
    # spare flip-flops stay off the chains, every input tied low
    # A spare that a metal-only change uses takes data and a clock, and keeps its scan pins tied low.
    spares = {name for name in scan_flops if name.startswith("spare_")}
    in_use = set()
    if args.used:
        in_use = {line.split()[0] for line in args.used.read_text().splitlines() if line.strip()}
        if not in_use <= spares:
            sys.exit(f"scan: {args.used} names flip-flops that are not spares: {', '.join(sorted(in_use - spares))}")
    tie_nets = {bit for cell, pins in netlist.instances.values() if cell.startswith("TIELO")
                for bits in pins.values() for bit in bits}
    untied = sorted(name for name in spares
                    if any(bit not in tie_nets for pin, bits in netlist.instances[name][1].items()
                           if pin in (("SE", "SI") if name in in_use else ("CLK", "D", "SE", "SI")) for bit in bits))
    chained = sorted(spares & stitched)
    verdict("spares", not untied and not chained,
            f"{len(spares)} spare flip-flops off the chains with their inputs tied low"
            + (f", {len(in_use)} of them in use with their scan pins tied low" if in_use else "")
            + (f"; in a chain: {', '.join(chained[:5])}" if chained else "")
            + (f"; not tied: {', '.join(untied[:5])}" if untied else ""))

    functional = scan_flops - spares
    loose = sorted(functional - stitched)
    lengths = [len(chain["flops"]) for chain in chains]
    verdict("stitch", not loose and sum(lengths) == len(functional),
            f"{len(functional)} scan flip-flops, {sum(lengths)} in chains of {min(lengths)} to {max(lengths)}"
            + (f"; not in a chain: {', '.join(loose[:5])}{' ...' if len(loose) > 5 else ''}" if loose else ""))

    # cell models from the libraries
    models = out / "cells.v"
    text = ["// Generated by scripts/scan_shift.py from the cell libraries; not for the repository",
            "`timescale 1ns / 1ps"]
    macros = {path.stem for path in args.models}
    for cell in sorted(used):
        if cell in cells:
            text.append(cell_model(cell, cells[cell]))
        elif cell not in macros:
            if any(pins for name, (kind, pins) in netlist.instances.items() if kind == cell):
                sys.exit(f"scan: {cell} has connections but no library cell")
            text.append(f"module {cell} ();\nendmodule\n")
    models.write_text("\n".join(text))
    print(f"scan: cell models written to {models}", flush=True)

    # held inputs of the clock selects, watched from the first scan_clk edge
    held_bind = out / "held_pins.sv"
    try:
        held_bind.write_text(held_pins_bind(netlist, "scan_clk", "scripts/scan_shift.py"))
    except ValueError as error:
        sys.exit(f"scan: {error}")

    # shift
    cycles = max(lengths) + MARGIN_CYCLES
    files = out / "files.f"
    bench = [ROOT / "tb" / name for name in ("tb_prs_pkg.sv", "tb_held_pins.sv")] + [held_bind]
    files.write_text("\n".join(str(path.resolve()) for path in [models, *args.models, args.netlist, *bench,
                                                      ROOT / "tb" / "scan_shift_tb.sv"]) + "\n")
    record = out / "scan_record.txt"
    record.unlink(missing_ok=True)
    plusargs = f"+cycles={cycles} +seed={args.seed} +record={record}"
    command = shlex.split(args.sim.format(files=files, top="scan_shift_tb", seed=args.seed, plusargs=plusargs))
    log = out / "sim.log"
    print(f"scan: simulating {cycles} shift cycles, log in {log}", flush=True)
    sim_start = time.monotonic()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    print(f"scan: simulation ended with {code} after {time.monotonic() - sim_start:.1f} s", flush=True)
    text = log.read_text(errors="replace").splitlines()
    held_errors = [line for line in text if "held pin" in line and "ERROR" in line]
    if held_errors or not any(HELD_PIN_START in line and "shift mode" in line for line in text):
        verdict("held pins", False, held_errors[0] if held_errors else "the check did not start in shift mode")
    else:
        verdict("held pins", True, f"the clock selects' held inputs of shift mode unchanged over {cycles} cycles")
    if code != 0 or not record.exists():
        for line in text[-15:]:
            print(f"    | {line}")
        verdict("simulation", False, f"exit code {code}")

    # chains, also after a failed held-pin check, whose errors end the simulation with 1
    if record.exists():
        lines = [line.split() for line in record.read_text().splitlines()]
        inputs = [line[0] for line in lines]
        outputs = [line[1] for line in lines]
        for index, chain in enumerate(chains):
            expected = (len(chain["flops"]), chain["inverted"])
            delay, inverted = alignment(inputs, outputs, index)
            if delay is None:
                known = next((n for n, line in enumerate(outputs) if line[15 - index] in "01"), None)
                detail = f"scan_out[{index}] never follows scan_in[{index}] " + (
                    f"(known from cycle {known})" if known is not None else "and is never known")
                verdict(f"chain {index} shift", False, detail)
                continue
            compared = cycles - delay
            detail = (f"{delay} cycles {'inverted' if inverted else 'in phase'} over {compared} bits, "
                      f"expected {expected[0]} {'inverted' if expected[1] else 'in phase'}")
            verdict(f"chain {index} shift", (delay, inverted) == expected, detail)

    failed = results.count(False)
    print(f"scan: {time.monotonic() - started:.1f} s in all")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
