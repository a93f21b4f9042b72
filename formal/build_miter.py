# ============================================================================
# build_miter.py: miter of two flattened netlists with shared power-up state
# ============================================================================

# Usage: build_miter.py --gold A.json --gate B.json --top NAME --output M.json
#            [--tick CLOCK=TICK ...] [--environment MODULE] [--connect PORT ...]
#            [--differs FILE]
#
# Both netlists come from yosys after proc, flatten and memory, with the clock
# gate cells and the SRAM macros left as black boxes. Exit code 2 means the
# miter could not be built.
#
# FILE lists registers that may differ between the copies, each only while
# some registers of the original hold given values (a table, or a list of
# tables of which one must hold). The miter checks that claim in every step
# along with the outputs. Outside the condition, the mutant's readers of such
# a register see the original's value. While the claim holds, that is the
# mutant's own value, so the substitution adds no behaviour, but it lets
# signal correspondence merge everything downstream.

import argparse
import json
import sys

CLOCK_GATE = "ICGx1_ASAP7_75t_R"

# Macro pins that must agree between the copies, and the enable that makes
# each group matter. An empty enable means always.
MACRO_CHECKS = {
    "fakeram7_256x32": {
        "clock": ["clk"],
        "output": "rd_out",
        "groups": [
            ("", ["ce_in"]),
            ("ce_in", ["we_in", "addr_in"]),
            ("ce_in&we_in", ["wd_in"]),
        ],
    },
    "fakeram_256x64": {
        "clock": ["clk"],
        "output": "rd_out",
        "groups": [
            ("", ["ce_in"]),
            ("ce_in", ["we_in", "addr_in"]),
            ("ce_in&we_in", ["wd_in"]),
        ],
    },
    "fakeregfile_128x64": {
        "clock": ["wclk", "rclk"],
        "output": "rdata_out",
        "groups": [
            ("", ["wen_in", "ren_in"]),
            ("wen_in", ["waddr_in", "wdata_in", "wmask_in"]),
            ("ren_in", ["raddr_in"]),
        ],
    },
}

FLOPS = ("$dff", "$dffe")
COPIES = ("gold", "gate")


def cannot_run(message):
    print(f"cannot run: {message}")
    sys.exit(2)


def parameter(cell, name):
    value = cell["parameters"][name]
    return int(value, 2) if isinstance(value, str) else int(value)


def binary(value):
    return format(value, "032b")


# ----------------------------------------------------------------------------
# Netlist under construction
# ----------------------------------------------------------------------------

class Miter:
    def __init__(self):
        self.next_bit = 2
        self.cells = {}
        self.netnames = {}
        self.ports = {}
        self.count = 0

    def bits(self, width):
        result = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return result

    def add(self, kind, parameters, connections, directions, name=None):
        self.count += 1
        name = name or f"$miter${self.count}"
        self.cells[name] = {
            "hide_name": 1 if name.startswith("$") else 0,
            "type": kind,
            "parameters": {key: binary(value) for key, value in parameters.items()},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }
        return name

    def unary(self, kind, a, width=1):
        y = self.bits(width)
        self.add(kind, {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": width},
                 {"A": a, "Y": y}, {"A": "input", "Y": "output"})
        return y

    def binary_cell(self, kind, a, b, width=1):
        y = self.bits(width)
        self.add(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": width},
                 {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def mux(self, a, b, select):
        y = self.bits(len(a))
        self.add("$mux", {"WIDTH": len(a)}, {"A": a, "B": b, "S": select, "Y": y},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    def any_value(self, width):
        y = self.bits(width)
        self.add("$anyseq", {"WIDTH": width}, {"Y": y}, {"Y": "output"})
        return y

    def any_of(self, signals):
        signals = [bit for signal in signals for bit in signal]
        if not signals:
            return ["0"]
        return self.unary("$reduce_or", signals)

    def input(self, name, width):
        bits = self.bits(width)
        self.ports[name] = {"direction": "input", "bits": bits}
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        return bits


# ----------------------------------------------------------------------------
# Reading one copy
# ----------------------------------------------------------------------------

def load(path, top):
    try:
        with open(path) as stream:
            modules = json.load(stream)["modules"]
    except (OSError, ValueError, KeyError) as error:
        cannot_run(f"cannot read {path}: {error}")
    if top not in modules:
        cannot_run(f"{path} has no module {top}")
    module = modules[top]
    for name, cell in module["cells"].items():
        if cell["type"] in modules and not modules[cell["type"]].get("attributes", {}).get("blackbox"):
            cannot_run(f"{path}: {top} is not flat, {name} is a {cell['type']}")
    return module


def public_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                candidate = (len(name), name, index)
                if bit not in names or candidate < names[bit]:
                    names[bit] = candidate
    return names


def flop_key(flop, names):
    key = []
    for bit in flop["connections"]["Q"]:
        if bit not in names:
            return None
        key.append((names[bit][1], names[bit][2]))
    return tuple(key)


# ----------------------------------------------------------------------------
# Merging
# ----------------------------------------------------------------------------

def build(arguments):
    miter = Miter()
    modules = {copy: load(path, arguments.top) for copy, path in zip(COPIES, (arguments.gold, arguments.gate))}

    # Shared inputs
    gold_ports = {name: port for name, port in modules["gold"]["ports"].items()}
    gate_ports = {name: port for name, port in modules["gate"]["ports"].items()}
    if {name: (port["direction"], len(port["bits"])) for name, port in gold_ports.items()} != \
       {name: (port["direction"], len(port["bits"])) for name, port in gate_ports.items()}:
        cannot_run("the two copies have different ports")

    shared = {}
    for name, port in gold_ports.items():
        if port["direction"] == "input":
            shared[name] = miter.input(name, len(port["bits"]))
        elif port["direction"] != "output":
            cannot_run(f"port {name} is {port['direction']}")

    clock = miter.input("clock", 1)
    ticks = {}
    for pair in arguments.tick:
        port, tick = pair.split("=")
        if port not in shared or len(shared[port]) != 1:
            cannot_run(f"--tick names {port}, which is not a one-bit input of {arguments.top}")
        ticks[shared[port][0]] = miter.input(tick, 1)[0]
    powerup = miter.bits(1)
    miter.netnames["powerup"] = {"hide_name": 0, "bits": powerup, "attributes": {}}

    # Bit maps of both copies, inputs first
    maps = {}
    for copy in COPIES:
        bit_map = {}
        for name, port in modules[copy]["ports"].items():
            if port["direction"] == "input":
                for bit, new in zip(port["bits"], shared[name]):
                    bit_map[bit] = new
        maps[copy] = bit_map

    def lookup(copy, bits):
        bit_map = maps[copy]
        result = []
        for bit in bits:
            if isinstance(bit, str):
                result.append(bit)
            else:
                if bit not in bit_map:
                    bit_map[bit] = miter.bits(1)[0]
                result.append(bit_map[bit])
        return result

    # Macro outputs are shared, so they are bound before anything reads them
    macros = {}
    for copy in COPIES:
        for name, cell in modules[copy]["cells"].items():
            if cell["type"] in MACRO_CHECKS:
                macros.setdefault(name, {})[copy] = cell
    for name, pair in sorted(macros.items()):
        if set(pair) != set(COPIES) or pair["gold"]["type"] != pair["gate"]["type"]:
            cannot_run(f"macro {name} is not in both copies")
        output = MACRO_CHECKS[pair["gold"]["type"]]["output"]
        width = len(pair["gold"]["connections"][output])
        value = miter.any_value(width)
        miter.netnames[f"macro.{name}.{output}"] = {"hide_name": 0, "bits": value, "attributes": {}}
        for copy in COPIES:
            for bit, new in zip(pair[copy]["connections"][output], value):
                if bit in maps[copy]:
                    cannot_run(f"{copy}: output of macro {name} is also driven elsewhere")
                maps[copy][bit] = new

    # Registers that may differ, and what the mutant's readers see
    substitute = {}
    claims = []
    flop_outputs = {copy: set() for copy in COPIES}
    for register, condition in load_differs(arguments.differs):
        signals = {}
        for copy in COPIES:
            net = modules[copy]["netnames"].get(register)
            if net is None:
                cannot_run(f"--differs names {register}, which is not a net of the {copy} copy")
            signals[copy] = lookup(copy, net["bits"])
        if len(signals["gold"]) != len(signals["gate"]):
            cannot_run(f"{register} has different widths in the two copies")
        alternatives = []
        for values in condition:
            holds = ["1"]
            for name, value in sorted(values.items()):
                net = modules["gold"]["netnames"].get(name)
                if net is None:
                    cannot_run(f"--differs names {name}, which is not a net of the design")
                bits = lookup("gold", net["bits"])
                if value >> len(bits):
                    cannot_run(f"{name} is {len(bits)} bits wide, too narrow for {value}")
                constant = ["1" if value >> index & 1 else "0" for index in range(len(bits))]
                holds = miter.binary_cell("$and", holds, miter.binary_cell("$eq", bits, constant))
            alternatives.append(holds)
        holds = miter.any_of(alternatives)
        seen = miter.mux(signals["gold"], signals["gate"], holds)
        for bit, new in zip(signals["gate"], seen):
            substitute[bit] = new
        differs = miter.binary_cell("$ne", signals["gold"], signals["gate"])
        claims.append((register, signals["gate"], miter.binary_cell("$and", differs, miter.unary("$not", holds))))

    def read(copy, bits):
        bits = lookup(copy, bits)
        if copy == "gate":
            bits = [substitute.get(bit, bit) for bit in bits]
        return bits

    # Clock roots
    def clock_root(copy, bit, gates, seen=()):
        if bit in seen:
            cannot_run(f"{copy}: clock gate loop")
        new = lookup(copy, [bit])[0]
        if new in ticks:
            return ticks[new], []
        if bit in gates:
            gate = gates[bit]
            tick, enables = clock_root(copy, gate["CLK"], gates, seen + (bit,))
            return tick, enables + [gate["enable"]]
        cannot_run(f"{copy}: a clock pin reaches neither a --tick port nor a clock gate")

    flop_bits = {copy: 0 for copy in COPIES}
    matched_bits = 0
    unmatched = []
    initial_values = {}
    differences = []
    macro_ticks = {}

    for copy in COPIES:
        module = modules[copy]
        names = public_names(module)

        # Clock gates become enables
        gates = {}
        for name, cell in module["cells"].items():
            if cell["type"] == CLOCK_GATE:
                connections = cell["connections"]
                enable = miter.binary_cell("$or", read(copy, connections["ENA"]), read(copy, connections["SE"]))
                gates[connections["GCLK"][0]] = {"CLK": connections["CLK"][0], "enable": enable}

        enables = {}

        def flop_enable(clock_bit, polarity=1):
            if polarity != 1:
                cannot_run(f"{copy}: a falling-edge flop")
            if clock_bit not in enables:
                tick, terms = clock_root(copy, clock_bit, gates)
                signal = [tick]
                for term in terms:
                    signal = miter.binary_cell("$and", signal, term)
                enables[clock_bit] = signal
            return enables[clock_bit]

        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]

            if kind == CLOCK_GATE:
                continue

            if kind in MACRO_CHECKS:
                roots = {flop_enable(connections[pin][0])[0] for pin in MACRO_CHECKS[kind]["clock"]}
                if len(roots) != 1 or roots.pop() not in ticks.values():
                    cannot_run(f"{copy}: macro {name} has a gated clock or clocks of two roots")
                macro_ticks[(copy, name)] = flop_enable(connections[MACRO_CHECKS[kind]["clock"][0]][0])
                continue

            if kind.startswith("$") and kind in ("$dlatch", "$adff", "$sdff", "$aldff", "$dffsr", "$sr", "$ff",
                                                 "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre",
                                                 "$mem", "$mem_v2", "$memrd", "$memwr", "$memrd_v2", "$memwr_v2"):
                cannot_run(f"{copy}: {name} is a {kind}, which the miter does not take")

            if kind in FLOPS:
                width = parameter(cell, "WIDTH")
                q = lookup(copy, connections["Q"])
                d = read(copy, connections["D"])
                flop_outputs[copy].update(q)
                enable = flop_enable(connections["CLK"][0], parameter(cell, "CLK_POLARITY"))
                if kind == "$dffe":
                    own = read(copy, connections["EN"])
                    if parameter(cell, "EN_POLARITY") != 1:
                        own = miter.unary("$not", own)
                    enable = miter.binary_cell("$and", enable, own)

                # Power-up value, shared with the same register of the other copy
                key = flop_key(cell, names)
                if copy == "gold" and key is not None:
                    initial = miter.any_value(width)
                    initial_values[key] = initial
                elif copy == "gate" and key in initial_values and len(initial_values[key]) == width:
                    initial = initial_values.pop(key)
                    matched_bits += width
                else:
                    initial = miter.any_value(width)
                    unmatched.append(f"{copy}: {key[0][0] if key else name}")

                held = miter.mux(q, d, enable)
                loaded = miter.mux(held, initial, powerup)
                miter.add("$dff", {"CLK_POLARITY": 1, "WIDTH": width},
                          {"CLK": clock, "D": loaded, "Q": q},
                          {"CLK": "input", "D": "input", "Q": "output"}, name=f"{copy}.{name}")
                flop_bits[copy] += width
                continue

            if not kind.startswith("$") or kind.startswith("$any") or kind in ("$assert", "$assume", "$check"):
                cannot_run(f"{copy}: {name} is a {kind}, which the miter does not take")

            new_cell = dict(cell)
            directions = cell.get("port_directions", {})
            if set(directions) != set(connections):
                cannot_run(f"{copy}: {name} has no port directions")
            new_cell["connections"] = {pin: read(copy, bits) if directions[pin] == "input" else lookup(copy, bits)
                                       for pin, bits in connections.items()}
            miter.cells[f"{copy}.{name}"] = new_cell

        for name, net in module["netnames"].items():
            if name in module["ports"] and module["ports"][name]["direction"] == "input":
                continue
            miter.netnames[f"{copy}.{name}"] = {"hide_name": net["hide_name"], "bits": lookup(copy, net["bits"]),
                                                "attributes": {}}

    unmatched.extend(f"gold: {key[0][0]}" for key in initial_values)

    # Macro pins of both copies agree where they matter
    for name, pair in sorted(macros.items()):
        check = MACRO_CHECKS[pair["gold"]["type"]]
        pins = {copy: {pin: read(copy, bits) for pin, bits in pair[copy]["connections"].items()} for copy in COPIES}
        tick = macro_ticks[("gold", name)]
        if tick != macro_ticks[("gate", name)]:
            cannot_run(f"macro {name} has different clocks in the two copies")
        for condition, group in check["groups"]:
            mismatch = miter.any_of(miter.binary_cell("$ne", pins["gold"][pin], pins["gate"][pin]) for pin in group)
            if condition:
                for pin in condition.split("&"):
                    mismatch = miter.binary_cell("$and", mismatch, pins["gold"][pin])
            differences.append(miter.binary_cell("$and", mismatch, tick))

    # Outputs
    compared = []
    for name, port in sorted(gold_ports.items()):
        if port["direction"] != "output":
            continue
        gold = lookup("gold", port["bits"])
        gate = read("gate", gate_ports[name]["bits"])
        differences.append(miter.binary_cell("$ne", gold, gate))
        compared.append(name)
        miter.netnames[f"gold.{name}"] = {"hide_name": 0, "bits": gold, "attributes": {}}
        miter.netnames[f"gate.{name}"] = {"hide_name": 0, "bits": gate, "attributes": {}}

    for register, bits, claim in claims:
        if not set(bits) <= flop_outputs["gate"]:
            cannot_run(f"--differs names {register}, which is not a register")
        differences.append(claim)

    differ = miter.any_of(differences)
    miter.netnames["differ"] = {"hide_name": 0, "bits": differ, "attributes": {}}
    miter.ports["differ"] = {"direction": "output", "bits": differ}

    # Reset rules and the check
    environment_pins = {"clock": clock, "differ": differ, "powerup": powerup}
    for tick_name in (pair.split("=")[1] for pair in arguments.tick):
        environment_pins[tick_name] = miter.ports[tick_name]["bits"]
    for port in arguments.connect:
        if port not in shared:
            cannot_run(f"--connect names {port}, which is not an input of {arguments.top}")
        environment_pins[port] = shared[port]
    miter.add(arguments.environment, {}, environment_pins,
              {pin: "output" if pin == "powerup" else "input" for pin in environment_pins},
              name="environment")

    result = {"creator": "build_miter.py", "modules": {"miter": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": miter.ports, "cells": miter.cells, "netnames": miter.netnames}}}
    try:
        with open(arguments.output, "w") as stream:
            json.dump(result, stream)
    except OSError as error:
        cannot_run(f"cannot write {arguments.output}: {error}")

    print(f"miter: {flop_bits['gold']} and {flop_bits['gate']} flop bits, {matched_bits} with a shared power-up value")
    print(f"miter: {len(macros)} macros as shared black boxes, {len(compared)} outputs compared")
    for register, _, _ in claims:
        print(f"miter: {register} may differ, under the condition checked")
    for line in unmatched:
        print(f"miter: own power-up value, {line}")


def load_differs(path):
    if not path:
        return []
    try:
        with open(path) as stream:
            entries = json.load(stream)
    except (OSError, ValueError) as error:
        cannot_run(f"cannot read {path}: {error}")
    result = []
    for entry in entries:
        condition = entry.get("while")
        if isinstance(condition, dict):
            condition = [condition]
        if not isinstance(entry.get("register"), str) or not isinstance(condition, list) or not condition or \
           not all(isinstance(values, dict) and values for values in condition):
            cannot_run(f"{path}: every entry needs a register and a while table or a list of them")
        if not all(isinstance(value, int) and value >= 0 for values in condition for value in values.values()):
            cannot_run(f"{path}: the values of {entry['register']} are not plain numbers")
        result.append((entry["register"], condition))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--tick", action="append", default=[])
    parser.add_argument("--environment", default="reset_environment")
    parser.add_argument("--connect", action="append", default=[])
    parser.add_argument("--differs")
    build(parser.parse_args())


if __name__ == "__main__":
    main()
