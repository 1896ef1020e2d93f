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

# Line kinds of a metal stage's spare map
MAP_KINDS = ("spare", "net", "clock", "scan", "scan_enable", "read", "reset", "register")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--name", required=True, help="level and revision, for the report")
parser.add_argument("--islands", type=int, required=True, help="islands the level must hold")
parser.add_argument("--reach-um", type=float, default=40.0, help="largest distance from a cell to an island")
parser.add_argument("--places", help="file to write each island's place into, 'x y' in um a line")
parser.add_argument("--map", help="record of the spares that a metal change used (map.txt of the metal stage)")
parser.add_argument("--used-places", help="file to write the place of each island with a used spare into")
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

def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


# A spare is used once an input leaves its island's tie nets or its output
# drives a net. A floating input alone does not count as use.
def is_used(inst, tie_names):
    for iterm in signal_pins(inst):
        net = iterm.getNet()
        if net is None:
            continue
        if iterm.getMTerm().getIoType() == "OUTPUT" or net.getName() not in tie_names:
            return True
    return False


def has_load(net, source):
    if list(net.getBTerms()):
        return True
    return any(iterm.isInputSignal() and iterm.getInst().getName() != source.getInst().getName()
               for iterm in net.getITerms())


islands = {}
used = {}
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
    tie_names = {net.getName(): tie for tie, net in ties.items() if net is not None}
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

        # Used spares
        if is_used(inst, tie_names):
            used.setdefault(number, []).append(inst)
            for iterm in signal_pins(inst):
                mterm = iterm.getMTerm()
                net = iterm.getNet()
                if mterm.getIoType() == "OUTPUT":
                    if net is None:
                        errors.append(f"{inst.getName()}/{mterm.getName()} of a used spare drives nothing")
                    elif not has_load(net, iterm):
                        errors.append(f"{inst.getName()}/{mterm.getName()} of a used spare drives "
                                      f"{net.getName()}, which has no load")
                elif net is None:
                    errors.append(f"{inst.getName()}/{mterm.getName()} is floating")
                elif net.getName() in tie_names:
                    loads[tie_names[net.getName()]] += 1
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
# Spares used by a metal change
# ==============================================================================

def short_master(name):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", name)


if args.map:
    listed = {}
    try:
        with open(args.map) as record:
            lines = record.read().splitlines()
    except OSError as error:
        errors.append(f"cannot read the spare map {args.map}: {error}")
        lines = None
    for line_number, line in enumerate(lines or [], start=1):
        fields = line.split("\t")
        if fields[0] == "spare" and len(fields) == 5:
            listed[fields[2]] = (fields[1], fields[3])
        elif fields[0] not in MAP_KINDS or len(fields) < 2:
            errors.append(f"{args.map} line {line_number} not understood: {line.strip()}")
    if lines is not None and not listed:
        errors.append(f"{args.map} lists no used spare")
    found = {inst.getName(): inst for members in used.values() for inst in members}
    for name in sorted(set(found) - set(listed)):
        errors.append(f"{name} is used but {args.map} does not list it")
    for name in sorted(set(listed) - set(found)):
        errors.append(f"{args.map} lists {name}, which is not used in {args.odb}")
    for name in sorted(set(found) & set(listed)):
        island, master = listed[name]
        if SPARE.fullmatch(name).group(1) != island or found[name].getMaster().getName() != master:
            errors.append(f"{args.map} gives {name} as a {master} of island {island}, "
                          f"the layout has a {found[name].getMaster().getName()}")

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

logic_cells = sum(count for master, (count, tie) in MIX.items() if tie is not None)
used_count = sum(len(members) for members in used.values())
if used:
    print(f"spares used by a metal change, of {logic_cells} logic cells an island")
    print(f"{'island':>6} {'used':>5} {'left':>5}  used cells")
    for number in sorted(islands):
        members = sorted(used.get(number, []), key=lambda inst: int(SPARE.fullmatch(inst.getName()).group(2)))
        listing = ", ".join(f"{inst.getName()} {short_master(inst.getMaster().getName())}" for inst in members)
        print(f"{number:>6} {len(members):>5} {logic_cells - len(members):>5}  {listing}".rstrip())
    print(f"used spares {used_count} of {logic_cells * len(islands)}, in islands "
          f"{', '.join(str(number) for number in sorted(used))}")
if args.places:
    with open(args.places, "w") as places_file:
        for row in rows:
            places_file.write(f"{row[1]:.2f} {row[2]:.2f}\n")
if args.used_places:
    with open(args.used_places, "w") as places_file:
        for row in rows:
            if row[0] in used:
                places_file.write(f"{row[1]:.2f} {row[2]:.2f}\n")
for error in errors:
    print(f"FAIL: {error}")
if errors:
    print(f"SPARES FAIL  {args.name}: {len(errors)} faults")
    sys.exit(1)
print(f"SPARES PASS  {args.name}")
