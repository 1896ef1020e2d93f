# ==============================================================================
# eco_wire_move.py : move routed wire points of named nets on a routed level
# ==============================================================================

# A metal-only repair of single routing markers. Each move names a net, a
# coordinate axis, an old and a new value in database units, and the number
# of wire points that must hold the old value: every such point of the net's
# wire moves, so the paths and vias that meet there move together and the
# wire keeps its topology. The wire is decoded and encoded again in the same
# order, with junctions mapped to the new points. No cell moves and no other
# net changes. The platform routes with no mask colours (its DEF has no
# MASK), and none are written.
#
# Environment:
#   TCF_ECO_START  routed database (6_final.odb)
#   TCF_ECO_MOVES  moves separated by ';', each "net axis old new count",
#                  for example "net5171 x 68373 68409 5"
#   RESULTS_DIR    the result, 6_1_fill.odb, is written there

import os
import sys

import odb

D = odb.dbWireDecoder


def fail(message):
    print(f"[ERROR FLW-0960] eco_wire_move: {message}")
    sys.exit(1)


def parse_moves(text):
    moves = []
    for item in text.split(";"):
        fields = item.split()
        if not fields:
            continue
        if len(fields) != 5 or fields[1] not in ("x", "y"):
            fail(f"a move is 'net axis old new count', not '{item.strip()}'")
        net, axis, old, new, count = fields
        moves.append((net, axis, int(old), int(new), int(count)))
    if not moves:
        fail("TCF_ECO_MOVES names no move")
    return moves


def decode(wire):
    """The wire as a list of (opcode, values, old junction id)."""
    ops = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return ops
        jid = decoder.getJunctionId()
        if op == D.PATH:
            ops.append((op, (decoder.getLayer(), decoder.getWireType()), jid))
        elif op in (D.JUNCTION, D.SHORT, D.VWIRE):
            ops.append((op, (decoder.getLayer(), decoder.getWireType(), decoder.getJunctionValue()), jid))
        elif op == D.POINT:
            ops.append((op, tuple(decoder.getPoint()), jid))
        elif op == D.POINT_EXT:
            ops.append((op, tuple(decoder.getPoint_ext()), jid))
        elif op == D.TECH_VIA:
            ops.append((op, (decoder.getTechVia(),), jid))
        elif op == D.VIA:
            ops.append((op, (decoder.getVia(),), jid))
        elif op == D.RECT:
            # The binding returns no rectangle: its four offsets are the
            # operands at the opcode's own index
            ops.append((op, tuple(wire.getData(jid + i) for i in range(4)), jid))
        elif op == D.RULE:
            ops.append((op, (decoder.getRule(),), jid))
        elif op in (D.ITERM, D.BTERM):
            # Pin references follow the point they belong to, and the
            # encoder writes none of its own
            continue
        else:
            fail(f"opcode {op} is not handled")


def encode(wire, ops):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    new_id = {}
    for op, values, jid in ops:
        if op == D.PATH:
            encoder.newPath(values[0], values[1])
        elif op == D.JUNCTION:
            if values[2] not in new_id:
                fail(f"junction on unknown point {values[2]}")
            encoder.newPath(new_id[values[2]], values[1])
        elif op in (D.SHORT, D.VWIRE):
            fail("short and virtual wires are not handled")
        elif op == D.POINT:
            new_id[jid] = encoder.addPoint(values[0], values[1])
        elif op == D.POINT_EXT:
            new_id[jid] = encoder.addPoint(values[0], values[1], values[2])
        elif op == D.TECH_VIA:
            new_id[jid] = encoder.addTechVia(values[0])
        elif op == D.VIA:
            new_id[jid] = encoder.addVia(values[0])
        elif op == D.RECT:
            encoder.addRect(*values)
        elif op == D.RULE:
            encoder.addRule(values[0])
    encoder.end()


def shape_list(ops):
    """Op codes and values with database objects named, for comparison."""
    out = []
    for op, values, _ in ops:
        named = tuple(value.getName() if hasattr(value, "getName")
                      else value.getString() if hasattr(value, "getString") else value
                      for value in values)
        out.append((op, named if op not in (D.JUNCTION,) else named[:2]))
    return out


def main():
    start = os.environ["TCF_ECO_START"]
    results = os.environ["RESULTS_DIR"]
    moves = parse_moves(os.environ.get("TCF_ECO_MOVES", ""))

    db = odb.dbDatabase.create()
    db = odb.read_db(db, start)
    if db is None:
        fail(f"cannot read {start}")
    block = db.getChip().getBlock()

    for name, axis, old, new, count in moves:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            fail(f"no routed net {name}")
        ops = decode(net.getWire())
        index = 0 if axis == "x" else 1
        moved = []
        for position, (op, values, jid) in enumerate(ops):
            if op in (D.POINT, D.POINT_EXT) and values[index] == old:
                values = list(values)
                values[index] = new
                moved.append(tuple(values))
                ops[position] = (op, tuple(values), jid)
        if len(moved) != count:
            fail(f"{name} has {len(moved)} points at {axis} = {old}, not {count}: "
                 "the database is not the one that the move was written for")
        odb.dbWire_destroy(net.getWire())
        wire = odb.dbWire_create(net)
        encode(wire, ops)
        if shape_list(decode(wire)) != shape_list(ops):
            fail(f"the encoded wire of {name} differs from the edited one")
        print(f"eco_wire_move: {name}: {count} points moved from {axis} = {old} to {new}: "
              + " ".join(f"({point[0]} {point[1]})" for point in moved))

    odb.write_db(db, os.path.join(results, "6_1_fill.odb"))


main()
