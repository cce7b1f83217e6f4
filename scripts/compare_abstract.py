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
PESSIMISTIC_SIGN = {"setup": 1, "hold": 1, "late": 1, "early": -1, "combinational_late": 1,
                    "combinational_early": -1, "tree_max": 1, "tree_min": -1}

# Arc names of the Liberty timing types
CHECKS = {"setup_rising": "setup_rising", "setup_falling": "setup_falling", "hold_rising": "hold_rising",
          "hold_falling": "hold_falling", "recovery_rising": "setup_rising", "recovery_falling": "setup_falling",
          "removal_rising": "hold_rising", "removal_falling": "hold_falling"}
DELAYS = {"rising_edge": "rising", "falling_edge": "falling", "combinational": "combinational"}
TREES = {"min_clock_tree_path": "tree_min", "max_clock_tree_path": "tree_max"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
IGNORED_TABLES = {"rise_transition", "fall_transition"}

# Timing types of the clock pins that are not port arcs
# The minimum period and pulse width bound the clock that the top brings to the pin. Flat timing of the block
# checks the same internal paths and pulses in the sign-off at every mode's period, so they are counted and not
# compared.
CLOCK_LIMITS = {"min_pulse_width", "minimum_period"}

# Arcs that flat timing has and the model lacks, each with its reason
# A pattern matches "port related arc edge". Every other arc on one side only fails.
MODEL_LACKS = [
    (r"^(clk_sel|rst_core_n|aresetn|rst_sleep_n) \S+ hold_\w+ \w+$",
     "asynchronous input: the constraints give it no hold relation to any clock (set_false_path -hold), so the "
     "model has no hold arc"),
]
FLAT_LACKS = []


def arc_kind(arc):
    return arc if arc in PESSIMISTIC_SIGN else arc.split("_")[0]


def read_templates(text):
    """{template: first index of each axis that is not the output load}"""
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indices = [first.split(",")[0].strip() for first in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
        templates[name] = [index for variable, index in zip(variables, indices)
                           if variable != "total_output_net_capacitance"]
    return templates


def keep(arcs, key, value):
    """Keep the worse of two groups of one arc: the larger, or the smaller of an early arc."""
    if key in arcs:
        early = PESSIMISTIC_SIGN[arc_kind(key[2])] < 0
        value = min(value, arcs[key]) if early else max(value, arcs[key])
    arcs[key] = value


def read_model(path):
    """({(port, related pin, arc, edge): ps} at zero slew and zero load, {clock limit: count}, [port])"""
    with open(path) as handle:
        text = handle.read()
    templates = read_templates(text)
    arcs = {}
    limits = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'(?<![\w])pin\s*\(\s*"([^"]+)"\s*\)', text)]
    if not starts:
        raise ValueError(f"{path}: no pins")
    for index, (start, port) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        for group in re.split(r"\btiming\s*\(\s*\)\s*\{", text[start:end])[1:]:
            related = re.search(r'related_pin\s*:\s*"?([\w\[\]]+)"?\s*;', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if not kind:
                raise ValueError(f"{path}: {port} has a timing group without a timing type")
            kind = kind.group(1)
            early = bool(re.search(r"\bsdf_cond\s*:", group))
            if kind in CLOCK_LIMITS:
                limits[kind] = limits.get(kind, 0) + 1
                continue
            if kind in CHECKS:
                arc = CHECKS[kind]
            elif kind in DELAYS:
                arc = f"{DELAYS[kind]}_{'early' if early else 'late'}" if kind == "combinational" \
                    else f"{'early' if early else 'late'}_{DELAYS[kind]}"
            elif kind in TREES:
                arc = TREES[kind]
            else:
                raise ValueError(f"{path}: {port} has a timing type that the comparison does not know: {kind}")
            if kind in TREES:
                related_pin = port
            elif related:
                related_pin = related.group(1)
            else:
                raise ValueError(f"{path}: {port} {kind} has no related pin")
            tables = re.findall(r"\b(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", group)
            if not tables:
                raise ValueError(f"{path}: {port} {kind} has no table")
            for table, template, values in tables:
                if table in IGNORED_TABLES:
                    continue
                if table not in TABLES:
                    raise ValueError(f"{path}: {port} {kind} has a table that the comparison does not know: {table}")
                # Take the first entry: zero slew, and the output's own net with no load outside
                if template != "scalar" and any(float(first) != 0.0 for first in templates.get(template, ["x"])):
                    raise ValueError(f"{path}: {port} {table} uses {template}, whose slew axes do not start at zero")
                keep(arcs, (port, related_pin, arc, TABLES[table]), float(values.split(",")[0]))
    return arcs, limits, [port for _, port in starts]


def read_flat(path):
    with open(path) as handle:
        return {(row["port"], row["clock"], row["arc"], row["edge"]): float(row["flat_ps"])
                for row in csv.DictReader(handle)}


def exempt(key, rules):
    text = " ".join(key)
    for pattern, reason in rules:
        if re.search(pattern, text):
            return reason
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="ibiza_prs_MODE_CORNER.lib")
    parser.add_argument("flat", help="table of scripts/flat_port_timing.tcl")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    label = args.label or args.model

    print(f"Reading {args.model} and {args.flat}")
    try:
        model, limits, pins = read_model(args.model)
    except (OSError, ValueError) as error:
        print(f"FAIL  abstract/{label}: {error}")
        return 1
    flat = read_flat(args.flat)
    if not flat or not model:
        print(f"FAIL  abstract/{label}: {len(model)} model arcs and {len(flat)} flat arcs")
        return 1

    # Compare arc by arc
    failures = []
    exempted = {}
    worst = {}
    compared = 0
    for key in sorted(flat.keys() | model.keys()):
        if key not in model or key not in flat:
            reason = exempt(key, MODEL_LACKS if key not in model else FLAT_LACKS)
            if reason:
                exempted.setdefault(reason, []).append(key)
            elif key not in model:
                failures.append(f"{' '.join(key)}: flat {flat[key]:.1f} ps, no arc in the model")
            else:
                failures.append(f"{' '.join(key)}: model {model[key]:.1f} ps, no flat path")
            continue
        compared += 1
        gap = model[key] - flat[key]
        side = "pessimistic" if gap * PESSIMISTIC_SIGN[arc_kind(key[2])] >= 0 else "optimistic"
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

    ports = len({key[0] for key in model.keys() | flat.keys()})
    details = f"{compared} arcs of {ports} ports, {extremes('all')}"
    print(f"{'FAIL' if failures else 'PASS'}  abstract/{label}: {details}")
    for related in sorted({key[1] for key in flat.keys() & model.keys()}):
        count = sum(1 for key in flat.keys() & model.keys() if key[1] == related)
        print(f"      {related}, {count} arcs: {extremes(related)}")
    for reason, keys in exempted.items():
        print(f"      not compared, {len(keys)} arcs of {', '.join(sorted({key[0] for key in keys}))}: {reason}")
    idle = sorted(set(pins) - {key[0] for key in model.keys() | flat.keys()} - {key[1] for key in model.keys() | flat.keys()})
    if idle:
        print(f"      no arc on either side, {len(idle)} ports: {', '.join(idle)}")
    for kind, count in sorted(limits.items()):
        print(f"      not compared, {count} {kind} groups on clock pins: limits on the clock, not port arcs")
    for line in failures[:10]:
        print(f"      {line}")
    if len(failures) > 10:
        print(f"      and {len(failures) - 10} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
