#!/usr/bin/env python3
# Comb table values of a gate netlist

import argparse
import itertools
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_shift import Netlist, eval_expression, read_liberty, verilog_expression  # noqa: E402

# Registers of the table lookup in ctx, as the synthesis names them
TABLE = "u_ctx.table_value"
COMB = ["u_ctx.cfg[55]", "u_ctx.cfg[56]"]
OFFSET = [f"u_ctx.cfg_offset[{bit}]" for bit in range(4)]
STATE = [f"u_ctx.sched_state[{bit}]" for bit in range(4)]
MAX_LEAVES = 16

# Entries that the RTL gives, by comb (2, 4, 6, 12 combs) and offset; None past the end of a table
T4 = [0, 2, 1, 3]
T6 = [0, 3, 1, 4, 2, 5]
T12 = [0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11]


def rtl_entry(comb, offset):
    if comb == 0:
        return offset & 1
    if comb == 1:
        return T4[offset & 3]
    if comb == 2:
        index = (offset - 6) & 7 if offset >= 6 else offset & 7
        return T6[index] if index < 6 else None
    return T12[offset] if offset < 12 else None


def patch_tables(path):
    """The t6 and t12 entries that the RTL patch writes."""
    tables = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\+\s*(t6|t12)\s*=\s*'\{(.*)\};", line)
        if match:
            tables[match.group(1)] = [int(value.split("'d")[1]) for value in match.group(2).split(",")]
    if set(tables) != {"t6", "t12"} or len(tables["t6"]) != 8 or len(tables["t12"]) != 16:
        raise ValueError(f"{path} does not write t6 with 8 entries and t12 with 16")
    return tables


def register_name(instance):
    return instance.lstrip("\\").split("$")[0]


def main():
    parser = argparse.ArgumentParser(description="read the comb table entries that a gate netlist gives")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--liberty", type=pathlib.Path, nargs="+", required=True, help="cell libraries")
    parser.add_argument("--patch", type=pathlib.Path, required=True, help="RTL patch whose tables are compared")
    args = parser.parse_args()
    started = time.monotonic()

    # netlist and cell functions
    print(f"tables: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    used = {cell for cell, _ in netlist.instances.values()}
    cells = read_liberty(args.liberty, used)
    functions = {}
    sequential = set()
    for name, cell in cells.items():
        if any(kind in ("ff", "latch") for kind, _, _ in cell["groups"]):
            sequential.add(name)
        for kind, pin_args, body in cell["groups"]:
            if kind == "pin" and body["attrs"].get("direction") == "output" and "function" in body["attrs"]:
                functions[(name, pin_args[0])] = verilog_expression(body["attrs"]["function"].strip('"'))
    alias = dict(netlist.assigns)

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    driver = {}
    registers = {}
    for instance, (cell, pins) in netlist.instances.items():
        if cell in sequential:
            registers[register_name(instance)] = (instance, pins)
        for pin, bits in pins.items():
            if (cell, pin) in functions or cell in sequential and pin in ("Q", "QN"):
                driver[root(bits[0])] = (instance, pin)

    # cone of the table register's data pins
    missing = [name for name in COMB + OFFSET + STATE + [f"{TABLE}[{bit}]" for bit in range(4)]
               if name not in registers]
    if missing:
        print(f"FAIL  tables: no register {', '.join(missing)} in the netlist")
        return 1
    targets = [root(registers[f"{TABLE}[{bit}]"][1]["D"][0]) for bit in range(4)]
    gates = []
    leaves = {}
    seen = set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        if net.startswith("const:"):
            return
        if net not in driver:
            leaves[net] = f"port or undriven net {net}"
            return
        instance, pin = driver[net]
        cell, pins = netlist.instances[instance]
        if cell in sequential:
            leaves[net] = register_name(instance)
            return
        inputs = {name: root(bits[0]) for name, bits in pins.items() if (cell, name) not in functions}
        for input_net in inputs.values():
            visit(input_net)
        gates.append((net, functions[(cell, pin)], inputs))

    for net in targets:
        visit(net)
    print(f"tables: {len(gates)} gates and {len(leaves)} register outputs in the cone", flush=True)
    by_register = {name: net for net, name in leaves.items()}
    for name in sorted(by_register):
        print(f"tables:   {name}", flush=True)
    expected = set(COMB + OFFSET + STATE) | {f"{TABLE}[{bit}]" for bit in range(4)}
    extra = sorted(set(by_register) - expected)
    if len(leaves) > MAX_LEAVES or any(not name.startswith("u_ctx.") for name in extra):
        print(f"FAIL  tables: the cone reads {', '.join(extra) or 'too many leaves'}, not only the lookup's registers")
        return 1
    leaf_nets = sorted(leaves)

    # truth table of the four data pins over the register outputs
    def data_pins(values):
        nets = dict(values)
        for net, expression, inputs in gates:
            operands = {name: nets[input_net] if not input_net.startswith("const:")
                        else int(input_net.split("'b")[-1][-1]) for name, input_net in inputs.items()}
            nets[net] = eval_expression(expression, operands)
        return tuple(nets[net] for net in targets)

    table = {}
    for bits in itertools.product((0, 1), repeat=len(leaf_nets)):
        table[bits] = data_pins(zip(leaf_nets, bits))
    position = {leaves[net]: index for index, net in enumerate(leaf_nets)}

    def lookup(assignment):
        """Data pins for a dict of register outputs; None unless every other leaf leaves them unchanged."""
        free = [index for index, net in enumerate(leaf_nets) if leaves[net] not in assignment]
        results = set()
        for bits in itertools.product((0, 1), repeat=len(free)):
            key = [0] * len(leaf_nets)
            for name, value in assignment.items():
                key[position[name]] = value
            for index, value in zip(free, bits):
                key[index] = value
            results.add(table[tuple(key)])
        return results.pop() if len(results) == 1 else None

    # find the state outputs in which the table register loads
    comb_offset = COMB + OFFSET
    loading = []
    for state_bits in itertools.product((0, 1), repeat=4):
        state = dict(zip(STATE, state_bits))
        if all(lookup({**state, **dict(zip(comb_offset, bits))}) is not None
               for bits in itertools.product((0, 1), repeat=6)):
            loading.append(state)
    if len(loading) != 1:
        print(f"FAIL  tables: the register loads in {len(loading)} state codes, not one")
        return 1
    state = loading[0]
    print("tables: loads with the state outputs at "
          + "".join(str(state[name]) for name in reversed(STATE)), flush=True)

    # find the output polarities at which every entry within the tables agrees with the RTL
    # Every register is a flip-flop with an inverted output, and synthesis may store either polarity of a bit.
    solutions = []
    for flips in itertools.product((0, 1), repeat=6):
        values = {}
        for comb in range(4):
            for offset in range(16):
                outputs = {}
                for bit in range(2):
                    outputs[COMB[bit]] = ((comb >> bit) & 1) ^ flips[bit]
                for bit in range(4):
                    outputs[OFFSET[bit]] = ((offset >> bit) & 1) ^ flips[2 + bit]
                values[(comb, offset)] = lookup({**state, **outputs})
        for data_flips in itertools.product((0, 1), repeat=4):
            entries = {key: sum((pins[bit] ^ data_flips[bit]) << bit for bit in range(4))
                       for key, pins in values.items()}
            if all(rtl_entry(*key) in (None, entries[key]) for key in entries):
                solutions.append(entries)
    if not solutions:
        print("FAIL  tables: no polarity of the registers gives the RTL's entries")
        return 1
    outside = {tuple(sorted((key, value) for key, value in entries.items() if rtl_entry(*key) is None))
               for entries in solutions}
    if len(outside) != 1:
        print(f"FAIL  tables: {len(solutions)} polarities give the RTL's entries, with different values past the ends")
        return 1
    entries = solutions[0]
    print(f"tables: {len(solutions)} of 1024 register polarities give the RTL's entries", flush=True)
    netlist_t6 = T6 + [entries[(2, 12)], entries[(2, 13)]]
    netlist_t12 = T12 + [entries[(3, offset)] for offset in range(12, 16)]
    print(f"tables: netlist t6  = {netlist_t6}", flush=True)
    print(f"tables: netlist t12 = {netlist_t12}", flush=True)

    # compare with the patch
    written = patch_tables(args.patch)
    print(f"tables: patch   t6  = {written['t6']}", flush=True)
    print(f"tables: patch   t12 = {written['t12']}", flush=True)
    elapsed = time.monotonic() - started
    if written["t6"] != netlist_t6 or written["t12"] != netlist_t12:
        print(f"FAIL  tables: {args.patch} writes other table entries than the netlist gives ({elapsed:.0f} s)")
        return 1
    print(f"PASS  tables: {args.patch} writes the entries that the netlist gives ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
