# ==============================================================================
# spare_report.py : spare islands of one level and their reach
# ==============================================================================

import argparse
import math
import re
import sys

import odb

# ==============================================================================
# Island contents
# ==============================================================================

# Cells of one island by master, and the tie net of their inputs
MIX = {
    "INVx2_ASAP7_75t_R":    (2, "tie0"),
    "BUFx2_ASAP7_75t_R":    (2, "tie0"),
    "NAND2xp5_ASAP7_75t_R": (2, "tie1"),
    "NOR2xp33_ASAP7_75t_R": (2, "tie0"),
    "AND2x2_ASAP7_75t_R":   (1, "tie1"),
    "OR2x2_ASAP7_75t_R":    (1, "tie0"),
    "AOI22xp5_ASAP7_75t_R": (1, "tie0"),
    "OAI22xp5_ASAP7_75t_R": (1, "tie1"),
    "XOR2xp5_ASAP7_75t_R":  (1, "tie0"),
    "XNOR2xp5_ASAP7_75t_R": (1, "tie0"),
    "SDFHx1_ASAP7_75t_L":   (2, "tie0"),
    "ICGx1_ASAP7_75t_R":    (1, "tie0"),
    "TIELOx1_ASAP7_75t_R":  (1, None),
    "TIEHIx1_ASAP7_75t_R":  (1, None),
}
TIE_PIN = {"TIELOx1_ASAP7_75t_R": ("L", "tie0"), "TIEHIx1_ASAP7_75t_R": ("H", "tie1")}

SPARE = re.compile(r"spare_(\d+)_(\d+)")
NOT_COUNTED = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--name", required=True, help="level and revision, for the report")
parser.add_argument("--islands", type=int, required=True, help="islands the level must hold")
parser.add_argument("--reach-um", type=float, default=40.0, help="largest distance from a cell to an island")
parser.add_argument("--places", help="file to write each island's place into, 'x y' in um a line")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"SPARES FAIL  {args.name}: cannot read {args.odb}")
block = chip.getBlock()
unit = block.getDbUnitsPerMicron()
errors = []

# ==============================================================================
# Islands
# ==============================================================================

islands = {}
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in NOT_COUNTED:
        continue
    match = SPARE.fullmatch(inst.getName())
    if match:
        islands.setdefault(int(match.group(1)), []).append(inst)
    else:
        cells += 1

rows = []
for number in sorted(islands):
    members = islands[number]
    names = {}
    for inst in members:
        names.setdefault(inst.getMaster().getName(), []).append(inst)
    for master, (count, _) in MIX.items():
        if len(names.get(master, [])) != count:
            errors.append(f"island {number} holds {len(names.get(master, []))} {master}, not {count}")
    for master in names:
        if master not in MIX:
            errors.append(f"island {number} holds a {master}, which no island has")

    ties = {"tie0": block.findNet(f"spare_{number}_tie0"), "tie1": block.findNet(f"spare_{number}_tie1")}
    loads = {"tie0": 0, "tie1": 0}
    for inst in members:
        master = inst.getMaster().getName()
        if not inst.isDoNotTouch():
            errors.append(f"{inst.getName()} is not dont_touch")
        if not inst.isPlaced():
            errors.append(f"{inst.getName()} is not placed")
        if master in TIE_PIN:
            pin, tie = TIE_PIN[master]
            net = inst.findITerm(pin).getNet()
            if net is None or ties[tie] is None or net.getName() != ties[tie].getName():
                errors.append(f"{inst.getName()}/{pin} does not drive spare_{number}_{tie}")
            continue
        tie = MIX.get(master, (0, "tie0"))[1]
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            net = iterm.getNet()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            if mterm.getIoType() == "OUTPUT":
                if net is not None:
                    errors.append(f"{inst.getName()}/{mterm.getName()} drives {net.getName()}")
            elif net is None:
                errors.append(f"{inst.getName()}/{mterm.getName()} is floating")
            elif ties[tie] is None or net.getName() != ties[tie].getName():
                errors.append(f"{inst.getName()}/{mterm.getName()} is on {net.getName()}, not spare_{number}_{tie}")
            else:
                loads[tie] += 1
    for tie, net in ties.items():
        if net is not None and net.getWire() is None:
            errors.append(f"spare_{number}_{tie} is not routed")

    boxes = [inst.getBBox() for inst in members]
    x = sum((b.xMin() + b.xMax()) / 2 for b in boxes) / len(boxes) / unit
    y = sum((b.yMin() + b.yMax()) / 2 for b in boxes) / len(boxes) / unit
    spread = max(math.hypot((b.xMin() + b.xMax()) / 2 / unit - x, (b.yMin() + b.yMax()) / 2 / unit - y)
                 for b in boxes)
    rows.append((number, x, y, spread, len(members), loads["tie0"], loads["tie1"]))

if len(islands) != args.islands:
    errors.append(f"{len(islands)} islands, {args.islands} expected")

# ==============================================================================
# Reach
# ==============================================================================

far = (0.0, None)
places = [(row[1], row[2]) for row in rows]
if places:
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in NOT_COUNTED or SPARE.fullmatch(inst.getName()):
            continue
        box = inst.getBBox()
        cx = (box.xMin() + box.xMax()) / 2 / unit
        cy = (box.yMin() + box.yMax()) / 2 / unit
        nearest = min(math.hypot(cx - px, cy - py) for px, py in places)
        if nearest > far[0]:
            far = (nearest, inst.getName())
    if far[0] > args.reach_um:
        errors.append(f"{far[1]} stands {far[0]:.1f} um from the nearest island, more than {args.reach_um:g} um")
else:
    errors.append("no island to measure the reach from")

# ==============================================================================
# Report
# ==============================================================================

spare_cells = sum(row[4] for row in rows)
print(f"spares of {args.name} in {args.odb}")
print(f"{'island':>6} {'x (um)':>9} {'y (um)':>9} {'spread (um)':>12} {'cells':>6} {'tie0 pins':>10} {'tie1 pins':>10}")
for number, x, y, spread, count, low, high in rows:
    print(f"{number:>6} {x:>9.2f} {y:>9.2f} {spread:>12.2f} {count:>6} {low:>10} {high:>10}")
print(f"islands {len(rows)}, spare cells {spare_cells}, standard cells without spares {cells:,}, "
      f"with spares {cells + spare_cells:,} ({100.0 * spare_cells / max(1, cells + spare_cells):.2f}% spares)")
print(f"largest distance from a standard cell to its nearest island: {far[0]:.1f} um ({far[1]}), "
      f"limit {args.reach_um:g} um")
if args.places:
    with open(args.places, "w") as places_file:
        for row in rows:
            places_file.write(f"{row[1]:.2f} {row[2]:.2f}\n")
for error in errors:
    print(f"FAIL: {error}")
if errors:
    print(f"SPARES FAIL  {args.name}: {len(errors)} faults")
    sys.exit(1)
print(f"SPARES PASS  {args.name}")
