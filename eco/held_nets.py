# ============================================================================
# held_nets.py: scratch design in which only the ECO's changed nets can move
# ============================================================================

# Run by eco/eco.mk through the flow (openroad -python), with the flow's
# TECH_LEF, SC_LEF and ADDITIONAL_LEFS. It reads the DEF that the ECO stage
# writes after its edits (the changed nets without wires) and writes a
# scratch DEF for eco/held_route.tcl:
#   - every other routed net becomes a special net whose wire shapes are
#     special wires, so that the router cannot move it;
#   - around each shape of a net with a non-default rule (the clock tree's),
#     obstruction strips as wide as the rule's spacing less the layer's own,
#     so that a wire kept at the layer's own spacing from a strip keeps the
#     rule's spacing from the clock wire. The clock wires themselves stay as
#     release 1.1 has them (TAPER, the layers' own spacing).
# The scratch design serves only the route; eco/splice_wires.py copies the
# changed nets' new wires into the ECO database, which keeps everything else.
#
# Usage: HELD_DEF_IN=... HELD_DEF_OUT=... HELD_CHANGED=... openroad -python held_nets.py
# Exit code 0 on success, 1 on any failure.

import os
import sys
import traceback

import odb

RECT_OPCODE = 14
OPCODE_MASK = 0x1F
Decoder = odb.dbWireDecoder


class CannotRun(Exception):
    pass


def env(name):
    value = os.environ.get(name, "")
    if value == "":
        raise CannotRun(f"{name} is not set")
    return value


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"missing or empty file {path}")
    return path


def wire_shapes(net):
    """The wire's shapes as (layer, x1, y1, x2, y2) and vias as (via, x, y),
    the router's patch rectangles included."""
    wire = net.getWire()
    rects, vias = [], []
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
                x, y = shape.getViaXY()
                vias.append((via, x, y))
            else:
                rects.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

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
            rects.append((decoder.getLayer(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
        opcode = decoder.next()
    if raw:
        raise CannotRun(f"net {net.getName()}: {len(raw)} patch rectangles not decoded")
    return rects, vias


def main():
    tech_lef = require(env("TECH_LEF"))
    lefs = [require(path) for path in env("SC_LEF").split() + os.environ.get("ADDITIONAL_LEFS", "").split()]
    def_in = require(env("HELD_DEF_IN"))
    changed = set(open(require(env("HELD_CHANGED"))).read().split())
    def_out = env("HELD_DEF_OUT")

    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    tech = db.getTech()
    if tech is None or tech.findLayer("M1") is None:
        raise CannotRun(f"no technology read from {tech_lef}")
    for lef in lefs:
        odb.read_lef(db, lef)
    if odb.read_def(tech, def_in) is None or db.getChip() is None:
        raise CannotRun(f"cannot read {def_in}")
    block = db.getChip().getBlock()

    missing = sorted(name for name in changed if block.findNet(name) is None)
    if missing:
        raise CannotRun(f"changed nets not in the design: {missing}")

    held = boxes = strips = 0
    for net in block.getNets():
        if net.getName() in changed or net.isSpecial() or net.getWire() is None:
            continue
        rule = net.getNonDefaultRule()
        rects, vias = wire_shapes(net)
        swire = odb.dbSWire.create(net, "ROUTED")
        shapes = list(rects)
        for via, x, y in vias:
            odb.dbSBox.create(swire, via, x, y, "NONE")
            boxes += 1
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    shapes.append((layer, box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
        for layer, x1, y1, x2, y2 in rects:
            odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
            boxes += 1
        if rule is not None:
            for layer, x1, y1, x2, y2 in shapes:
                layer_rule = rule.getLayerRule(layer)
                if layer_rule is None:
                    continue
                extra = layer_rule.getSpacing() - layer.getSpacing()
                if extra <= 0:
                    continue
                for strip in ((x1 - extra, y1 - extra, x1, y2 + extra), (x2, y1 - extra, x2 + extra, y2 + extra),
                              (x1, y1 - extra, x2, y1), (x1, y2, x2, y2 + extra)):
                    odb.dbObstruction.create(block, layer, *strip)
                    strips += 1
        odb.dbWire.destroy(net.getWire())
        net.setSpecial()
        held += 1

    unrouted = sorted(net.getName() for net in block.getNets()
                      if not net.isSpecial() and net.getName() not in changed
                      and len(net.getITerms()) + len(net.getBTerms()) > 1)
    if unrouted:
        raise CannotRun(f"{len(unrouted)} nets outside the change have no wire, such as {unrouted[:5]}")

    odb.write_def(block, def_out)
    print(f"HELD_NETS: {held} nets held as {boxes} special shapes, {strips} rule strips, "
          f"{len(changed)} changed nets free, written {def_out}")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"HELD_NETS: cannot run: {error}", file=sys.stderr)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        sys.exit(1)
