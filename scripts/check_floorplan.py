# ============================================================================
# check_floorplan.py: outline, macros, pins, fences, layers, chains and spares
# ============================================================================

# Usage: DESIGN_FILE=design.odb [ECO_DESCRIPTION=eco.json] openroad -python -exit check_floorplan.py
# Holds a floorplanned or placed database and the flow settings to the plan.
# ECO_DESCRIPTION names the spare cells and flops that an ECO connected.

import json
import os
import re
import sys

import odb

PROJECT_ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

HALO_UM = 2.0
FLUSH_UM = 0.1
FENCE_DEPTH_UM = 10.0
UTILIZATION_LIMIT = 70.0
TOP_LAYER = "M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

NORTH_PORTS = r"^(query_|result_|ring_|clk$|rst_n$|scan_)"
SOUTH_PORTS = r"^axi_"
WEST_PORTS = r"^pass_in\["
EAST_PORTS = r"^pass_out\["

failures = []


def cannot_run(message):
    print(f"cannot run: {message}")
    print("FAIL")
    sys.exit(2)


def fail(message):
    failures.append(message)
    print(f"  fail: {message}")


def load():
    path = os.environ.get("DESIGN_FILE", "")
    if not path or not os.path.exists(path):
        cannot_run(f"missing database '{path}'")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        cannot_run(f"{path} holds no design")
    return db, db.getChip().getBlock()


def flow_settings():
    path = os.path.join(PROJECT_ROOT, "flow", "config.mk")
    if not os.path.exists(path):
        cannot_run(f"missing {path}")
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def eco_description():
    path = os.environ.get("ECO_DESCRIPTION", "")
    if not path:
        return None
    try:
        with open(path) as stream:
            description = json.load(stream)
    except (OSError, ValueError) as error:
        cannot_run(f"cannot read the ECO description {path}: {error}")
    if not isinstance(description, dict) or sorted(description) != ["design", "flops", "used_spares"]:
        cannot_run(f"ECO description {path} must hold exactly design, used_spares and flops")
    used = description["used_spares"]
    if not isinstance(used, dict) or not used:
        cannot_run("ECO description lists no used spares")
    for name, purpose in used.items():
        if not name.startswith("spare_") or not isinstance(purpose, str) or not purpose:
            cannot_run(f"used spare entry {name} must name a spare cell and what it does")
    keys = ["after", "instance", "register", "scan_mux", "shift"]
    seen = set()
    for entry in description["flops"] if isinstance(description["flops"], list) else [None]:
        if not isinstance(entry, dict) or sorted(key for key in entry if key != "chain") != keys:
            cannot_run(f"ECO flop entry must hold {', '.join(keys)} and at most a chain: {entry}")
        instance = entry["instance"]
        chain = entry.get("chain", 0)
        if not isinstance(chain, int) or isinstance(chain, bool) or chain < 0:
            cannot_run(f"ECO flop {instance} has chain {chain!r}, not a chain number")
        if entry["shift"] not in ("inverting", "not inverting"):
            cannot_run(f"ECO flop {instance} has shift \"{entry['shift']}\", not inverting or not inverting")
        for key in ("instance", "scan_mux"):
            if entry[key] not in used:
                cannot_run(f"ECO flop {instance}: {key} {entry[key]} is not among the used spares")
        if instance in seen:
            cannot_run(f"ECO flop {instance} is listed twice")
        seen.add(instance)
    return description


def plain(name):
    return name.replace("\\", "")


db, block = load()
settings = flow_settings()
eco = eco_description()
um = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# ----------------------------------------------------------------------------
# Outline and settings
# ----------------------------------------------------------------------------

print("Outline")
width = die.dx() / um
height = die.dy() / um
print(f"  die {width:.2f} x {height:.2f} um")
if abs(width / height - 2.0) > 0.02:
    fail(f"outline {width:.2f} x {height:.2f} um is not a 2:1 rectangle")
if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
    fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
    if float(settings.get(key, "0")) < HALO_UM:
        fail(f"{key} is below the {HALO_UM} um halo")

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

print("Utilization")
core_area = core.dx() * core.dy()
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                if not inst.getMaster().isFiller())
utilization = 100.0 * (cell_area + macro_area) / core_area
print(f"  cells, taps and macros {utilization:.1f}% of the core, macros {100.0 * macro_area / core_area:.1f}%")
if utilization > UTILIZATION_LIMIT:
    fail(f"utilization {utilization:.1f}% is above {UTILIZATION_LIMIT}%")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

print("Macros")
expected = {
    "fakeregfile_128x64": (["R0", "MY", "R0", "MY"], "south"),
    "fakeram_256x64": (["MY", "R0"], "south"),
    "fakeram7_256x32": (["MY"], "north"),
}
for master_name, (orientations, edge) in expected.items():
    found = sorted((inst for inst in macros if inst.getMaster().getName() == master_name),
                   key=lambda inst: inst.getName())
    if len(found) != len(orientations):
        fail(f"{len(found)} instances of {master_name}, expected {len(orientations)}")
        continue
    for inst, orientation in zip(found, orientations):
        box = inst.getBBox()
        print(f"  {inst.getName()}  {inst.getOrient()}  ({box.xMin() / um:.3f}, {box.yMin() / um:.3f})")
        if inst.getOrient() != orientation:
            fail(f"{inst.getName()} is {inst.getOrient()}, expected {orientation}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{inst.getName()} is not fixed ({inst.getPlacementStatus()})")
        if not (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                and box.yMin() >= core.yMin() and box.yMax() <= core.yMax()):
            fail(f"{inst.getName()} leaves the core")
        gap = (box.yMin() - core.yMin()) if edge == "south" else (core.yMax() - box.yMax())
        if gap > FLUSH_UM * um:
            fail(f"{inst.getName()} stands {gap / um:.3f} um off the {edge} edge")

for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a = first.getBBox()
        b = second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            fail(f"{first.getName()} overlaps {second.getName()}")

# Keep-outs: no standard cell inside a halo around a macro
halo = int(HALO_UM * um)
intruders = 0
for macro in macros:
    box = macro.getBBox()
    for inst in cells:
        if inst.getPlacementStatus() == "NONE" or inst.getPlacementStatus() == "UNPLACED":
            continue
        cell = inst.getBBox()
        if (cell.xMin() < box.xMax() + halo and box.xMin() - halo < cell.xMax()
                and cell.yMin() < box.yMax() + halo and box.yMin() - halo < cell.yMax()):
            intruders += 1
            if intruders <= 5:
                fail(f"{inst.getName()} lies within {HALO_UM} um of {macro.getName()}")
print(f"  {len(macros)} macros, {intruders} cells inside their keep-outs")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

print("Pins")
side_counts = {"north": 0, "south": 0, "west": 0, "east": 0}
heights = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(bterm.getBPins())
    if not pins:
        fail(f"port {name} has no pin")
        continue
    box = pins[0].getBBox()
    if box.yMax() >= die.yMax():
        side = "north"
    elif box.yMin() <= die.yMin():
        side = "south"
    elif box.xMin() <= die.xMin():
        side = "west"
    elif box.xMax() >= die.xMax():
        side = "east"
    else:
        fail(f"port {name} is not on the die edge")
        continue
    side_counts[side] += 1
    wanted = ("north" if re.match(NORTH_PORTS, name) else "south" if re.match(SOUTH_PORTS, name)
              else "west" if re.match(WEST_PORTS, name) else "east" if re.match(EAST_PORTS, name) else None)
    if wanted != side:
        fail(f"port {name} is on the {side} edge, expected {wanted}")
    for shape in pins[0].getBoxes():
        layer = shape.getTechLayer().getName()
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER):
            fail(f"port {name} is on {layer}")
    match = re.match(r"^pass_(in|out)\[(\d+)\]$", name)
    if match:
        heights.setdefault(int(match.group(2)), {})[match.group(1)] = (box.yMin() + box.yMax()) // 2
print("  " + ", ".join(f"{side} {count}" for side, count in side_counts.items()))
for bit in range(288):
    pair = heights.get(bit, {})
    if pair.get("in") is None or pair.get("out") is None or pair["in"] != pair["out"]:
        fail(f"pass_in[{bit}] and pass_out[{bit}] are not at one height")

# ----------------------------------------------------------------------------
# Pass-through fences
# ----------------------------------------------------------------------------

print("Fences")
fences = {"pass_stage1": "west", "pass_stage2": "east"}
for name, side in fences.items():
    region = block.findRegion(name)
    if region is None:
        fail(f"region {name} is missing")
        continue
    boxes = list(region.getBoundaries())
    members = [inst for group in region.getGroups() for inst in group.getInsts()]
    registers = [inst for inst in members if inst.getMaster().getName().startswith("SDFH")]
    print(f"  {name}: {len(registers)} registers and {len(members) - len(registers)} repeaters, "
          f"{region.getRegionType()}")
    if len(registers) != 288:
        fail(f"{name} holds {len(registers)} registers, expected 288")
    for box in boxes:
        if side == "west" and box.xMax() - die.xMin() > FENCE_DEPTH_UM * um:
            fail(f"{name} reaches {(box.xMax() - die.xMin()) / um:.2f} um from the west edge")
        if side == "east" and die.xMax() - box.xMin() > FENCE_DEPTH_UM * um:
            fail(f"{name} reaches {(die.xMax() - box.xMin()) / um:.2f} um from the east edge")
    for inst in members:
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        cell = inst.getBBox()
        if side == "west" and cell.xMax() - die.xMin() > FENCE_DEPTH_UM * um:
            fail(f"{inst.getName()} lies beyond {FENCE_DEPTH_UM} um of the west edge")
        if side == "east" and die.xMax() - cell.xMin() > FENCE_DEPTH_UM * um:
            fail(f"{inst.getName()} lies beyond {FENCE_DEPTH_UM} um of the east edge")

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

print("Layers")
highest = "M1"
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer().getName() if not shape.isVia() else None
            if layer and LAYER_ORDER.index(layer) > LAYER_ORDER.index(highest):
                highest = layer
    wire = net.getWire()
    if wire is not None:
        for shape in wire.getGeometry(False) if hasattr(wire, "getGeometry") else []:
            pass
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in LAYER_ORDER:
                if LAYER_ORDER.index(layer.getName()) > LAYER_ORDER.index(highest):
                    highest = layer.getName()
print(f"  highest layer used {highest}")
if LAYER_ORDER.index(highest) > LAYER_ORDER.index(TOP_LAYER):
    fail(f"wires on {highest}, above {TOP_LAYER}")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

print("Scan chains")
REPEATER = re.compile(r"^(BUF|INV|HB[0-9]|CKINV|CKBUF)")
flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
stitched = [flop for flop in flops if flop.findITerm("SI").getNet() is not None]


def clock_root(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source is not None else None
    return None


def next_loads(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        passes = (inst.getName(), iterm.getMTerm().getName()) in eco_scan_pins
        if REPEATER.match(inst.getMaster().getName()) or passes:
            output = next(t for t in inst.getITerms() if t.isOutputSignal())
            if output.getNet() is not None:
                found.extend(next_loads(output.getNet()))
        else:
            found.append(iterm)
    return found


def source_of(net):
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, inversions
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inversions
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None, inversions
        inst = driver.getInst()
        if not REPEATER.match(inst.getMaster().getName()):
            return inst.getName(), inversions
        inversions += inst.getMaster().getName().startswith(("INV", "CKINV"))
        net = inst.findITerm("A").getNet()
    return None, inversions


# An ECO flop's scan mux is a two-pair cell with scan_en on one pair and
# scan_en inverted on the other. The chain passes the mux to the flop's D
# from the partner of scan_en in an AOI22 or AO22, and from the partner of
# scan_en inverted in an OAI22 or OA22.
eco_flops = {}
eco_scan_pins = set()
for entry in eco["flops"] if eco else []:
    flop = block.findInst(entry["instance"])
    mux = block.findInst(entry["scan_mux"])
    if flop is None or mux is None:
        fail(f"ECO flop {entry['instance']} or its scan mux {entry['scan_mux']} is not in the database")
        continue
    eco_flops[entry["instance"]] = entry
    mux_type = re.match(r"^(AOI22|AO22|OAI22|OA22)x", mux.getMaster().getName())
    if mux_type is None:
        fail(f"scan mux {mux.getName()} is a {mux.getMaster().getName()}, not an AOI22, AO22, OAI22 or OA22")
        continue
    scan_parity = 1 if mux_type.group(1).startswith("O") else 0
    scan_pins = []
    data_pins = []
    for select, other in (("A1", "A2"), ("A2", "A1"), ("B1", "B2"), ("B2", "B1")):
        source, inversions = source_of(mux.findITerm(select).getNet())
        if source == "scan_en":
            (scan_pins if inversions % 2 == scan_parity else data_pins).append(other)
    if len(scan_pins) != 1 or len(data_pins) != 1 or scan_pins[0][0] == data_pins[0][0]:
        fail(f"scan mux {mux.getName()} of {flop.getName()} is not a 2:1 mux on scan_en")
        continue
    eco_scan_pins.add((mux.getName(), scan_pins[0]))


def reaches_port(net, port):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and REPEATER.match(inst.getMaster().getName()):
            output = next(t for t in inst.getITerms() if t.isOutputSignal())
            if output.getNet() is not None and reaches_port(output.getNet(), port):
                return True
    return False


on_chain_names = set()
if not stitched:
    print(f"  {len(flops)} scan flops, no chain stitched yet")
elif len(stitched) != len(flops):
    fail(f"{len(flops) - len(stitched)} of {len(flops)} scan flops have no scan input")
else:
    on_chain = set()
    for chain in range(17):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port is not None else None
        if net is None:
            fail(f"scan_in[{chain}] drives nothing")
            continue
        length = 0
        domains = set()
        previous = ""
        while True:
            scan_inputs = [iterm for iterm in next_loads(net)
                           if (iterm.getMTerm().getName() == "SI"
                               or (iterm.getMTerm().getName() == "D" and iterm.getInst().getName() in eco_flops))
                           and iterm.getInst().getName() not in on_chain]
            if len(scan_inputs) != 1:
                break
            flop = scan_inputs[0].getInst()
            if flop.getName() in eco_flops:
                entry = eco_flops[flop.getName()]
                print(f"  ECO flop {flop.getName()} on chain {chain} after {previous}")
                if previous != plain(entry["after"]) or entry.get("chain", chain) != chain:
                    described = f" on chain {entry['chain']}" if "chain" in entry else ""
                    fail(f"ECO flop {flop.getName()} follows {previous} on chain {chain}, "
                         f"described after {plain(entry['after'])}{described}")
            on_chain.add(flop.getName())
            domains.add(clock_root(flop))
            length += 1
            previous = plain(flop.getName())
            net = flop.findITerm("QN").getNet()
        if not reaches_port(net, f"scan_out[{chain}]"):
            fail(f"chain {chain} ends after {length} flops without reaching scan_out[{chain}]")
        wanted = {"ring_clk"} if chain == 16 else {"clk"}
        if domains != wanted:
            fail(f"chain {chain} crosses clock roots {sorted(str(d) for d in domains)}")
        print(f"  chain {chain:2d}: {length} flops")
    scan_on_chain = len(on_chain - set(eco_flops))
    if scan_on_chain != len(flops):
        fail(f"{len(flops) - scan_on_chain} scan flops lie on no chain")
    for name in eco_flops:
        if name not in on_chain:
            fail(f"ECO flop {name} lies on no chain")
    on_chain_names = on_chain

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each cluster holds this mix, all LVT. AO22 with a spare inverter stands in
# for a 2:1 mux, which the kit lacks.
SPARE_MIX = {
    "inv": ("INVx2_ASAP7_75t_L", 2),
    "buf": ("BUFx2_ASAP7_75t_L", 1),
    "nand2": ("NAND2x2_ASAP7_75t_L", 1),
    "nor2": ("NOR2x2_ASAP7_75t_L", 1),
    "aoi21": ("AOI21x1_ASAP7_75t_L", 1),
    "oai21": ("OAI21x1_ASAP7_75t_L", 1),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 1),
    "oai22": ("OAI22x1_ASAP7_75t_L", 1),
    "ao22": ("AO22x2_ASAP7_75t_L", 1),
    "dff": ("DFFHQNx2_ASAP7_75t_L", 1),
    "tielo": ("TIELOx1_ASAP7_75t_L", 2),
}
SPARE_REACH_UM = 15.0
SPARE_AREA_PERCENT = (1.0, 2.0)
SAMPLE_STEP_UM = 1.0
SPARE_NAME = re.compile(r"^spare_([^_]+)_([a-z0-9]+)_(\d+)$")

print("Spare cells")
spares = [inst for inst in cells if inst.getName().startswith("spare_")]
used_spares = eco["used_spares"] if eco else {}
spare_names = {inst.getName() for inst in spares}
for name in used_spares:
    if name not in spare_names:
        fail(f"used spare {name} is not in the database")
clusters = {}
for inst in spares:
    match = SPARE_NAME.match(inst.getName())
    if match is None or match.group(2) not in SPARE_MIX:
        fail(f"spare {inst.getName()} has no known cluster and type")
        continue
    cluster, kind = match.group(1), match.group(2)
    if inst.getMaster().getName() != SPARE_MIX[kind][0]:
        fail(f"spare {inst.getName()} is a {inst.getMaster().getName()}, expected {SPARE_MIX[kind][0]}")
    clusters.setdefault(cluster, {}).setdefault(kind, []).append(inst)

if not spares and not stitched:
    print("  no spare cells before the chains are stitched")
elif not spares:
    fail("the chains are stitched but the design holds no spare cells")
else:
    for cluster, members in sorted(clusters.items()):
        for kind, (master_name, count) in SPARE_MIX.items():
            found = len(members.get(kind, []))
            if found != count:
                fail(f"cluster {cluster} holds {found} {kind} spares, planned {count}")
    totals = {kind: sum(len(members.get(kind, [])) for members in clusters.values()) for kind in SPARE_MIX}
    print(f"  {len(clusters)} clusters, {len(spares)} cells: "
          + ", ".join(f"{kind} {count}" for kind, count in totals.items()))

    # Area against the other standard cells, taps and fillers left out. Used
    # spares count in neither.
    def area(inst):
        return inst.getMaster().getWidth() * inst.getMaster().getHeight() / (um * um)
    spare_area = sum(area(inst) for inst in spares if inst.getName() not in used_spares)
    logic_area = sum(area(inst) for inst in cells if not inst.getName().startswith("spare_")
                     and not inst.getMaster().isFiller() and not inst.getMaster().getName().startswith("TAPCELL"))
    share = 100.0 * spare_area / logic_area
    if eco:
        used_area = sum(area(inst) for inst in spares if inst.getName() in used_spares)
        print(f"  unused {spare_area:.1f} um2, {share:.2f}% of {logic_area:.0f} um2 of standard cells, "
              f"used {len(used_spares)} cells of {used_area:.1f} um2")
    else:
        print(f"  {spare_area:.1f} um2, {share:.2f}% of {logic_area:.0f} um2 of standard cells")
    if not SPARE_AREA_PERCENT[0] <= share <= SPARE_AREA_PERCENT[1]:
        fail(f"spare area is {share:.2f}% of the standard cells, planned "
             f"{SPARE_AREA_PERCENT[0]} to {SPARE_AREA_PERCENT[1]}%")

    # Ties, open outputs, dont_touch and chains. A used spare must be in use,
    # and is reported with its purpose and its output loads.
    def output_loads(inst):
        loads = []
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                net = iterm.getNet()
                count = sum(1 for term in net.getITerms() if term.getInst().getName() != inst.getName())
                targets = [f"{count} cell {'input' if count == 1 else 'inputs'}"]
                targets += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
                loads.append(f"{iterm.getMTerm().getName()} drives {net.getName()} ({', '.join(targets)})")
        return loads

    def tied_and_open(inst):
        is_tie = inst.getMaster().getName().startswith("TIELO")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.isInputSignal():
                driver = None if net is None else next(
                    (term for term in net.getITerms() if term.isOutputSignal()), None)
                if driver is None or not driver.getInst().getMaster().getName().startswith("TIELO") \
                        or not driver.getInst().getName().startswith("spare_"):
                    return False
            elif iterm.isOutputSignal() and net is not None:
                loads = [term for term in net.getITerms() if term.getInst().getName() != inst.getName()]
                if list(net.getBTerms()) or any(not is_tie or not term.getInst().getName().startswith("spare_")
                                                for term in loads):
                    return False
        return True

    open_faults = 0
    for inst in spares:
        name = inst.getName()
        if name in used_spares:
            print(f"  used {name} ({inst.getMaster().getName()}): {used_spares[name]}; "
                  + ", ".join(output_loads(inst) or ["no output net"]))
            if tied_and_open(inst):
                fail(f"used spare {name} is still tied and open")
            continue
        if not inst.isDoNotTouch():
            fail(f"spare {name} is not dont_touch")
        if inst.getMaster().getName().startswith("SDF") or name in on_chain_names:
            fail(f"spare {name} lies on a scan chain")
        is_tie = inst.getMaster().getName().startswith("TIELO")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pin = f"{name}/{iterm.getMTerm().getName()}"
            if iterm.isInputSignal():
                driver = None if net is None else next(
                    (term for term in net.getITerms() if term.isOutputSignal()), None)
                if driver is None or not driver.getInst().getMaster().getName().startswith("TIELO") \
                        or not driver.getInst().getName().startswith("spare_"):
                    fail(f"spare input {pin} is not tied to a spare tie cell")
            elif iterm.isOutputSignal() and net is not None:
                loads = [term for term in net.getITerms() if term.getInst().getName() != name]
                foreign = [term for term in loads if not term.getInst().getName().startswith("spare_")]
                if not is_tie and (loads or list(net.getBTerms())):
                    open_faults += 1
                    fail(f"spare output {pin} drives {net.getName()}")
                elif is_tie and (foreign or list(net.getBTerms())):
                    fail(f"spare tie {pin} also drives logic outside the spares")
    print(f"  inputs tied, outputs open: {open_faults} outputs in use")

    # Every free point of the core within reach of each type
    keepouts = []
    for macro in macros:
        box = macro.getBBox()
        keepouts.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    for region in block.getRegions():
        if region.getRegionType() == "EXCLUSIVE":
            for box in region.getBoundaries():
                keepouts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    centres = {}
    for members in clusters.values():
        for kind, insts in members.items():
            for inst in insts:
                if inst.getName() in used_spares:
                    continue
                box = inst.getBBox()
                centres.setdefault(kind, []).append(((box.xMin() + box.xMax()) / (2 * um),
                                                     (box.yMin() + box.yMax()) / (2 * um)))
    step = int(SAMPLE_STEP_UM * um)
    samples = []
    for x in range(core.xMin() + step // 2, core.xMax(), step):
        for y in range(core.yMin() + step // 2, core.yMax(), step):
            if not any(a <= x <= c and b <= y <= d for a, b, c, d in keepouts):
                samples.append((x / um, y / um))
    print(f"  {len(samples)} samples of the free core, {SAMPLE_STEP_UM} um apart")

    # The reach limit holds for the grid as placed. After an ECO the reach of
    # the unused spares is reported with the clusters used, not failed.
    used_clusters = sorted({SPARE_NAME.match(name).group(1) for name in used_spares if SPARE_NAME.match(name)})
    if eco:
        print(f"  reach of the {len(spares) - len(used_spares)} unused spares, clusters used: "
              f"{', '.join(used_clusters)}")
    beyond = []
    for kind in SPARE_MIX:
        if kind == "tielo":
            continue
        points = centres.get(kind, [])
        if not points:
            fail(f"no {kind} spare")
            continue
        worst = 0.0
        misses = []
        for x, y in samples:
            distance = min(abs(px - x) + abs(py - y) for px, py in points)
            worst = max(worst, distance)
            if distance > SPARE_REACH_UM:
                misses.append((distance, x, y))
        print(f"  {kind:6s} farthest point {worst:5.1f} um")
        if misses:
            distance, x, y = max(misses)
            message = (f"{len(misses)} free points lie beyond {SPARE_REACH_UM} um of a {kind} spare, "
                       f"the farthest {distance:.1f} um at ({x:.1f}, {y:.1f})")
            if eco:
                beyond.append((distance, x, y, kind))
                print(f"  reported: {message}")
            else:
                fail(message)
    if beyond:
        distance, x, y, kind = max(beyond)
        kinds = ", ".join(kind for distance, x, y, kind in beyond)
        print(f"  reach after the ECO: {distance:.1f} um at ({x:.1f}, {y:.1f}) for {kind}, beyond "
              f"{SPARE_REACH_UM} um for {kinds}, with clusters {', '.join(used_clusters)} used")
    elif eco:
        print(f"  reach after the ECO: within {SPARE_REACH_UM} um for every type, with clusters "
              f"{', '.join(used_clusters)} used")

if failures:
    print(f"{len(failures)} failures")
    print("FAIL")
    sys.exit(1)
print("PASS")
