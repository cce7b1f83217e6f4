#!/usr/bin/env python3
"""Port arcs of the Ibiza-PRS timing model against flat timing of the routed views."""
import argparse
import csv
import re
import sys

# Largest difference allowed between an arc of the model and the flat timing of its port, in ps. An optimistic
# arc hides a miss at the top, a pessimistic one only costs margin.
OPTIMISTIC_PS = 3.0
PESSIMISTIC_PS = 20.0
# Sign of a difference (model less flat) that makes the arc pessimistic
PESSIMISTIC_SIGN = {"setup": 1, "hold": 1, "late": 1, "early": -1}
MASTER = {"full": "clk_hi", "half": "clk_lo"}
CORE_PORTS = re.compile(r"^(re_|rpt_)")
AXI_PORTS = re.compile(r"^s_axi_")
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def read_templates(text):
    """{template: first index of each axis that is not the output load}"""
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indices = [first.split(",")[0].strip() for first in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
        templates[name] = [index for variable, index in zip(variables, indices)
                           if variable != "total_output_net_capacitance"]
    return templates


def read_model(path):
    """{(port, related pin, arc, edge): ps} at zero slew and zero load."""
    with open(path) as handle:
        text = handle.read()
    templates = read_templates(text)
    arcs = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'(?<![\w])pin\s*\(\s*"([^"]+)"\s*\)', text)]
    for index, (start, port) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        for group in re.split(r"\btiming\s*\(\s*\)\s*\{", text[start:end])[1:]:
            related = re.search(r'related_pin\s*:\s*"?([\w\[\]]+)"?\s*;', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if not related or not kind:
                continue
            if kind.group(1) in CHECKS:
                arc = CHECKS[kind.group(1)]
            elif kind.group(1) == "rising_edge":
                arc = "early" if re.search(r"\bsdf_cond\s*:", group) else "late"
            else:
                continue
            for table, template, values in re.findall(r"\b(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", group):
                if table not in TABLES:
                    continue
                # Take the first entry: zero slew, and the output's own net with no load outside
                if template != "scalar" and any(float(first) != 0.0 for first in templates.get(template, ["x"])):
                    raise ValueError(f"{path}: {port} {table} uses {template}, whose slew axes do not start at zero")
                arcs[port, related.group(1), arc, TABLES[table]] = float(values.split(",")[0])
    return arcs


def read_flat(path):
    with open(path) as handle:
        return {(row["port"], row["clock"], row["arc"], row["edge"]): float(row["flat_ps"]) for row in csv.DictReader(handle)}


def expected_clock(port, mode):
    if CORE_PORTS.match(port):
        return MASTER[mode]
    if AXI_PORTS.match(port):
        return "aclk"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="ibiza_prs_MODE_CORNER.lib")
    parser.add_argument("flat", help="table of scripts/flat_port_timing.tcl")
    parser.add_argument("--mode", required=True, choices=sorted(MASTER))
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    label = args.label or args.model

    print(f"Reading {args.model} and {args.flat}")
    model = read_model(args.model)
    flat = read_flat(args.flat)
    model = {key: value for key, value in model.items() if expected_clock(key[0], args.mode) == key[1]}
    if not flat:
        print(f"FAIL  abstract/{label}: no flat arcs in {args.flat}")
        return 1

    # Compare arc by arc
    failures = []
    worst = {}
    for key in sorted(flat.keys() | model.keys()):
        if key not in model:
            failures.append(f"{' '.join(key)}: flat {flat[key]:.1f} ps, no arc in the model")
            continue
        if key not in flat:
            failures.append(f"{' '.join(key)}: model {model[key]:.1f} ps, no flat path")
            continue
        gap = model[key] - flat[key]
        side = "pessimistic" if gap * PESSIMISTIC_SIGN[key[2]] >= 0 else "optimistic"
        for group in ("all", key[1]):
            if abs(gap) >= abs(worst.get((group, side), (0.0, None))[0]):
                worst[group, side] = (gap, key)
        if abs(gap) > (PESSIMISTIC_PS if side == "pessimistic" else OPTIMISTIC_PS):
            failures.append(f"{' '.join(key)}: model {model[key]:.1f} ps, flat {flat[key]:.1f} ps, {gap:+.1f} {side}")

    def extremes(group):
        found = []
        for side, limit in (("optimistic", OPTIMISTIC_PS), ("pessimistic", PESSIMISTIC_PS)):
            gap, key = worst.get((group, side), (0.0, None))
            found.append(f"most {side} {gap:+.1f} ps" + (f" at {' '.join(key)}" if key else "") + f" (limit {limit:.0f})")
        return ", ".join(found)

    details = f"{len(flat)} arcs, {extremes('all')}"
    print(f"{'FAIL' if failures else 'PASS'}  abstract/{label}: {details}")
    for clock in sorted({key[1] for key in flat}):
        print(f"      {clock} arcs: {extremes(clock)}")
    for line in failures[:10]:
        print(f"      {line}")
    if len(failures) > 10:
        print(f"      and {len(failures) - 10} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
