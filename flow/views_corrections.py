#!/usr/bin/env python3
# ============================================================================
# views_corrections.py: derated minimum and maximum views from one model
# ============================================================================

import argparse
import re
import sys

TABLE_VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
GLOBAL_DERATE = re.compile(r"^set_timing_derate -(early|late) -cell_delay ([0-9.]+)\s*$")
CHECK_SIDES = {"setup_rising": "setup", "hold_rising": "hold"}
KEPT_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}

# Tolerance of the read-back of the writer's own figures, in ps
MATCH_PS = 1.0


def fail(message):
    sys.exit(f"views_corrections: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    return lines


def read_derates(path):
    derates = {}
    for line in read_lines(path):
        found = GLOBAL_DERATE.match(line)
        if found:
            derates[found.group(1)] = float(found.group(2))
    for side in ("early", "late"):
        if side not in derates:
            fail(f"no global -{side} -cell_delay derate in {path}")
    return derates


def read_ports(path):
    header = ["kind", "port", "clock_pin", "side", "rf", "derate", "value_ps"]
    timing = {}
    lines = read_lines(path)
    if lines[0].split("\t") != header:
        fail(f"{path} does not start with the header {' '.join(header)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} is not parsed: {line!r}")
        kind, port, clock_pin, side, rf, derate, value = fields
        if (kind not in ("output", "check") or side not in ("max", "min", "setup", "hold")
                or rf not in ("rise", "fall") or derate not in ("signoff", "none")):
            fail(f"{path} line {number} is not parsed: {line!r}")
        try:
            timing[(kind, port, clock_pin, side, rf, derate)] = float(value)
        except ValueError:
            fail(f"{path} line {number} has no number: {line!r}")
    if not any(key[0] == "output" for key in timing) or not any(key[0] == "check" for key in timing):
        fail(f"{path} lacks its output or its check section")
    return timing


def parse_liberty(lines):
    """Timing groups of the one cell: pin, related pin, type and table lines."""
    groups = []
    pins = {}
    stack = []
    for number, line in enumerate(lines):
        text = line.strip()
        opened = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{$", text)
        if opened:
            name, argument = opened.group(1), opened.group(2).strip('"')
            kinds = [entry[0] for entry in stack]
            entry = [name, argument, None]
            if name == "pin" and "cell" in kinds:
                pins[argument] = {"capacitance": None}
            elif name == "timing" and kinds and kinds[-1] == "pin":
                entry[2] = {"pin": stack[-1][1], "related_pin": None, "type": None,
                            "tables": {}, "line": number + 1}
                groups.append(entry[2])
            elif kinds and kinds[-1] == "timing":
                entry[2] = {"index": None, "values": None}
                stack[-1][2]["tables"][name] = entry[2]
            stack.append(entry)
            continue
        if text == "}":
            if not stack:
                fail(f"unbalanced braces at line {number + 1}")
            stack.pop()
            continue
        if "{" in text or "}" in text:
            fail(f"line {number + 1} of the written model is not parsed: {text!r}")
        if not stack:
            continue
        name, argument, content = stack[-1]
        if name == "pin" and len(stack) >= 2:
            found = re.match(r"capacitance : ([0-9.]+);$", text)
            if found and argument in pins:
                pins[argument]["capacitance"] = float(found.group(1))
        elif name == "timing":
            found = re.match(r'related_pin : "([^"]+)";$', text)
            if found:
                content["related_pin"] = found.group(1)
            found = re.match(r"timing_type : (\w+);$", text)
            if found:
                content["type"] = found.group(1)
        elif content is not None and len(stack) >= 2 and stack[-2][0] == "timing":
            found = re.match(r'index_1\("([^"]*)"\);$', text)
            if found:
                content["index"] = [float(value) for value in found.group(1).split(",")]
            if TABLE_VALUES.match(line):
                content["values"] = number
    if stack:
        fail("unbalanced braces at the end of the written model")
    for group in groups:
        if group["type"] is None:
            fail(f"timing group at line {group['line']} of pin {group['pin']} has no type")
        if group["related_pin"] is None and group["type"] not in KEPT_TYPES:
            fail(f"timing group at line {group['line']} of pin {group['pin']} has no related pin")
        for name, table in group["tables"].items():
            if table["values"] is None:
                fail(f"table {name} at line {group['line']} of pin {group['pin']} has no values")
    return groups, pins


def table_numbers(lines, table):
    found = TABLE_VALUES.match(lines[table["values"]])
    return [float(value) for value in found.group(2).split(",")]


def set_table(lines, table, numbers):
    found = TABLE_VALUES.match(lines[table["values"]])
    text = ",".join(f"{value:.5f}" for value in numbers)
    lines[table["values"]] = f"{found.group(1)}{text}{found.group(3)}"


def at_load(index, numbers, load):
    """Linear interpolation along the load axis, extended past its ends."""
    if len(index) != len(numbers) or len(index) < 2:
        fail("a clock-to-output table has no load axis of its own length")
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return numbers[segment] + (numbers[segment + 1] - numbers[segment]) * (load - low) / (high - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--written", required=True, help="the writer's model")
    parser.add_argument("--ports", required=True, help="flat port timing of views_ports.tcl")
    parser.add_argument("--sdc", required=True, help="the views SDC with the sign-off derates")
    parser.add_argument("--max", required=True, help="the view for late (max) analysis")
    parser.add_argument("--min", required=True, help="the view for early (min) analysis")
    arguments = parser.parse_args()

    derates = read_derates(arguments.sdc)
    timing = read_ports(arguments.ports)
    written = read_lines(arguments.written)
    groups, pins = parse_liberty(written)
    if not groups:
        fail(f"no timing group in {arguments.written}")

    views = {"max": list(written), "min": list(written)}
    used = set()
    changes = {"setup": [], "hold": [], "max": [], "min": []}
    deviation = 0.0

    for group in groups:
        port, clock_pin, kind = group["pin"], group["related_pin"], group["type"]
        tables = group["tables"]

        # Input checks take the derated margin, in both views
        if kind in CHECK_SIDES:
            side = CHECK_SIDES[kind]
            for rf in ("rise", "fall"):
                name = f"{rf}_constraint"
                key = ("check", port, clock_pin, side, rf, "signoff")
                if name not in tables or key not in timing:
                    fail(f"no {side} {rf} margin of {port} against {clock_pin}")
                used.add(key)
                old = table_numbers(written, tables[name])[0]
                new = timing[key]
                if new < old - 0.01:
                    fail(f"{side} {rf} margin of {port} against {clock_pin} is {new:.2f} ps "
                         f"with the derates, below the writer's {old:.2f} ps, so a path end is missing")
                changes[side].append(new - old)
                for view in views.values():
                    set_table(view, tables[name], [new])

        # Clock-to-output: the chip's own derate scales these arcs, so each
        # view carries the derated flat arrival divided by that derate.
        elif kind == "rising_edge":
            capacitance = pins[port]["capacitance"]
            if capacitance is None:
                fail(f"output {port} has no capacitance")
            for rf in ("rise", "fall"):
                name = f"cell_{rf}"
                keys = {(side, derate): ("output", port, clock_pin, side, rf, derate)
                        for side in ("max", "min") for derate in ("signoff", "none")}
                missing = [key for key in keys.values() if key not in timing]
                if name not in tables or missing:
                    fail(f"no {rf} clock-to-output timing of {port} from {clock_pin}")
                used.update(keys.values())
                numbers = table_numbers(written, tables[name])
                latest = timing[keys[("max", "none")]]
                modelled = at_load(tables[name]["index"], numbers, capacitance)
                deviation = max(deviation, abs(modelled - latest))
                if abs(modelled - latest) > MATCH_PS:
                    fail(f"{rf} clock-to-output of {port} is {modelled:.2f} ps in the written model "
                         f"and {latest:.2f} ps flat, so the flat timing is not the writer's")
                shifts = {
                    "max": timing[keys[("max", "signoff")]] / derates["late"] - latest,
                    "min": timing[keys[("min", "signoff")]] / derates["early"] - latest,
                }
                for side, shift in shifts.items():
                    changes[side].append(shift)
                    set_table(views[side], tables[name], [value + shift for value in numbers])

        elif kind not in KEPT_TYPES:
            fail(f"timing type {kind} of {port} has no correction")

    unused = sorted(key for key in timing if key not in used and key[5] == "signoff")
    if unused:
        kind, port, clock_pin, side, rf, _ = unused[0]
        fail(f"{len(unused)} flat figures have no arc in the model, "
             f"the first {kind} {side} {rf} of {port} at {clock_pin}")

    for label, key in (("setup checks", "setup"), ("hold checks", "hold"),
                       ("late clock-to-output", "max"), ("early clock-to-output", "min")):
        values = changes[key]
        if not values:
            fail(f"no {label} in {arguments.written}")
        print(f"views_corrections: {arguments.corner} {label}: {len(values)} tables moved by "
              f"{min(values):+.1f} to {max(values):+.1f} ps")
    print(f"views_corrections: {arguments.corner} written clock-to-output within {deviation:.2f} ps of flat")

    # Banner and library name of each view
    rule = "=" * 76
    for side, path in (("max", arguments.max), ("min", arguments.min)):
        lines = views[side]
        library = next((number for number, line in enumerate(lines)
                        if re.match(r"library \((\w+)\) \{$", line)), None)
        if library is None:
            fail(f"no library line in {arguments.written}")
        name = re.match(r"library \((\w+)\) \{$", lines[library]).group(1)
        lines[library] = f"library ({name}_{side}) {{"
        analysis = "late (max)" if side == "max" else "early (min)"
        banner = [f"/* {rule}",
                  f" * {path.rsplit('/', 1)[-1]}: {analysis} timing view at {arguments.corner}, generated by make views",
                  f" * {rule} */"]
        with open(path, "w") as handle:
            handle.write("\n".join(banner + lines[library:]) + "\n")



if __name__ == "__main__":
    main()
