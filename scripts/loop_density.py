# ==============================================================================
# loop_density.py : bank placement density ahead of the ECO
# ==============================================================================

import argparse
import re
import sys

import odb

# ==============================================================================
# Target
# ==============================================================================

# The ECO's gates and flop go in beside the loop logic, so no 5 x 5 um bin
# that holds loop logic may fill more than 65% of its free area with cells.
# Spare islands keep out of those bins altogether.
BIN_UM        = 5.0
MAX_DENSITY   = 0.65
MACRO_HALO_UM = 1.0
SPARE         = re.compile(r"spare_\d+_\d+")


class Failure(Exception):
    pass


# ==============================================================================
# Bins
# ==============================================================================

class Bins:
    def __init__(self, block):
        unit = block.getDbUnitsPerMicron()
        self.core = block.getCoreArea()
        self.step = int(BIN_UM * unit)
        halo = int(MACRO_HALO_UM * unit)
        self.columns = self.core.dx() // self.step
        self.rows = self.core.dy() // self.step
        self.used = [[0.0] * self.columns for _ in range(self.rows)]
        self.macros = []
        for inst in block.getInsts():
            master = inst.getMaster()
            box = inst.getBBox()
            if master.isBlock():
                self.macros.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
                continue
            if master.getType() in ("CORE_SPACER", "ENDCAP", "CORE_WELLTAP") or master.isFiller():
                continue
            for row, column, overlap in self.overlaps(box):
                self.used[row][column] += overlap

    def origin(self, row, column):
        return self.core.xMin() + column * self.step, self.core.yMin() + row * self.step

    def overlaps(self, box):
        step = self.step
        for row in range(max(0, (box.yMin() - self.core.yMin()) // step),
                         min(self.rows, (box.yMax() - self.core.yMin()) // step + 1)):
            for column in range(max(0, (box.xMin() - self.core.xMin()) // step),
                                min(self.columns, (box.xMax() - self.core.xMin()) // step + 1)):
                x0, y0 = self.origin(row, column)
                overlap_x = min(box.xMax(), x0 + step) - max(box.xMin(), x0)
                overlap_y = min(box.yMax(), y0 + step) - max(box.yMin(), y0)
                if overlap_x > 0 and overlap_y > 0:
                    yield row, column, overlap_x * overlap_y

    # A bin's free area is what the macros and their halos leave of it
    def free_area(self, x0, y0):
        step = self.step
        blocked = 0
        for m in self.macros:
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


def loop_cells(block):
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
        raise Failure("no memory read or write pins found")
    cells = cone(read_pins, True) & cone(write_pins, False)
    if not cells:
        raise Failure("no logic between read data and write pins")
    return cells


# Bins (row, column) that hold the centre of a loop cell
def loop_bins(block, bins, cells):
    found = set()
    for name in cells:
        box = block.findInst(name).getBBox()
        centre_x = (box.xMin() + box.xMax()) // 2
        centre_y = (box.yMin() + box.yMax()) // 2
        row = (centre_y - bins.core.yMin()) // bins.step
        column = (centre_x - bins.core.xMin()) // bins.step
        if 0 <= row < bins.rows and 0 <= column < bins.columns:
            found.add((row, column))
    return found


# Corner and size of every loop bin, for the spare stage
def loop_bin_boxes(block):
    bins = Bins(block)
    return [bins.origin(row, column) + (bins.step,) for row, column in loop_bins(block, bins, loop_cells(block))]


# ==============================================================================
# Result
# ==============================================================================

def main():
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

    try:
        cells = loop_cells(block)
    except Failure as error:
        sys.exit(f"LOOP DENSITY FAIL  {error}")
    bins = Bins(block)
    found = loop_bins(block, bins, cells)

    # Bins with less than a quarter free are too small to judge
    densities = []
    for row, column in found:
        x0, y0 = bins.origin(row, column)
        free = bins.free_area(x0, y0)
        if free >= bins.step * bins.step / 4:
            densities.append((bins.used[row][column] / free, x0 / unit, y0 / unit))
    if not densities:
        sys.exit("LOOP DENSITY FAIL  no loop bin with free area")

    spares = [inst for inst in block.getInsts() if SPARE.fullmatch(inst.getName())]
    in_loop = [inst.getName() for inst in spares
               if any((row, column) in found for row, column, _ in bins.overlaps(inst.getBBox()))]

    densities.sort()
    worst, worst_x, worst_y = densities[-1]
    percentile = densities[int(0.95 * (len(densities) - 1))][0]
    print(f"loop density: {len(cells)} loop cells in {len(densities)} bins of {BIN_UM:g} um, densest {100 * worst:.1f}% at "
          f"({worst_x:.1f}, {worst_y:.1f}), 95th percentile {100 * percentile:.1f}%, limit {100 * MAX_DENSITY:.0f}%")
    print(f"loop density: {len(spares)} spare cells, {len(in_loop)} of them in a loop bin")
    status = 0
    if worst > MAX_DENSITY:
        print(f"LOOP DENSITY FAIL  densest bin {100 * worst:.1f}% exceeds {100 * MAX_DENSITY:.0f}%")
        status = 1
    if in_loop:
        print(f"LOOP DENSITY FAIL  spare cells in loop bins: {', '.join(sorted(in_loop)[:10])}")
        status = 1
    if status:
        sys.exit(1)
    print("LOOP DENSITY PASS")


if __name__ == "__main__":
    main()
