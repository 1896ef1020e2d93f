# ==============================================================================
# eco_spares.py : spare cell islands on a routed level
# ==============================================================================

# No cell or wire of the routed level moves. Spares take only sites that
# fill held, and only their tie nets are routed, in a scratch copy of the
# level where every other net is special wiring. The settings come from
# scripts/spare.mk.

import bisect
import math
import os
import sys

import odb
from openroad import Design, Tech

D = odb.dbWireDecoder

sys.path.insert(0, os.path.join(os.environ["TCF_ROOT"], "scripts"))
import loop_density  # noqa: E402


def fail(message):
    print(f"[ERROR FLW-0970] eco_spares: {message}")
    sys.exit(1)


# ==============================================================================
# Island contents
# ==============================================================================

# master, count, tie net of every input (0 or 1)
ISLAND = [
    ("INVx2_ASAP7_75t_R", 2, 0),
    ("BUFx2_ASAP7_75t_R", 2, 0),
    ("NAND2xp5_ASAP7_75t_R", 2, 1),
    ("NOR2xp33_ASAP7_75t_R", 2, 0),
    ("AND2x2_ASAP7_75t_R", 1, 1),
    ("OR2x2_ASAP7_75t_R", 1, 0),
    ("AOI22xp5_ASAP7_75t_R", 1, 0),
    ("OAI22xp5_ASAP7_75t_R", 1, 1),
    ("XOR2xp5_ASAP7_75t_R", 1, 0),
    ("XNOR2xp5_ASAP7_75t_R", 1, 0),
    ("FLOP", 2, 0),
    ("ICGx1_ASAP7_75t_R", 1, 0),
]
TIE_LOW  = "TIELOx1_ASAP7_75t_R"
TIE_HIGH = "TIEHIx1_ASAP7_75t_R"
FILLERS  = ["FILLER_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_R"]

# Layers of the spares' pins and their first via. Signal wires on them keep
# WIRE_MARGIN (database units) from every spare, for the M2 end-of-line
# keep-out.
PIN_LAYERS  = ("M1", "V1", "M2")
WIRE_MARGIN = 50

# Every standard cell must stand within REACH_UM of an island's centre,
# less a margin for the spare report's rounding
REACH_UM = 38.0

# Held wires on the tie nets' layers are drawn wider by TIE_CLEARANCE on
# every side in the scratch copy, so that tie wires keep clear of them: no
# corner of a tie wire then comes within the corner spacing of another net,
# which the router's own check misses. Within PIN_ZONE of a spare the M2
# wires keep their size, or some spare pins could not be reached.
TIE_CLEARANCE = 18
PIN_ZONE      = 100

# The tie nets route within a few passes or not at all
END_ITERATION = 10

# An island's cells stand within the first of ISLAND_UM that finds room,
# around a place that may move up to SEARCH_UM from the centre that the
# cells ask for, in steps of STEP_UM. Compact islands keep the tie nets
# short, which the router needs where other wires crowd.
ISLAND_UM = (3.0, 4.5, 6.0)
SEARCH_UM = 30.0
STEP_UM   = 1.0


def is_fill(inst):
    return inst.getMaster().getType() == "CORE_SPACER"


def is_standard(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")


# ==============================================================================
# Island centres
# ==============================================================================

# k-means over the standard cells, started from a spread of their own
# places, so islands stand where the cells are and the search is repeatable
def cell_points(block):
    points = []
    for inst in block.getInsts():
        if is_standard(inst):
            box = inst.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return sorted(points)


def island_centres(points, count):
    if len(points) < count:
        fail(f"{len(points)} standard cells cannot hold {count} islands")
    step = len(points) / count
    centres = [points[int(step * (i + 0.5))] for i in range(count)]
    sample = points[::max(1, len(points) // 10000)]
    for _ in range(20):
        sums = [[0, 0, 0] for _ in centres]
        for x, y in sample:
            best = min(range(len(centres)), key=lambda i: (centres[i][0] - x) ** 2 + (centres[i][1] - y) ** 2)
            sums[best][0] += x
            sums[best][1] += y
            sums[best][2] += 1
        centres = [(s[0] // s[2], s[1] // s[2]) if s[2] else c for s, c in zip(sums, centres)]
    return centres


# The standard cell farthest from every island, and its distance
def farthest(points, islands):
    places = [island_place(placed) for _, _, placed in islands]
    best = (0.0, None)
    for x, y in points:
        distance = min(math.hypot(x - px, y - py) for px, py in places)
        if distance > best[0]:
            best = (distance, (x, y))
    return best


def island_place(placed):
    xs = [x + master.getWidth() / 2 for master, _, (_, x) in placed]
    ys = [run.y + master.getHeight() / 2 for master, _, (run, _) in placed]
    return sum(xs) / len(xs), sum(ys) / len(ys)


# ==============================================================================
# Free sites
# ==============================================================================

class Run:
    """Fill cells side by side in one row, as free intervals."""

    def __init__(self, row, fills):
        self.row = row
        self.fills = fills
        self.y = fills[0].getLocation()[1]
        self.orient = fills[0].getOrient()
        self.avoid = []
        self.origin = fills[0].getBBox().xMin()
        self.free = [(self.origin, fills[-1].getBBox().xMax())]
        self.update()

    def update(self):
        self.longest = max((b - a for a, b in self.free), default=0)


class Rows:
    """Runs by row, for the search around a place."""

    def __init__(self, runs):
        self.runs = {}
        for run in runs:
            self.runs.setdefault(run.y, []).append(run)
        self.ys = sorted(self.runs)


# Free intervals of a run less the x-extent of signal wires on the layers
# that reach the spares' pins, so each spare has its pin layer to itself
def clear_wired(runs, wired, height):
    for run in runs:
        near = set()
        for row in {run.y // height, (run.y + height - 1) // height}:
            near.update(wired.get(row, []))
        spans = sorted((x0 - WIRE_MARGIN, x1 + WIRE_MARGIN) for x0, y0, x1, y1 in near
                       if y0 < run.y + height and y1 > run.y)
        free = []
        for a, b in run.free:
            for x0, x1 in spans:
                if x1 <= a or x0 >= b:
                    continue
                if x0 > a:
                    free.append((a, x0))
                a = max(a, x1)
            if b > a:
                free.append((a, b))
        run.free = free
        run.update()


def fill_runs(block, blocked):
    by_row = {}
    for inst in block.getInsts():
        if is_fill(inst):
            by_row.setdefault(inst.getLocation()[1], []).append(inst)
    runs = []
    for y, fills in by_row.items():
        fills.sort(key=lambda inst: inst.getBBox().xMin())
        group = []
        for inst in fills:
            box = inst.getBBox()
            if any(box.xMin() < b[2] and box.xMax() > b[0] and box.yMin() < b[3] and box.yMax() > b[1]
                   for b in blocked):
                if group:
                    runs.append(Run(y, group))
                group = []
                continue
            if group and group[-1].getBBox().xMax() != box.xMin():
                runs.append(Run(y, group))
                group = []
            group.append(inst)
        if group:
            runs.append(Run(y, group))
    return runs


def keep_out_boxes(block, edge, loop):
    die = block.getDieArea()
    boxes = [
        (die.xMin(), die.yMin(), die.xMin() + edge, die.yMax()),
        (die.xMax() - edge, die.yMin(), die.xMax(), die.yMax()),
        (die.xMin(), die.yMin(), die.xMax(), die.yMin() + edge),
        (die.xMin(), die.yMax() - edge, die.xMax(), die.yMax()),
    ]
    preferred = []
    if loop:
        for x0, y0, size in loop_density.loop_bin_boxes(block):
            boxes.append((x0, y0, x0 + size, y0 + size))
            preferred.append((x0 - size, y0 - size, x0 + 2 * size, y0 + 2 * size))
    return boxes, preferred


# The ECO's cells go in beside the loop and make loop bins of their
# neighbours, so islands keep out of the bins next to a loop bin unless the
# reach needs one there
def mark_avoided(runs, preferred):
    for run in runs:
        height = run.fills[0].getBBox().yMax() - run.y
        run.avoid = sorted((x0, x1) for x0, y0, x1, y1 in preferred if y0 < run.y + height and y1 > run.y)


def segments(a, b, avoid):
    """Parts of the interval (a, b) outside the intervals to avoid."""
    parts = []
    for x0, x1 in avoid:
        if x1 <= a or x0 >= b:
            continue
        if x0 > a:
            parts.append((a, x0))
        a = max(a, x1)
    if b > a:
        parts.append((a, b))
    return parts


def place_cell(rows, centre, width, site, radius, strict):
    """Nearest free interval of the runs to the centre that takes the width."""
    best = None
    cx, cy = centre
    reach = int(radius * 1000)
    near = rows.ys[bisect.bisect_left(rows.ys, cy - reach):bisect.bisect_right(rows.ys, cy + reach)]
    for run in (run for y in near for run in rows.runs[y] if run.longest >= width):
        dy = abs(run.y - cy)
        for index, (a, b) in enumerate(run.free):
            for part_a, part_b in (segments(a, b, run.avoid) if strict else [(a, b)]):
                low = run.origin + -(-(part_a - run.origin) // site) * site
                high = run.origin + ((part_b - width - run.origin) // site) * site
                if high < low:
                    continue
                x = run.origin + ((cx - width // 2 - run.origin) // site) * site
                x = min(max(x, low), high)
                cost = abs(x + width // 2 - cx) + dy
                if best is None or cost < best[0]:
                    best = (cost, run, index, x)
    if best is None or best[0] > reach:
        return None
    _, run, index, x = best
    undo = (run, list(run.free))
    a, b = run.free.pop(index)
    run.free[index:index] = [part for part in ((a, x), (x + width, b)) if part[1] > part[0]]
    run.update()
    return run, x, undo


# Places to try for an island, nearest to its centre first
def candidates(centre):
    step = int(STEP_UM * 1000)
    rings = int(SEARCH_UM / STEP_UM)
    places = [(centre[0] + i * step, centre[1] + j * step)
              for i in range(-rings, rings + 1) for j in range(-rings, rings + 1)]
    places.sort(key=lambda p: ((p[0] - centre[0]) ** 2 + (p[1] - centre[1]) ** 2, p))
    return places


# ==============================================================================
# Islands
# ==============================================================================

def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(f"{inst.getMaster().getName()} has no pin {pin}")
    iterm.connect(net)


# An island that asks for a place takes one outside the avoided bins or is
# left out. One that the reach needs may take the avoided bins as well.
def build_islands(block, centres, runs, flop, first=0, needed=False):
    rows = Rows(runs)
    db = block.getDataBase()
    site = block.getRows()[0].getSite().getWidth()

    # Each spare keeps twice the flow's detailed placement padding on both
    # sides, since the placement check wants the padding of both neighbours
    pad = 2 * int(os.environ.get("CELL_PAD_IN_SITES_DETAIL_PLACEMENT", "0")) * site
    masters = [(TIE_LOW, None), (TIE_HIGH, None)]
    for name, count, tie in ISLAND:
        masters += [(name if name != "FLOP" else flop, tie)] * count
    masters.sort(key=lambda item: -db.findMaster(item[0]).getWidth())
    islands = []
    for centre in centres:
        number = first + len(islands)
        modes = (True, False) if needed else (True,)
        for strict, radius, place in ((strict, radius, place) for strict in modes
                                      for radius in ISLAND_UM for place in candidates(centre)):
            placed = []
            for name, tie in masters:
                master = db.findMaster(name)
                where = place_cell(rows, place, master.getWidth() + 2 * pad, site, radius, strict)
                if where is None:
                    break
                run, x, undo = where
                placed.append((master, tie, (run, x + pad, undo)))
            if len(placed) == len(masters):
                break
            for _, _, (_, _, (run, free)) in reversed(placed):
                run.free = free
                run.update()
        else:
            if not needed:
                print(f"eco_spares: no room for an island near ({centre[0] / 1000:.1f}, {centre[1] / 1000:.1f}) um")
                continue
            fail(f"island {number} finds no free sites within {SEARCH_UM:g} um of "
                 f"({centre[0] / 1000:.1f}, {centre[1] / 1000:.1f}) um")
        islands.append((number, place, [(master, tie, (run, x)) for master, tie, (run, x, _) in placed]))
    return islands


def commit_islands(block, islands):
    tie_nets = []
    created = []
    for number, _, placed in islands:
        low = odb.dbNet_create(block, f"spare_{number}_tie0")
        high = odb.dbNet_create(block, f"spare_{number}_tie1")
        tie_nets += [low, high]
        for index, (master, tie, (run, x)) in enumerate(placed):
            inst = odb.dbInst_create(block, master, f"spare_{number}_{index}")
            inst.setOrient(run.orient)
            inst.setLocation(x, run.y)
            inst.setPlacementStatus("FIRM")
            if master.getName() == TIE_LOW:
                connect(inst, "L", low)
            elif master.getName() == TIE_HIGH:
                connect(inst, "H", high)
            else:
                for mterm in master.getMTerms():
                    if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND"):
                        connect(inst, mterm.getName(), high if tie else low)
            created.append(inst)
    return tie_nets, created


# Fill cells under the spares go, and the rest of their sites is filled again
def refill(block, runs, islands):
    db = block.getDataBase()
    fillers = sorted((db.findMaster(name) for name in FILLERS), key=lambda m: -m.getWidth())
    spans = {}
    for number, _, placed in islands:
        for master, _, (run, x) in placed:
            spans.setdefault(id(run), (run, []))[1].append((x, x + master.getWidth()))
    removed = 0
    added = 0
    for run, used in spans.values():
        for fill in run.fills:
            box = fill.getBBox()
            hit = [(a, b) for a, b in used if a < box.xMax() and b > box.xMin()]
            if not hit:
                continue
            left = box.xMin()
            gaps = []
            for a, b in sorted(hit):
                if a > left:
                    gaps.append((left, a))
                left = max(left, b)
            if left < box.xMax():
                gaps.append((left, box.xMax()))
            orient = fill.getOrient()
            y = fill.getLocation()[1]
            odb.dbInst_destroy(fill)
            removed += 1
            for a, b in gaps:
                x = a
                while x < b:
                    master = next(m for m in fillers if m.getWidth() <= b - x)
                    inst = odb.dbInst_create(block, master, f"spare_fill_{added}")
                    inst.setOrient(orient)
                    inst.setLocation(x, y)
                    inst.setPlacementStatus("PLACED")
                    x += master.getWidth()
                    added += 1
    return removed, added


# ==============================================================================
# Wires as special wiring
# ==============================================================================

def layer_width(layer, rule):
    if rule is not None:
        return rule.getWidth()
    return layer.getWidth()


def via_boxes(via, x, y):
    return [(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer() is not None]


def segment_box(p, q, ext_p, ext_q, half):
    (x1, y1), (x2, y2) = p, q
    if y1 == y2:
        if x1 > x2:
            (x1, ext_p), (x2, ext_q) = (x2, ext_q), (x1, ext_p)
        return (x1 - ext_p, y1 - half, x2 + ext_q, y1 + half)
    if x1 > x2 or y1 > y2:
        (y1, ext_p), (y2, ext_q) = (y2, ext_q), (y1, ext_p)
    return (x1 - half, min(y1, y2) - ext_p, x1 + half, max(y1, y2) + ext_q)


def wire_shapes(wire):
    """Rectangles (layer, x0, y0, x1, y1) of a regular wire."""
    shapes = []
    points = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = rule = last = None
    last_ext = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return shapes
        jid = decoder.getJunctionId()
        if op == D.PATH:
            layer, rule, last = decoder.getLayer(), None, None
        elif op == D.JUNCTION:
            layer, rule = decoder.getLayer(), None
            last, last_ext = points[decoder.getJunctionValue()]
        elif op == D.RULE:
            rule = decoder.getRule()
        elif op in (D.POINT, D.POINT_EXT):
            width = layer_width(layer, rule)
            if op == D.POINT:
                x, y = decoder.getPoint()
                ext = width // 2
            else:
                x, y, ext = decoder.getPoint_ext()
            if last is not None and (x, y) != last:
                shapes.append((layer,) + segment_box(last, (x, y), last_ext, ext, width // 2))
            elif last is not None or op == D.POINT_EXT:
                shapes.append((layer, x - max(ext, width // 2), y - max(ext, width // 2),
                               x + max(ext, width // 2), y + max(ext, width // 2)))
            last, last_ext = (x, y), ext
            points[jid] = (last, ext)
        elif op in (D.TECH_VIA, D.VIA):
            via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
            shapes += via_boxes(via, *last)
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            points[jid] = (last, layer_width(layer, None) // 2)
            last_ext = layer_width(layer, None) // 2
        elif op == D.RECT:
            dx0, dy0, dx1, dy1 = (wire.getData(jid + i) for i in range(4))
            shapes.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
        elif op in (D.ITERM, D.BTERM):
            continue
        else:
            fail(f"opcode {op} in {wire.getNet().getName()} is not handled")


def signal_shapes(block):
    shapes = {}
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            shapes[net.getName()] = wire_shapes(net.getWire())
            if any(x0 >= x1 or y0 >= y1 for _, x0, y0, x1, y1 in shapes[net.getName()]):
                fail(f"a shape of {net.getName()} has no area")
    return shapes


# Wire shapes on the given layers, by row
def wired_rows(shapes, layers, height):
    rows = {}
    for net_shapes in shapes.values():
        for layer, x0, y0, x1, y1 in net_shapes:
            if layer.getName() in layers:
                for row in range(y0 // height, (y1 - 1) // height + 1):
                    rows.setdefault(row, []).append((x0, y0, x1, y1))
    return rows


# Zones around the spares, on a grid of GRID units, where held wires keep
# their drawn size so that the spares' pins stay within reach
GRID = 2000


def spare_zones(cells):
    zones = {}
    for inst in cells:
        box = inst.getBBox()
        zone = (box.xMin() - PIN_ZONE, box.yMin() - PIN_ZONE, box.xMax() + PIN_ZONE, box.yMax() + PIN_ZONE)
        for gx in range(zone[0] // GRID, zone[2] // GRID + 1):
            for gy in range(zone[1] // GRID, zone[3] // GRID + 1):
                zones.setdefault((gx, gy), []).append(zone)
    return zones


def near_spare(zones, x0, y0, x1, y1):
    for gx in range(x0 // GRID, x1 // GRID + 1):
        for gy in range(y0 // GRID, y1 // GRID + 1):
            for zx0, zy0, zx1, zy1 in zones.get((gx, gy), []):
                if x0 < zx1 and x1 > zx0 and y0 < zy1 and y1 > zy0:
                    return True
    return False


def hold_as_special(block, keep, all_shapes, wide_layers, zones):
    held = 0
    for net in block.getNets():
        net.clearGuides()
        if net.isSpecial() or net.getName() in keep:
            continue
        wire = net.getWire()
        if wire is not None:
            shapes = all_shapes[net.getName()]
            swire = odb.dbSWire_create(net, "ROUTED")
            for layer, x0, y0, x1, y1 in shapes:
                grow = 0
                if layer.getName() in wide_layers and (layer.getName() != PIN_LAYERS[-1]
                                                       or not near_spare(zones, x0, y0, x1, y1)):
                    grow = TIE_CLEARANCE
                odb.dbSBox_create(swire, layer, x0 - grow, y0 - grow, x1 + grow, y1 + grow, "NONE")
            odb.dbWire_destroy(wire)
            held += 1
        net.setSpecial()
    return held


# ==============================================================================
# Tie nets into the real database
# ==============================================================================

def copy_wire(source, target, tech):
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target))
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    new_id = {}
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        jid = decoder.getJunctionId()
        if op == D.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif op == D.JUNCTION:
            encoder.newPath(new_id[decoder.getJunctionValue()], decoder.getWireType())
        elif op == D.POINT:
            new_id[jid] = encoder.addPoint(*decoder.getPoint())
        elif op == D.POINT_EXT:
            new_id[jid] = encoder.addPoint(*decoder.getPoint_ext())
        elif op == D.TECH_VIA:
            new_id[jid] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif op == D.RECT:
            encoder.addRect(*(source.getData(jid + i) for i in range(4)))
        elif op in (D.ITERM, D.BTERM, D.RULE):
            continue
        else:
            fail(f"opcode {op} in the tie net {target.getName()} is not handled")
    encoder.end()


# ==============================================================================
# Main
# ==============================================================================

def main():
    start = os.environ["TCF_SPARE_START"]
    results = os.environ["RESULTS_DIR"]
    count = int(os.environ["TCF_SPARE_ISLANDS"])
    flop = os.environ["TCF_SPARE_FLOP"]
    edge = int(float(os.environ.get("TCF_SPARE_EDGE_UM", "3")) * 1000)
    loop = os.environ.get("TCF_SPARE_LOOP", "0") == "1"
    layers = os.environ.get("TCF_SPARE_LAYERS", "M2-M3")
    placed_odb = os.path.join(results, "6_0_spare_placed.odb")

    # Placement of the islands
    tech = Tech()
    design = Design(tech)
    design.readDb(start)
    block = design.getBlock()
    if block.getDbUnitsPerMicron() != 1000:
        fail("the coordinates here assume 1000 database units a micron")
    # Fill stays movable, so that a later ECO can take it out
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            fail(f"{start} already holds {inst.getName()}")
        if not is_fill(inst):
            inst.setPlacementStatus("LOCKED")

    blocked, preferred = keep_out_boxes(block, edge, loop)
    points = cell_points(block)
    centres = island_centres(points, count)
    runs = fill_runs(block, blocked)
    mark_avoided(runs, preferred)
    height = block.getRows()[0].getSite().getHeight()
    shapes = signal_shapes(block)
    clear_wired(runs, wired_rows(shapes, PIN_LAYERS, height), height)
    islands = build_islands(block, centres, runs, flop)

    # More islands where a cell stands too far from every island
    while True:
        distance, point = farthest(points, islands)
        print(f"eco_spares: {len(islands)} islands, farthest standard cell {distance / 1000:.1f} um away")
        if distance <= REACH_UM * 1000:
            break
        islands += build_islands(block, [point], runs, flop, len(islands), needed=True)
    removed, added = refill(block, runs, islands)
    tie_nets, created = commit_islands(block, islands)
    design.evalTclString("global_connect")
    for inst in created:
        inst.setDoNotTouch(True)
    for number, _, placed in islands:
        xs = [x for _, _, (_, x) in placed]
        ys = [run.y for _, _, (run, _) in placed]
        print(f"eco_spares: island {number}: {len(placed)} cells at ({min(xs) / 1000:.3f}, {min(ys) / 1000:.3f})"
              f" to ({max(xs) / 1000:.3f}, {max(ys) / 1000:.3f}) um")
    print(f"eco_spares: {len(islands)} islands, {len(created)} spare cells, {removed} fill cells taken out, "
          f"{added} put back")
    with open(os.path.join(results, "6_0_spare_islands.txt"), "w") as record:
        record.write(f"{len(islands)}\n")
    odb.write_db(block.getDataBase(), placed_odb)

    # Tie nets routed in a scratch copy that holds every other wire
    names = {net.getName() for net in tie_nets}
    low, high = (int(name[1:]) for name in layers.split("-"))
    held = hold_as_special(block, names, shapes, [f"M{level}" for level in range(low, high + 1)],
                           spare_zones(created))
    print(f"eco_spares: {held} routed nets held as special wiring")
    # The router writes new access points at its end, and crashes where it
    # meets those of the routed level's own route
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()

    threads = os.environ.get("NUM_CORES", "4")
    drc = os.path.join(results, "6_0_spare_drc.rpt")
    for command in [f"set_thread_count {threads}",
                    f"set_routing_layers -signal {layers}",
                    "global_route -verbose",
                    f"detailed_route -output_drc {drc} -droute_end_iter {END_ITERATION} -verbose 1"]:
        print(f"eco_spares: {command}")
        if design.evalTclString(f"catch {{{command}}} spare_message") != "0":
            fail(f"{command}: {design.evalTclString('set spare_message')}")
    if os.path.exists(drc) and os.path.getsize(drc) > 0:
        fail(f"the tie nets' detailed route left violations, see {drc}")

    final_db = odb.dbDatabase.create()
    odb.read_db(final_db, placed_odb)
    final_block = final_db.getChip().getBlock()
    final_tech = final_db.getTech()
    for net in tie_nets:
        if net.getWire() is None:
            fail(f"{net.getName()} was not routed")
        copy_wire(net.getWire(), final_block.findNet(net.getName()), final_tech)
    odb.write_db(final_db, os.path.join(results, "6_1_fill.odb"))
    print(f"eco_spares: {len(tie_nets)} tie nets routed on {layers}")


if __name__ == "__main__":
    main()
