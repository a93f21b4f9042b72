# ============================================================================
# splice_wires.py: the changed nets' wires from the scratch route into the ECO
# ============================================================================

# Run by eco/eco.mk through the flow (openroad -python), after
# eco/held_route.tcl. Reads the ECO stage's database after its edits and
# global route (the changed nets without wires), and the routed scratch
# database; encodes each changed net's scratch wire into the ECO database,
# item by item, decodes it again and compares; then checks that no cell moved
# against the stage's input and that every other net kept its wire as in
# the ECO database read, and writes the result.
#
# Usage: SPLICE_MAIN=... SPLICE_SCRATCH=... SPLICE_INPUT=... SPLICE_CHANGED=...
#        SPLICE_OUT=... openroad -python splice_wires.py
# Exit code 0 on success, 1 on any failure.

import os
import sys
import traceback

import odb

RECT_OPCODE = 14
OPCODE_MASK = 0x1F
ODB_TAG = b"EHTABDAN"
Decoder = odb.dbWireDecoder


class CannotRun(Exception):
    pass


def env(name):
    value = os.environ.get(name, "")
    if value == "":
        raise CannotRun(f"{name} is not set")
    return value


def load(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing database {path}")
    # The reader aborts the process on a file that is not a database.
    with open(path, "rb") as stream:
        if stream.read(8) != ODB_TAG:
            raise CannotRun(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    return db


def items(net):
    """The wire's encoding as a list of items, in order."""
    wire = net.getWire()
    if wire is None:
        return []
    raw = [index for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    out = []
    decoder = Decoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != Decoder.END_DECODE:
        if opcode == Decoder.PATH:
            out.append(("PATH", decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode == Decoder.JUNCTION:
            out.append(("JUNCTION", decoder.getLayer().getName(), decoder.getWireType(), decoder.getJunctionValue()))
        elif opcode == Decoder.POINT:
            out.append(("POINT", *tuple(decoder.getPoint())[:2]))
        elif opcode == Decoder.POINT_EXT:
            out.append(("POINT_EXT", *tuple(decoder.getPoint_ext())[:3]))
        elif opcode == Decoder.VIA:
            out.append(("VIA", decoder.getVia().getName()))
        elif opcode == Decoder.TECH_VIA:
            out.append(("TECH_VIA", decoder.getTechVia().getName()))
        elif opcode == Decoder.RECT:
            if not raw:
                raise CannotRun(f"net {net.getName()}: patch rectangle not in the raw encoding")
            index = raw.pop(0)
            out.append(("RECT", *(wire.getData(index + offset) for offset in range(4))))
        elif opcode == Decoder.RULE:
            out.append(("RULE", decoder.getRule().getNonDefaultRule().getName()))
        elif opcode in (Decoder.SHORT, Decoder.VWIRE, Decoder.ITERM, Decoder.BTERM):
            raise CannotRun(f"net {net.getName()}: opcode {opcode} is not copied by this script")
        else:
            raise CannotRun(f"net {net.getName()}: unknown wire opcode {opcode}")
        opcode = decoder.next()
    return out


def encode(block, tech, net, sequence):
    """Write the item list as the net's wire. A RULE item applies the
    net's own rule on the path before it, as the scratch route drew it."""
    if net.getWire() is not None:
        raise CannotRun(f"net {net.getName()} already has a wire in the ECO database")
    rule = net.getNonDefaultRule()
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    pending = None
    for index, item in enumerate(sequence):
        kind = item[0]
        following = sequence[index + 1][0] if index + 1 < len(sequence) else None
        if kind in ("PATH", "JUNCTION"):
            layer = tech.findLayer(item[1])
            if layer is None:
                raise CannotRun(f"net {net.getName()}: no layer {item[1]}")
            if following == "RULE":
                if rule is None:
                    raise CannotRun(f"net {net.getName()}: ruled path, but the net has no rule")
                layer_rule = rule.getLayerRule(layer)
                if kind == "PATH":
                    encoder.newPath(layer, item[2], layer_rule)
                else:
                    encoder.newPath(item[3], item[2], layer_rule)
            elif kind == "PATH":
                encoder.newPath(layer, item[2])
            else:
                encoder.newPath(item[3], item[2])
        elif kind == "RULE":
            if rule is None or item[1] != rule.getName():
                raise CannotRun(f"net {net.getName()}: rule {item[1]} is not the net's")
        elif kind == "POINT":
            encoder.addPoint(item[1], item[2])
        elif kind == "POINT_EXT":
            encoder.addPoint(item[1], item[2], item[3])
        elif kind == "TECH_VIA":
            via = tech.findVia(item[1])
            if via is None:
                raise CannotRun(f"net {net.getName()}: no technology via {item[1]}")
            encoder.addTechVia(via)
        elif kind == "VIA":
            via = block.findVia(item[1])
            if via is None:
                raise CannotRun(f"net {net.getName()}: no via {item[1]} in the ECO database")
            encoder.addVia(via)
        elif kind == "RECT":
            encoder.addRect(*item[1:5])
        else:
            raise CannotRun(f"net {net.getName()}: item {kind} is not copied by this script")
    encoder.end()


def placement(block):
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(),
                             inst.getPlacementStatus())
            for inst in block.getInsts()}


def main():
    main_db = load(env("SPLICE_MAIN"))
    scratch_db = load(env("SPLICE_SCRATCH"))
    input_db = load(env("SPLICE_INPUT"))
    changed_path = env("SPLICE_CHANGED")
    if not os.path.isfile(changed_path):
        raise CannotRun(f"missing {changed_path}")
    changed = open(changed_path).read().split()
    if not changed:
        raise CannotRun(f"{changed_path} names no net")
    out = env("SPLICE_OUT")

    block = main_db.getChip().getBlock()
    tech = main_db.getTech()
    scratch = scratch_db.getChip().getBlock()

    # Every other net's wire as read, to hold against the result
    others = {net.getName(): items(net) for net in block.getNets()
              if net.getName() not in changed and not net.isSpecial()}

    copied = 0
    for name in changed:
        source, target = scratch.findNet(name), block.findNet(name)
        if source is None or target is None:
            raise CannotRun(f"net {name} is missing from the {'scratch' if source is None else 'ECO'} database")
        terminals = len(target.getITerms()) + len(target.getBTerms())
        if source.getWire() is None:
            if terminals < 2:
                print(f"SPLICE: {name}: {terminals} terminal, no wire")
                continue
            raise CannotRun(f"net {name} has no wire in the scratch route")
        sequence = items(source)
        encode(block, tech, target, sequence)
        if items(target) != sequence:
            raise CannotRun(f"net {name}: the copied wire differs from the scratch wire")
        copied += 1
        print(f"SPLICE: {name}: {len(sequence)} wire items copied")

    for net in block.getNets():
        name = net.getName()
        if name in others and items(net) != others[name]:
            raise CannotRun(f"net {name} outside the change has a different wire")
    if placement(block) != placement(input_db.getChip().getBlock()):
        raise CannotRun("the placement differs from the stage's input")

    odb.write_db(main_db, out)
    print(f"SPLICE: {copied} changed nets wired, {len(others)} other nets as they were, placement unchanged, "
          f"written {out}")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"SPLICE: cannot run: {error}", file=sys.stderr)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        sys.exit(1)
