# ============================================================================
# check_ndr_spacing.py: changed nets against the clock tree's spacing rule
# ============================================================================

# Usage: openroad -python -exit check_ndr_spacing.py ROUTED CHANGED [--start START]
#        openroad -python -exit check_ndr_spacing.py ROUTED --survey
#
# CHANGED lists the names of the nets that the ECO routed, one a line. The
# clock nets are those with a non-default rule in START (ROUTED without it).
# --survey measures every wire of those nets in ROUTED against every other
# shape instead. Exit code 0 is a pass, 1 an approach under a rule or a
# changed clock wire, 2 a run that could not complete.

import argparse
import math
import os
import sys
import traceback

import odb

SEARCH_UM = 1.0
SURVEY_BIN_UM = 1.0
RECT_OPCODE = 14
OPCODE_MASK = 0x1F
ODB_TAG = b"EHTABDAN"

Decoder = odb.dbWireDecoder
OPCODE_NAMES = {Decoder.PATH: "PATH", Decoder.JUNCTION: "JUNCTION", Decoder.SHORT: "SHORT",
                Decoder.VWIRE: "VWIRE", Decoder.POINT: "POINT", Decoder.POINT_EXT: "POINT_EXT",
                Decoder.VIA: "VIA", Decoder.TECH_VIA: "TECH_VIA", Decoder.RECT: "RECT",
                Decoder.ITERM: "ITERM", Decoder.BTERM: "BTERM", Decoder.RULE: "RULE"}


VERDICT = "NDR_SPACING"


class CannotRun(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing database {path}")

    # The reader aborts the process on a file that is not a database, so the
    # file's tag is tested first.
    with open(path, "rb") as stream:
        if stream.read(8) != ODB_TAG:
            raise CannotRun(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    return db.getChip().getBlock()


# ----------------------------------------------------------------------------
# Wires as items and shapes
# ----------------------------------------------------------------------------

def via_shapes(via, x, y, ruled):
    shapes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            shapes.append((layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y, ruled))
    return shapes


def decode(net):
    """Items of the wire in encoding order, and its metal shapes as
    (layer, x1, y1, x2, y2, drawn under a rule), patches included."""
    wire = net.getWire()
    if wire is None:
        return [], []

    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        ruled = path.rule is not None
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                shapes.extend(via_shapes(via, *shape.getViaXY(), ruled))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax(), ruled))

    # The path iterator skips the router's patch rectangles, and the decoder
    # cannot return their corners through Python. They are read from the raw
    # encoding instead, an opcode followed by three operands.
    rects = [index for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]

    items = []
    decoder = Decoder()
    decoder.begin(wire)
    layer = None
    point = None
    ruled = False
    opcode = decoder.next()
    while opcode != Decoder.END_DECODE:
        name = OPCODE_NAMES.get(opcode)
        if name is None:
            raise CannotRun(f"net {net.getName()}: unknown wire opcode {opcode}")
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer().getName()
            ruled = False
            junction = decoder.getJunctionValue() if opcode != Decoder.PATH else ""
            items.append((name, layer, decoder.getWireType(), junction))
        elif opcode == Decoder.POINT:
            point = tuple(decoder.getPoint())
            items.append((name, *point))
        elif opcode == Decoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext())
            items.append((name, *point))
        elif opcode == Decoder.VIA:
            items.append((name, decoder.getVia().getName()))
        elif opcode == Decoder.TECH_VIA:
            items.append((name, decoder.getTechVia().getName()))
        elif opcode == Decoder.RULE:
            ruled = True
            items.append((name, decoder.getRule().getNonDefaultRule().getName()))
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            items.append((name, iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            items.append((name, decoder.getBTerm().getName()))
        elif opcode == Decoder.RECT:
            if not rects or point is None:
                raise CannotRun(f"net {net.getName()}: patch rectangle without a point")
            index = rects.pop(0)
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            items.append((name, x1, y1, x2, y2))
            shapes.append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2, ruled))
        opcode = decoder.next()
    return items, sorted(shapes)


def rule_marks(items):
    return sum(1 for item in items if item[0] == "RULE")


def without_marks(items):
    return [item for item in items if item[0] != "RULE"]


# ----------------------------------------------------------------------------
# Closest approach
# ----------------------------------------------------------------------------

def distance(one, other):
    dx = max(0, one[1] - other[3], other[1] - one[3])
    dy = max(0, one[2] - other[4], other[2] - one[4])
    return math.hypot(dx, dy)


def closest_approaches(changed_shapes, clock_shapes, search):
    """Per layer and clock wire kind, the closest approach within search,
    and every approach under its spacing."""
    bins = {}
    for clock in clock_shapes:
        shape = clock[3]
        for column in range(shape[1] // search, shape[3] // search + 1):
            for row in range(shape[2] // search, shape[4] // search + 1):
                bins.setdefault((shape[0], column, row), []).append(clock)

    closest = {}
    under = []
    for changed_name, shape in changed_shapes:
        seen = set()
        for column in range((shape[1] - search) // search, (shape[3] + search) // search + 1):
            for row in range((shape[2] - search) // search, (shape[4] + search) // search + 1):
                for clock in bins.get((shape[0], column, row), []):
                    clock_name, kind, spacing, clock_shape = clock
                    if clock_name == changed_name or id(clock) in seen:
                        continue
                    seen.add(id(clock))
                    gap = distance(shape, clock_shape)
                    if gap > search:
                        continue
                    approach = (gap, changed_name, clock_name, kind, spacing, shape, clock_shape)
                    key = (shape[0], kind)
                    if key not in closest or gap < closest[key][0]:
                        closest[key] = approach
                    if gap < spacing:
                        under.append(approach)
    return closest, under


def microns(shape, um):
    return ", ".join(f"{value / um:.3f}" for value in shape[1:5])


def clock_rules(block, where):
    """Clock nets with a non-default rule, each with its rule and spacing by
    routing layer."""
    rule_nets = {}
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None:
            continue
        spacing = {}
        for layer in block.getTech().getLayers():
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None and layer.getType() == "ROUTING":
                spacing[layer.getName()] = layer_rule.getSpacing()
        if not spacing:
            raise CannotRun(f"rule {rule.getName()} of net {net.getName()} has no routing layer rules")
        rule_nets[net.getName()] = (rule.getName(), spacing)
    if not rule_nets:
        raise CannotRun(f"no net carries a non-default rule in the {where}")
    return rule_nets


# ----------------------------------------------------------------------------
# Survey of every clock wire
# ----------------------------------------------------------------------------

KINDS = ("supply", "pin", "obstruction", "signal", "clock")
SUPPLY_SHAPES = {"FOLLOWPIN": "rail", "STRIPE": "strap", "DRCFILL": "via stack patch", "RING": "ring"}


def cell_class(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "SRAM macro"
    if master.getName().startswith("ICG"):
        return "clock gate"
    if inst.getName().startswith(("clkbuf_", "delaybuf_", "clkload", "sram_clock_leaf_")):
        return "clock buffer or load"
    if master.getName().startswith(("SDF", "DFF")):
        return "flop"
    if master.getName().startswith("TAPCELL") or master.isFiller():
        return "tap or filler"
    return "other cell"


def placed(transform, box):
    corners = []
    for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
        point = odb.Point(x, y)
        transform.apply(point)
        corners.append((point.x(), point.y()))
    (x1, y1), (x2, y2) = corners
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def other_shapes(block, rule_nets, layers):
    """Every metal shape on the given layers as (kind, detail, net, cell,
    object, shape), where the object is the net, pin, cell or obstruction
    that owns it. Standard-cell supply pins are left out, because the rails
    cover them."""
    for net in block.getNets():
        name = net.getName()
        kind = "supply" if net.getSigType() in ("POWER", "GROUND") else "signal"
        for swire in net.getSWires():
            for box in swire.getWires():
                detail = SUPPLY_SHAPES.get(box.getWireShapeType(), box.getWireShapeType().lower())
                if box.isVia():
                    via = box.getTechVia() if box.getTechVia() is not None else box.getBlockVia()
                    for shape in via_shapes(via, *box.getViaXY(), False):
                        if shape[0] in layers:
                            yield kind, f"{detail} via", name, None, ("net", name), shape[:5]
                elif box.getTechLayer().getName() in layers:
                    yield kind, detail, name, None, ("net", name), (box.getTechLayer().getName(), box.xMin(),
                                                                    box.yMin(), box.xMax(), box.yMax())
        if net.getWire() is None:
            continue
        if name in rule_nets:
            kind, detail = "clock", "clock wire with the rule"
        elif net.getSigType() == "CLOCK":
            kind, detail = "clock", "clock wire without a rule"
        else:
            kind, detail = "signal", "signal wire"
        for shape in decode(net)[1]:
            yield kind, detail, name, None, ("net", name), shape[:5]

    for inst in block.getInsts():
        cell = cell_class(inst)
        macro = inst.getMaster().isBlock()
        for iterm in inst.getITerms():
            supply = iterm.getSigType() in ("POWER", "GROUND")
            if supply and not macro:
                continue
            net = iterm.getNet()
            for layer, rect in iterm.getGeometries():
                if layer.getName() in layers:
                    yield ("supply" if supply else "pin", "SRAM supply pin" if supply else cell,
                           net.getName() if net else None, inst.getName(),
                           ("pin", inst.getName(), iterm.getMTerm().getName()),
                           (layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
        transform = inst.getTransform()
        for box in inst.getMaster().getObstructions():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in layers:
                yield ("obstruction", cell, None, inst.getName(), ("cell", inst.getName()),
                       (layer.getName(), *placed(transform, box)))

    for bterm in block.getBTerms():
        net = bterm.getNet()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in layers:
                    yield ("pin", "block port", net.getName() if net else None, None, ("port", bterm.getName()),
                           (layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in layers:
            yield ("obstruction", "block obstruction", None, None, ("obstruction", obstruction.getId()),
                   (layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def survey(arguments):
    block = load(arguments.routed)
    um = block.getDbUnitsPerMicron()
    tech = block.getTech()
    rule_nets = clock_rules(block, "database")
    rules = {rule for rule, spacing in rule_nets.values()}
    print(f"Clock nets with a non-default rule: {len(rule_nets)}, {len(rules)} rules")

    # Rule against the layers' own width and spacing
    layer_rules = {}
    for rule in block.getNonDefaultRules():
        if rule.getName() not in rules:
            continue
        for layer in tech.getLayers():
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None and layer.getType() == "ROUTING":
                layer_rules.setdefault(layer.getName(), set()).add((layer_rule.getWidth(), layer_rule.getSpacing()))
    print()
    print("Rule by layer (um)")
    print(f"{'layer':<6} {'width':>7} {'own':>7} {'spacing':>8} {'own':>7}")
    for layer in tech.getLayers():
        if layer.getName() not in layer_rules:
            continue
        widths = "/".join(f"{width / um:.3f}" for width in sorted({width for width, _ in layer_rules[layer.getName()]}))
        spacings = "/".join(f"{spacing / um:.3f}"
                            for spacing in sorted({spacing for _, spacing in layer_rules[layer.getName()]}))
        print(f"{layer.getName():<6} {widths:>7} {layer.getWidth() / um:>7.3f} {spacings:>8} "
              f"{layer.getSpacing() / um:>7.3f}")

    # Every shape of a net with the rule keeps the rule's spacing, drawn
    # under the rule or marked TAPER. A via's metal that repeats a wire's
    # shape exactly is one shape.
    clock_shapes = []
    marks = {"rule": 0, "taper": 0}
    own_cells = {}
    unwired = []
    for name, (rule, spacing) in sorted(rule_nets.items()):
        net = block.findNet(name)
        own_cells[name] = {iterm.getInst().getName() for iterm in net.getITerms()}
        shapes = {}
        for shape in decode(net)[1]:
            if shape[0] in spacing:
                shapes[shape[:5]] = shapes.get(shape[:5], False) or shape[5]
        if not shapes:
            unwired.append(name)
        for shape, ruled in sorted(shapes.items()):
            marks["rule" if ruled else "taper"] += 1
            clock_shapes.append((name, spacing[shape[0]], shape))
    if not clock_shapes:
        raise CannotRun("no net with a non-default rule has a wire")
    print()
    print(f"Clock wire shapes: {len(clock_shapes)}, {marks['rule']} drawn under the rule, "
          f"{marks['taper']} marked TAPER, {len(unwired)} nets without a wire")

    size = int(SURVEY_BIN_UM * um)
    reach = max(spacing for name, spacing, shape in clock_shapes)
    bins = {}
    for index, (name, spacing, shape) in enumerate(clock_shapes):
        for column in range(shape[1] // size, shape[3] // size + 1):
            for row in range(shape[2] // size, shape[4] // size + 1):
                bins.setdefault((shape[0], column, row), []).append(index)
    layers = {shape[0] for name, spacing, shape in clock_shapes}

    # An approach is a clock wire shape under the spacing from an object (a
    # net's wires, a pin, a cell's obstructions), at its closest shape. A rail
    # and the via array along it are one net, so they count once. A pair of
    # two nets with the rule is counted once.
    compared = {kind: 0 for kind in KINDS}
    closest = {}
    nearest = {}
    for kind, detail, owner, cell, item, shape in other_shapes(block, rule_nets, layers):
        compared[kind] += 1
        seen = set()
        for column in range((shape[1] - reach) // size, (shape[3] + reach) // size + 1):
            for row in range((shape[2] - reach) // size, (shape[4] + reach) // size + 1):
                for index in bins.get((shape[0], column, row), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    name, spacing, clock_shape = clock_shapes[index]
                    if owner == name or (kind == "clock" and owner in rule_nets and owner < name):
                        continue
                    gap = distance(clock_shape, shape)
                    if gap > reach:
                        continue
                    key = (shape[0], kind)
                    if key not in closest or gap < closest[key]:
                        closest[key] = gap
                    if gap < spacing and ((index, item) not in nearest or gap < nearest[(index, item)][0]):
                        own = cell is not None and cell in own_cells[name]
                        nearest[(index, item)] = (gap, shape[0], kind, detail, own, name, owner, cell, spacing,
                                                  clock_shape, shape)
    under = list(nearest.values())
    print("Shapes compared: " + ", ".join(f"{kind} {count}" for kind, count in compared.items()))

    print()
    print("Approaches under the rule's spacing, by layer and kind of object: clock wire shapes and objects, "
          f"and the closest gap within {reach / um:.3f} um")
    print(f"{'layer':<6} {'spacing':>7} " + " ".join(f"{kind:>15}" for kind in KINDS) + f" {'all':>7}")
    for layer in tech.getLayers():
        if layer.getName() not in layers:
            continue
        cells = []
        for kind in KINDS:
            count = sum(1 for approach in under if approach[1] == layer.getName() and approach[2] == kind)
            gap = closest.get((layer.getName(), kind))
            cells.append(f"{count:>6} {gap / um:>8.4f}" if gap is not None else f"{count:>6} {'none':>8}")
        spacings = sorted({value for width, value in layer_rules[layer.getName()]})
        spacing = "/".join(f"{value / um:.3f}" for value in spacings)
        total = sum(1 for approach in under if approach[1] == layer.getName())
        print(f"{layer.getName():<6} {spacing:>7} " + " ".join(cells) + f" {total:>7}")
    print(f"{'all':<6} {'':>7} " + " ".join(f"{sum(1 for approach in under if approach[2] == kind):>6} {'':>8}"
                                             for kind in KINDS) + f" {len(under):>7}")

    print()
    print("Approaches by object (approaches, closest gap in um, clock nets)")
    groups = {}
    for approach in under:
        gap, layer, kind, detail, own, name = approach[:6]
        if kind in ("pin", "obstruction"):
            detail = f"{detail}, {'a cell of the clock net' if own else 'other cell'}"
        groups.setdefault((kind, detail), []).append(approach)
    for (kind, detail), approaches in sorted(groups.items(), key=lambda item: (KINDS.index(item[0][0]), item[0][1])):
        nets = {approach[5] for approach in approaches}
        layer_counts = {}
        for approach in approaches:
            layer_counts[approach[1]] = layer_counts.get(approach[1], 0) + 1
        layer_text = ", ".join(f"{layer} {count}" for layer, count in sorted(layer_counts.items()))
        gap = min(approach[0] for approach in approaches)
        print(f"  {kind:<11} {detail:<45} {len(approaches):>6} {gap / um:>7.4f} {len(nets):>5}  ({layer_text})")
    if not groups:
        print("  none")

    nets = {}
    for approach in under:
        nets[approach[5]] = nets.get(approach[5], 0) + 1
    print()
    print(f"Clock nets with an approach: {len(nets)} of {len(rule_nets)}")
    for name, count in sorted(nets.items(), key=lambda item: (-item[1], item[0]))[:arguments.list]:
        print(f"  {name}: {count}")
    print("Closest approaches:" if under else "Closest approaches: none")
    for approach in sorted(under, key=lambda approach: approach[:3])[:arguments.list]:
        gap, layer, kind, detail, own, name, owner, cell, spacing, clock_shape, shape = approach
        other = owner if owner else "no net"
        if cell:
            other += f", {cell}"
        print(f"  {layer} {gap / um:.4f} < {spacing / um:.3f}: {name} ({microns(clock_shape, um)}) "
              f"to {kind} ({detail}, {other}) ({microns(shape, um)})")

    print()
    if under:
        print(f"NDR_SURVEY FAIL: {len(under)} approaches under the rule's spacing on {len(nets)} clock nets, "
              f"the closest {min(approach[0] for approach in under) / um:.4f} um")
        return 1
    print("NDR_SURVEY PASS: no approach under the rule's spacing")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    global VERDICT
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("changed", nargs="?")
    parser.add_argument("--start", help="database before the ECO, which marks the clock nets and their rule wires")
    parser.add_argument("--survey", action="store_true", help="every clock wire against every other shape")
    parser.add_argument("--list", type=int, default=10, help="approaches and nets to print")
    arguments = parser.parse_args()
    if arguments.survey:
        if arguments.changed or arguments.start:
            parser.error("--survey takes neither CHANGED nor --start")
        VERDICT = "NDR_SURVEY"
        return survey(arguments)
    if arguments.changed is None:
        parser.error("the following arguments are required: changed")

    try:
        with open(arguments.changed) as stream:
            changed_names = sorted(set(stream.read().split()))
    except OSError as error:
        raise CannotRun(f"{arguments.changed}: {error.strerror}")
    if not changed_names:
        raise CannotRun(f"{arguments.changed} names no net")

    routed = load(arguments.routed)
    start = load(arguments.start) if arguments.start else routed
    um = routed.getDbUnitsPerMicron()
    if start.getDbUnitsPerMicron() != um:
        raise CannotRun("the two databases have different units")

    rule_nets = clock_rules(start, "start database")
    rules = {rule for rule, spacing in rule_nets.values()}
    print(f"Clock nets with a non-default rule: {len(rule_nets)}, {len(rules)} rules")

    failures = []

    # ------------------------------------------------------------------------
    # Spacing of the changed nets
    # ------------------------------------------------------------------------

    changed_shapes = []
    unwired = []
    for name in changed_names:
        net = routed.findNet(name)
        if net is None:
            raise CannotRun(f"changed net {name} is not in {arguments.routed}")
        items, shapes = decode(net)
        if not shapes:
            unwired.append(name)
        changed_shapes.extend((name, shape) for shape in shapes)
    print(f"Changed nets: {len(changed_names)}, {len(changed_shapes)} metal shapes, {len(unwired)} without a wire")
    if unwired:
        print(f"  without a wire: {' '.join(unwired[:arguments.list])}")

    # Every shape of a clock net that carries the rule keeps the rule's
    # spacing, also where the wire is marked TAPER (release 1.1's ECO stage
    # marks the whole tree so) or is pin access, which the router draws at the
    # layer's own spacing. The kind is only reported.
    tech = routed.getTech()
    default_spacing = {layer.getName(): layer.getSpacing() for layer in tech.getLayers()
                       if layer.getType() == "ROUTING"}
    clock_shapes = []
    for name, (rule, spacing) in rule_nets.items():
        net = routed.findNet(name)
        if net is None:
            continue
        ruled_at_start = {shape[:5] for shape in decode(start.findNet(name))[1] if shape[5]}
        for shape in decode(net)[1]:
            if shape[0] not in spacing:
                continue
            if shape[5] or shape[:5] in ruled_at_start:
                clock_shapes.append((name, "rule", spacing[shape[0]], shape))
            else:
                clock_shapes.append((name, "taper", spacing[shape[0]], shape))

    search = int(SEARCH_UM * um)
    closest, under = closest_approaches(changed_shapes, clock_shapes, search)

    changed_layers = {shape[0] for name, shape in changed_shapes}
    print()
    print("Closest approach of a changed net to a clock net, by layer and clock wire kind (um)")
    print(f"{'layer':<6} {'kind':<6} {'spacing':>7} {'closest':>8}  {'changed net':<28} {'clock net':<28} at")
    for layer in default_spacing:
        if layer not in changed_layers:
            continue
        for kind in ("rule", "taper"):
            spacings = sorted({clock[2] for clock in clock_shapes if clock[3][0] == layer and clock[1] == kind})
            if not spacings:
                continue
            spacing_text = "/".join(f"{value / um:.3f}" for value in spacings)
            if (layer, kind) not in closest:
                print(f"{layer:<6} {kind:<6} {spacing_text:>7} {'none':>8}  within {SEARCH_UM} um")
                continue
            gap, changed_name, clock_name, kind, spacing, shape, clock_shape = closest[(layer, kind)]
            flag = "  UNDER" if gap < spacing else ""
            print(f"{layer:<6} {kind:<6} {spacing_text:>7} {gap / um:>8.3f}  {changed_name:<28} {clock_name:<28} "
                  f"({shape[1] / um:.3f}, {shape[2] / um:.3f}){flag}")

    if under:
        failures.append(f"{len(under)} approaches under the spacing")
        print(f"Approaches under the spacing: {len(under)}")
        for gap, changed_name, clock_name, kind, spacing, shape, clock_shape in sorted(under)[:arguments.list]:
            print(f"  {shape[0]} {gap / um:.3f} < {spacing / um:.3f}: {changed_name} ({microns(shape, um)}) "
                  f"to {kind} wire of {clock_name} ({microns(clock_shape, um)})")

    # ------------------------------------------------------------------------
    # Clock wires, start against routed
    # ------------------------------------------------------------------------

    print()
    if not arguments.start:
        print("Clock wires not compared: no start database")
    else:
        changed_wires = []
        for name in sorted(rule_nets):
            before = start.findNet(name)
            after = routed.findNet(name)
            if after is None:
                changed_wires.append((name, "missing from the routed database"))
                continue
            rule_after = after.getNonDefaultRule()
            if rule_after is None or rule_after.getName() != rule_nets[name][0]:
                changed_wires.append((name, f"rule {rule_nets[name][0]} became "
                                      f"{rule_after.getName() if rule_after else 'none'}"))
                continue
            items_before, shapes_before = decode(before)
            items_after, shapes_after = decode(after)
            if items_before == items_after and shapes_before == shapes_after:
                continue
            if rule_marks(items_before) != rule_marks(items_after):
                same_path = (without_marks(items_before) == without_marks(items_after)
                             and [shape[:5] for shape in shapes_before] == [shape[:5] for shape in shapes_after])
                reason = (f"rule marks {rule_marks(items_before)} became {rule_marks(items_after)}, "
                          f"{'same path otherwise' if same_path else 'path changed too'}")
            elif shapes_before != shapes_after:
                reason = f"{len(shapes_before)} shapes became {len(shapes_after)}, not all equal"
            else:
                reason = f"{len(items_before)} wire items became {len(items_after)}"
                for index, (one, other) in enumerate(zip(items_before, items_after)):
                    if one != other:
                        reason = f"item {index} {one} became {other}"
                        break
            changed_wires.append((name, reason))
        print(f"Clock wires compared: {len(rule_nets)}, {len(changed_wires)} changed")
        for name, reason in changed_wires[:arguments.list]:
            print(f"  {name}: {reason}")
        if changed_wires:
            failures.append(f"{len(changed_wires)} clock wires changed")

    print()
    if failures:
        print(f"NDR_SPACING FAIL: {', '.join(failures)}")
        return 1
    compared = "clock wires equal" if arguments.start else "clock wires not compared"
    print(f"NDR_SPACING PASS: no approach under the spacing, {compared}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CannotRun as error:
        print(f"cannot run: {error}")
        print(f"{VERDICT} FAIL")
        status = 2
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("cannot run: the script stopped on the error above")
        print(f"{VERDICT} FAIL")
        status = 2
    sys.exit(status)
