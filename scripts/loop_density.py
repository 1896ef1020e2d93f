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
# that holds loop logic may fill more than 65% of its free area with cells.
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


# A bin's free area is what the macros and their halos leave of it. Bins
# with less than a quarter free are too small to judge.
def free_area(x0, y0):
    blocked = 0
    for m in macros:
        overlap_x = min(x0 + step, m[2]) - max(x0, m[0])
        overlap_y = min(y0 + step, m[3]) - max(y0, m[1])
        if overlap_x > 0 and overlap_y > 0:
            blocked += overlap_x * overlap_y
    return step * step - blocked


# ==============================================================================
# Loop cells
# ==============================================================================

# The loop is the logic between the memories' read data and their write
# pins: the forward cone of the read data met with the backward cone of the
# write pins, through combinational cells only.
def is_sequential(inst):
    return inst.getMaster().isBlock() or inst.getMaster().isSequential()


def cone(start_iterms, forward):
    seen = set()
    frontier = list(start_iterms)
    while frontier:
        iterm = frontier.pop()
        net = iterm.getNet()
        if net is None:
            continue
        for other in net.getITerms():
            if forward == other.isInputSignal() and other.getInst().getName() not in seen:
                inst = other.getInst()
                if is_sequential(inst):
                    continue
                seen.add(inst.getName())
                wanted = (lambda t: t.isOutputSignal()) if forward else (lambda t: t.isInputSignal())
                frontier.extend(t for t in inst.getITerms() if wanted(t))
    return seen


read_pins = []
write_pins = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if iterm.isOutputSignal():
                read_pins.append(iterm)
            elif name.startswith(("wd", "wmask", "wdata")):
                write_pins.append(iterm)
if not read_pins or not write_pins:
    sys.exit("LOOP DENSITY FAIL  no memory read or write pins found")

loop_cells = cone(read_pins, True) & cone(write_pins, False)
if not loop_cells:
    sys.exit("LOOP DENSITY FAIL  no logic between read data and write pins")

loop_bins = set()
for name in loop_cells:
    box = block.findInst(name).getBBox()
    centre_x = (box.xMin() + box.xMax()) // 2
    centre_y = (box.yMin() + box.yMax()) // 2
    loop_bins.add(((centre_y - core.yMin()) // step, (centre_x - core.xMin()) // step))

densities = []
for row, column in loop_bins:
    if 0 <= row < rows and 0 <= column < columns:
        x0 = core.xMin() + column * step
        y0 = core.yMin() + row * step
        free = free_area(x0, y0)
        if free >= step * step / 4:
            densities.append((used[row][column] / free, x0 / unit, y0 / unit))

if not densities:
    sys.exit("LOOP DENSITY FAIL  no loop bin with free area")

# ==============================================================================
# Result
# ==============================================================================

densities.sort()
worst, worst_x, worst_y = densities[-1]
percentile = densities[int(0.95 * (len(densities) - 1))][0]
print(f"loop density: {len(loop_cells)} loop cells in {len(densities)} bins of {BIN_UM:g} um, densest {100 * worst:.1f}% at "
      f"({worst_x:.1f}, {worst_y:.1f}), 95th percentile {100 * percentile:.1f}%, limit {100 * MAX_DENSITY:.0f}%")
if worst > MAX_DENSITY:
    print(f"LOOP DENSITY FAIL  densest bin {100 * worst:.1f}% exceeds {100 * MAX_DENSITY:.0f}%")
    sys.exit(1)
print("LOOP DENSITY PASS")
