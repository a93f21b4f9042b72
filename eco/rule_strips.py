# ============================================================================
# rule_strips.py: temporary obstructions that hold the clock rule spacing
# ============================================================================

# Run by eco/eco.mk through the flow (openroad -python) between the ECO's
# edits and its detailed route. Beside every clock wire that carries the
# clock tree's non-default rule and lies near a changed net's route guides,
# a thin routing obstruction is drawn at a gap from the wire, so that a new
# wire kept at the layer's own spacing from the obstruction keeps the rule's
# spacing from the clock wire. The gap clears the layer's spacing, end-of-line
# and corner rules, so the router finds nothing to repair on the clock wire
# itself. An obstruction is cut back wherever it would come near any other
# shape (another net's wire, a power wire, a pin or a cell obstruction), so
# that no unchanged net has a reason to move. eco/metal_route.tcl routes with
# the obstructions and removes them again.
#
# With STRIPS_MARKERS set to the router's marker report of the design with
# the strips (eco/strip_check.tcl), every strip that takes part in a marker
# is taken out of STRIPS_OUT again, because the router would otherwise
# repair the clock wire beside it.
#
# Usage: STRIPS_IN=grt.odb STRIPS_OUT=strips.odb STRIPS_CHANGED=changed.txt openroad -python rule_strips.py
#        STRIPS_OUT=strips.odb STRIPS_MARKERS=markers.rpt openroad -python rule_strips.py
# Exit code 0 on success, 1 on any failure.

import math
import os
import re
import sys
import traceback

import odb

RECT_OPCODE = 14
OPCODE_MASK = 0x1F
Decoder = odb.dbWireDecoder

# Region around the changed nets' guides, and the bin size of the shape search
REGION_UM = 2.0
BIN_UM = 1.0

# Strip gap beyond the layer's spacing, strip width, and the clearance kept
# from every other shape, by layer (um). The gap covers the end-of-line
# spacing (0.025 um) and the corner spacing (0.020 um on M2 and M3, 0.040 um
# on M4 and M5, which only applies between corners that do not overlap in
# projection, as no strip does). The clearance covers the spacing of wide
# metal (0.072 um on M4 and M5) and the end-of-line keep-out.
GAP_UM = 0.008
WIDTH_UM = 0.004
CLEARANCE_UM = {"M1": 0.040, "M2": 0.040, "M3": 0.040, "M4": 0.080, "M5": 0.080, "M6": 0.080, "M7": 0.080}


class CannotRun(Exception):
    pass


def env(name):
    value = os.environ.get(name, "")
    if value == "":
        raise CannotRun(f"{name} is not set")
    return value


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

def routing_boxes(via, x, y):
    shapes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            shapes.append((layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
    return shapes


def wire_shapes(net):
    """Metal shapes of a net's wire as (layer, x1, y1, x2, y2), patches and
    via enclosures included"""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            # item.shape is overwritten by the next call: read it now
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                if via is None:
                    raise CannotRun(f"net {net.getName()}: via shape without a via")
                shapes.extend(routing_boxes(via, *shape.getViaXY()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    # The path iterator skips patch rectangles. Their corners come from the
    # raw encoding (an opcode and its operands), relative to the last point.
    raw = [index for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    decoder = Decoder()
    decoder.begin(wire)
    point = None
    opcode = decoder.next()
    while opcode != Decoder.END_DECODE:
        if opcode == Decoder.POINT:
            point = tuple(decoder.getPoint())[:2]
        elif opcode == Decoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext())[:2]
        elif opcode == Decoder.RECT:
            if not raw or point is None:
                raise CannotRun(f"net {net.getName()}: patch rectangle without a point")
            index = raw.pop(0)
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            shapes.append((decoder.getLayer().getName(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
        opcode = decoder.next()
    if raw:
        raise CannotRun(f"net {net.getName()}: {len(raw)} patch rectangles not decoded")
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() if box.getTechVia() is not None else box.getBlockVia()
                if via is None:
                    raise CannotRun(f"net {net.getName()}: special via without a via")
                shapes.extend(routing_boxes(via, *box.getViaXY()))
            else:
                layer = box.getTechLayer()
                if layer.getType() == "ROUTING":
                    shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def instance_shapes(inst):
    """Pin and obstruction shapes of a placed cell in die coordinates"""
    master = inst.getMaster()
    bbox = inst.getBBox()
    x, y = bbox.xMin(), bbox.yMin()
    width, height = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        raise CannotRun(f"{inst.getName()} has orientation {orient}")
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")

    boxes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes.extend(mpin.getGeometry())
    shapes = []
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        x1, x2 = (width - box.xMax(), width - box.xMin()) if flip_x else (box.xMin(), box.xMax())
        y1, y2 = (height - box.yMax(), height - box.yMin()) if flip_y else (box.yMin(), box.yMax())
        shapes.append((layer.getName(), x + x1, y + y1, x + x2, y + y2))
    return shapes


def port_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def shape_bins(shape, size):
    return ((column, row) for column in range(shape[1] // size, shape[3] // size + 1)
            for row in range(shape[2] // size, shape[4] // size + 1))


# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------

def ring(shape, gap, width):
    """Four strips around a shape at a gap, as (layer, x1, y1, x2, y2, axis)"""
    layer, x1, y1, x2, y2 = shape
    outer = gap + width
    return [(layer, x1 - outer, y1 - outer, x2 + outer, y1 - gap, "x"),
            (layer, x1 - outer, y2 + gap, x2 + outer, y2 + outer, "x"),
            (layer, x1 - outer, y1 - outer, x1 - gap, y2 + outer, "y"),
            (layer, x2 + gap, y1 - outer, x2 + outer, y2 + outer, "y")]


def cut(strip, blockers):
    """Pieces of a strip along its axis that stay clear of each blocker, a
    blocker being (x1, y1, x2, y2, clearance)"""
    layer, x1, y1, x2, y2, axis = strip
    low, high = (x1, x2) if axis == "x" else (y1, y2)
    removed = []
    for bx1, by1, bx2, by2, clearance in blockers:
        if axis == "x":
            across = max(0, by1 - y2, y1 - by2)
            along_low, along_high = bx1, bx2
        else:
            across = max(0, bx1 - x2, x1 - bx2)
            along_low, along_high = by1, by2
        if across >= clearance:
            continue
        reach = math.ceil(math.sqrt(clearance * clearance - across * across))
        removed.append((along_low - reach, along_high + reach))

    pieces = []
    start = low
    for cut_low, cut_high in sorted(removed):
        if cut_low > start:
            pieces.append((start, min(cut_low, high)))
        start = max(start, cut_high)
        if start >= high:
            break
    if start < high:
        pieces.append((start, high))
    result = []
    for piece_low, piece_high in pieces:
        if piece_high <= piece_low:
            continue
        if axis == "x":
            result.append((layer, piece_low, y1, piece_high, y2))
        else:
            result.append((layer, x1, piece_low, x2, piece_high))
    return result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def read_markers(path):
    """Markers of the router's report that involve an obstruction, as
    (layer, x1, y1, x2, y2) in microns, and the count of all markers"""
    if not os.path.isfile(path):
        raise CannotRun(f"missing marker report {path}")
    lines = [line.strip() for line in open(path) if line.strip()]
    markers = []
    total = 0
    index = 0
    while index < len(lines):
        if not lines[index].startswith("violation type:") or index + 2 >= len(lines):
            raise CannotRun(f"{path}: unparsed line {lines[index]!r}")
        sources = lines[index + 1]
        match = re.fullmatch(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)", lines[index + 2])
        if not sources.startswith("srcs:") or match is None:
            raise CannotRun(f"{path}: unparsed marker at {lines[index]!r}")
        total += 1
        if "obstruction" in sources:
            markers.append((match.group(5), *(float(value) for value in match.groups()[:4])))
        index += 3
    return markers, total


def prune(path_out, markers_path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path_out)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path_out} holds no design")
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    markers, total = read_markers(markers_path)

    removed = 0
    for obstruction in list(block.getObstructions()):
        box = obstruction.getBBox()
        layer = box.getTechLayer().getName()
        for marker_layer, x1, y1, x2, y2 in markers:
            if (marker_layer == layer and box.xMin() <= round(x2 * um) and round(x1 * um) <= box.xMax()
                    and box.yMin() <= round(y2 * um) and round(y1 * um) <= box.yMax()):
                odb.dbObstruction.destroy(obstruction)
                removed += 1
                break
    if markers and removed == 0:
        raise CannotRun(f"{len(markers)} markers name an obstruction, but none lies at a marker")
    kept = list(block.getObstructions())
    with open(os.path.splitext(path_out)[0] + ".txt", "w") as stream:
        for obstruction in kept:
            box = obstruction.getBBox()
            stream.write(f"{box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    odb.write_db(db, path_out)
    print(f"RULE_STRIPS: {total} markers, {len(markers)} with a strip, {removed} strips taken out, "
          f"{len(kept)} kept, written {path_out}")


def main():
    if os.environ.get("STRIPS_MARKERS", ""):
        prune(env("STRIPS_OUT"), env("STRIPS_MARKERS"))
        return
    path_in = env("STRIPS_IN")
    path_out = env("STRIPS_OUT")
    changed_path = env("STRIPS_CHANGED")
    for path in (path_in, changed_path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CannotRun(f"missing or empty file {path}")
    changed = set(open(changed_path).read().split())

    db = odb.dbDatabase.create()
    db = odb.read_db(db, path_in)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path_in} holds no design")
    block = db.getChip().getBlock()
    tech = db.getTech()
    um = block.getDbUnitsPerMicron()
    if len(list(block.getObstructions())) != 0:
        raise CannotRun("the design has routing obstructions already")

    # Region around the changed nets' guides, as a set of bins
    margin = int(REGION_UM * um)
    size = int(BIN_UM * um)
    region = set()
    for name in sorted(changed):
        net = block.findNet(name)
        if net is None:
            raise CannotRun(f"changed net {name} is not in the design")
        for guide in net.getGuides():
            box = guide.getBox()
            region.update(shape_bins(("", box.xMin() - margin, box.yMin() - margin,
                                      box.xMax() + margin, box.yMax() + margin), size))
    if not region:
        raise CannotRun("the changed nets have no route guides")

    def in_region(shape):
        return any(key in region for key in shape_bins(shape, size))

    # Every shape of the design, and the ruled clock shapes in the region
    shapes_all = []
    ruled = {}
    sources = []
    for net in block.getNets():
        if net.getName() in changed:
            continue
        shapes = special_shapes(net) if net.isSpecial() else wire_shapes(net)
        shapes_all.extend((net.getName(), shape) for shape in shapes)
        rule = net.getNonDefaultRule()
        if rule is None or net.isSpecial():
            continue
        ruled[net.getName()] = rule
        for shape in shapes:
            if not in_region(shape):
                continue
            layer = tech.findLayer(shape[0])
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None and layer_rule.getSpacing() > layer.getSpacing():
                sources.append((net.getName(), layer, layer_rule, shape))
    for inst in block.getInsts():
        shapes_all.extend((f"instance {inst.getName()}", shape) for shape in instance_shapes(inst))
    for bterm in block.getBTerms():
        shapes_all.extend((f"port {bterm.getName()}", shape) for shape in port_shapes(bterm))
    if not ruled:
        raise CannotRun("no net carries a non-default rule")

    # Bins around the sources, far enough to hold every strip and its
    # clearance, so that a strip is cut back from every shape it nears
    reach = int((max(CLEARANCE_UM.values()) + 0.1) * um)
    near = set()
    for name, layer, layer_rule, shape in sources:
        near.update((shape[0], *key) for key in shape_bins(
            (shape[0], shape[1] - reach, shape[2] - reach, shape[3] + reach, shape[4] + reach), size))
    bins = {}
    for entry in shapes_all:
        shape = entry[1]
        for key in shape_bins(shape, size):
            if (shape[0], *key) in near:
                bins.setdefault((shape[0], *key), []).append(entry)

    # Strips around each ruled clock shape in the region
    created = []
    cut_away = 0
    for name, layer, layer_rule, shape in sources:
        if shape[0] not in CLEARANCE_UM:
            raise CannotRun(f"no clearance given for layer {shape[0]}")
        gap = layer.getSpacing() + int(GAP_UM * um)
        width = int(WIDTH_UM * um)
        if gap + width + layer.getSpacing() < layer_rule.getSpacing():
            raise CannotRun(f"strips on {shape[0]} would not hold the rule's spacing")
        own_clearance = gap
        clearance = int(CLEARANCE_UM[shape[0]] * um)
        for strip in ring(shape, gap, width):
            blockers = []
            seen = set()
            for column in range((strip[1] - clearance) // size, (strip[3] + clearance) // size + 1):
                for row in range((strip[2] - clearance) // size, (strip[4] + clearance) // size + 1):
                    for entry in bins.get((shape[0], column, row), []):
                        if id(entry) in seen:
                            continue
                        seen.add(id(entry))
                        owner, other = entry
                        limit = own_clearance if owner == name else clearance
                        blockers.append((*other[1:5], limit))
            pieces = cut(strip, blockers)
            length = (strip[3] - strip[1]) if strip[5] == "x" else (strip[4] - strip[2])
            kept = sum((piece[3] - piece[1]) if strip[5] == "x" else (piece[4] - piece[2]) for piece in pieces)
            cut_away += length - kept
            for piece in pieces:
                odb.dbObstruction.create(block, layer, *piece[1:5])
                created.append(piece)

    if not created:
        raise CannotRun("no strip was drawn")
    with open(os.path.splitext(path_out)[0] + ".txt", "w") as stream:
        for layer, x1, y1, x2, y2 in created:
            stream.write(f"{layer} {x1} {y1} {x2} {y2}\n")
    odb.write_db(db, path_out)

    by_layer = {}
    for piece in created:
        by_layer[piece[0]] = by_layer.get(piece[0], 0) + 1
    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items()))
    print(f"RULE_STRIPS: {len(ruled)} clock nets with a rule, {len(sources)} of their shapes near the changed nets, "
          f"{len(created)} strips ({layers}), {cut_away / um:.3f} um of strip cut back, written {path_out}")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"RULE_STRIPS: cannot run: {error}", file=sys.stderr)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        sys.exit(1)
