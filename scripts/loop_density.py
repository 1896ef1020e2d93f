# ==============================================================================
# loop_density.py : bank placement density ahead of the ECO
# ==============================================================================

import argparse
import sys

import odb

# ==============================================================================
# Target
# ==============================================================================

# The ECO's gates and flop go in beside the loop logic, so no 5 x 5 um bin
# clear of the macros may hold more than 65% of cell area.
BIN_UM        = 5.0
MAX_DENSITY   = 0.65
MACRO_HALO_UM = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
chip = db.getChip()
if chip is None:
    sys.exit(f"LOOP DENSITY FAIL  cannot read {args.odb}")
block = chip.getBlock()
unit = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# ==============================================================================
# Bins
# ==============================================================================

step = int(BIN_UM * unit)
halo = int(MACRO_HALO_UM * unit)
columns = core.dx() // step
rows = core.dy() // step
used = [[0.0] * columns for _ in range(rows)]

macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
        continue
    if master.getType() in ("CORE_SPACER", "ENDCAP", "CORE_WELLTAP") or master.isFiller():
        continue
    for row in range(max(0, (box.yMin() - core.yMin()) // step), min(rows, (box.yMax() - core.yMin()) // step + 1)):
        for column in range(max(0, (box.xMin() - core.xMin()) // step), min(columns, (box.xMax() - core.xMin()) // step + 1)):
            x0 = core.xMin() + column * step
            y0 = core.yMin() + row * step
            overlap_x = min(box.xMax(), x0 + step) - max(box.xMin(), x0)
            overlap_y = min(box.yMax(), y0 + step) - max(box.yMin(), y0)
            if overlap_x > 0 and overlap_y > 0:
                used[row][column] += overlap_x * overlap_y


def clear_of_macros(x0, y0):
    return all(x0 + step <= m[0] or x0 >= m[2] or y0 + step <= m[1] or y0 >= m[3] for m in macros)


densities = []
for row in range(rows):
    for column in range(columns):
        x0 = core.xMin() + column * step
        y0 = core.yMin() + row * step
        if clear_of_macros(x0, y0):
            densities.append((used[row][column] / (step * step), x0 / unit, y0 / unit))

if not densities:
    sys.exit("LOOP DENSITY FAIL  no bin clear of the macros")

# ==============================================================================
# Result
# ==============================================================================

densities.sort()
worst, worst_x, worst_y = densities[-1]
percentile = densities[int(0.95 * (len(densities) - 1))][0]
print(f"loop density: {len(densities)} bins of {BIN_UM:g} um, densest {100 * worst:.1f}% at "
      f"({worst_x:.1f}, {worst_y:.1f}), 95th percentile {100 * percentile:.1f}%, limit {100 * MAX_DENSITY:.0f}%")
if worst > MAX_DENSITY:
    print(f"LOOP DENSITY FAIL  densest bin {100 * worst:.1f}% exceeds {100 * MAX_DENSITY:.0f}%")
    sys.exit(1)
print("LOOP DENSITY PASS")
