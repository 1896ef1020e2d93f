# ==============================================================================
# bump_sources.py : top supply feed points under the bump sites
# ==============================================================================

import argparse

import odb

# ==============================================================================
# Bump array
# ==============================================================================

# Each rail has its bumps on a 40 um grid, and the two grids are offset by
# half a pitch in both directions. A bump feeds every M9 strap of its net
# that passes under its 16 um pad, over the strap's whole length under the
# pad: one feed point every 2 um, since signoff draws each point 2 um square.
BUMP_PITCH_UM = 40.0
PAD_UM        = 16.0
POINT_STEP_UM = 2.0
FEED_LAYER    = "M9"

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.dx() / unit
die_height = die.dy() / unit

columns = int(die_width // BUMP_PITCH_UM)
rows = int(die_height // BUMP_PITCH_UM)
first_x = (die_width - (columns - 1) * BUMP_PITCH_UM) / 2
first_y = (die_height - (rows - 1) * BUMP_PITCH_UM) / 2
offsets = {"VDD": (0.0, 0.0), "VSS": (-BUMP_PITCH_UM / 2, BUMP_PITCH_UM / 2)}

# ==============================================================================
# Feed points on the straps
# ==============================================================================

for name, (offset_x, offset_y) in offsets.items():
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"bump_sources: no net {name}")

    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == FEED_LAYER:
                straps.append(((box.xMin() + box.xMax()) / 2 / unit, box.yMin() / unit, box.yMax() / unit))
    if not straps:
        raise SystemExit(f"bump_sources: {name} has no {FEED_LAYER} straps")

    points = []
    bumps = 0
    for row in range(rows):
        bump_y = first_y + offset_y + row * BUMP_PITCH_UM
        for column in range(columns):
            bump_x = first_x + offset_x + column * BUMP_PITCH_UM
            under = [(x, low, high) for x, low, high in straps
                     if abs(x - bump_x) <= PAD_UM / 2 and low <= bump_y <= high]
            if under:
                bumps += 1
            steps = int(PAD_UM / POINT_STEP_UM / 2)
            for x, low, high in under:
                for step in range(-steps + 1, steps):
                    point_y = bump_y + step * POINT_STEP_UM
                    if low + POINT_STEP_UM / 2 <= point_y <= high - POINT_STEP_UM / 2:
                        points.append(f'["{FEED_LAYER}", {x:.3f}, {point_y:.3f}]')
    print(f"# {name}: {bumps} bumps, {len(points)} feed points")
    print(f"sources.{name} = [")
    print(",\n".join(f"  {point}" for point in points))
    print("]")
