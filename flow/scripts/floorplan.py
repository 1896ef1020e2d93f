# ==============================================================================
# floorplan.py : macro, pin and blockage placement by query
# ==============================================================================

import argparse
import heapq
import re
import sys

import odb

# ==============================================================================
# Settings
# ==============================================================================

# Loop channel width as a share of the core width
CHANNEL_SHARE = 0.15

# Hold buffer strip along every macro pin edge
PIN_STRIP_UM      = 4.0
PIN_STRIP_DENSITY = 30

# Loop channels stay below the 65% density ceiling
CHANNEL_DENSITY = 60

MACRO_HALO_UM = 1.0

INTERFACE_ORDER = {
    "bank": ["cfg", "op", "core", "res", "rst", "scan"],
    "warp": ["prev", "cfg", "core", "rst", "scan", "xform", "pt"],
    "top":  ["scan", "core", "ring"],
}

# Top channels and the stretch of edge beside them that stream pins may use
TOP_CHANNEL_UM   = 10.0
TOP_PIN_REACH_UM = 4.0

# place_macro moves each partition by a few nanometres to put its pins on
# the routing tracks, so the rows between banks are kept that much narrower.
TOP_SNAP_UM = 0.1

# Warp tables are told apart by how many registers lie between prev_data and
# their address pins. prev_valid is left out because it also reaches the
# table write strobes through the busy flag.
ADDRESS_DEPTH_LIMIT = 40

SEQUENTIAL_PATTERN = re.compile(r"^(SDF|DFF)")

PIN_EDGE = {"bank": "east"}


def bus_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def snap(value, pitch, origin=0):
    return origin + int(round((value - origin) / pitch)) * pitch


class Floorplan:
    def __init__(self, block):
        self.block  = block
        self.dbu    = block.getDbUnitsPerMicron()
        self.core   = block.getCoreArea()
        self.die    = block.getDieArea()
        self.lines  = []
        self.blockages = []
        self.site_w = block.getRows()[0].getSite().getWidth()
        self.row_h  = block.getRows()[0].getSite().getHeight()

    def um(self, dbu):
        return dbu / self.dbu

    def macros(self):
        found = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        return sorted(found, key=lambda inst: inst.getName())

    def emit(self, text):
        self.lines.append(text)

    # ==========================================================================
    # Macros
    # ==========================================================================

    def place_macro(self, inst, x, y, orient):
        x = snap(x, self.site_w, self.core.xMin())
        y = snap(y, self.row_h, self.core.yMin())
        self.emit(f"place_macro -macro_name {{{inst.getName()}}} "
                  f"-location {{{self.um(x):.3f} {self.um(y):.3f}}} -orientation {orient}")
        return x, y

    @staticmethod
    def snap_down(value, pitch, origin):
        return origin + (value - origin) // pitch * pitch

    def blockage(self, x0, y0, x1, y1, density):
        x0, x1 = max(x0, self.core.xMin()), min(x1, self.core.xMax())
        y0, y1 = max(y0, self.core.yMin()), min(y1, self.core.yMax())
        if x1 <= x0 or y1 <= y0:
            return
        self.blockages.append(f"create_blockage -region {{{self.um(x0):.3f} {self.um(y0):.3f} "
                  f"{self.um(x1):.3f} {self.um(y1):.3f}}} -max_density {density}")

    def group_by_write_enable(self, macros):
        groups = {}
        for inst in macros:
            enable = next((term for term in inst.getITerms()
                           if term.getMTerm().getName() in ("wen_in", "we_in")), None)
            net = enable.getNet() if enable else None
            key = net.getName() if net else inst.getName()
            groups.setdefault(key, []).append(inst)
        return sorted(groups.values(), key=lambda group: group[0].getName())

    def bank_macros(self):
        macros = self.macros()
        columns = self.group_by_write_enable(macros)
        if len(columns) != 4 or any(len(column) != 2 for column in columns):
            sys.exit(f"floorplan: expected four write groups of two macros, found "
                     f"{[len(column) for column in columns]}")

        width  = macros[0].getMaster().getWidth()
        height = macros[0].getMaster().getHeight()
        halo   = int(MACRO_HALO_UM * self.dbu)
        strip  = int(PIN_STRIP_UM * self.dbu)
        channel = int(CHANNEL_SHARE * self.core.dx())

        # Pairs face each other across a loop channel: MY puts the pins on the east edge.
        left = self.core.xMin() + halo
        column_x = [left,
                    left + width + channel,
                    left + 2 * width + channel + 2 * halo,
                    left + 3 * width + 2 * channel + 2 * halo]
        orients = ["MY", "R0", "MY", "R0"]

        # Stack of two with a wider middle gap for cross traffic
        spare = self.core.dy() - 2 * height
        edge_gap = max(halo + self.row_h, spare // 5)
        lower_y = self.core.yMin() + edge_gap
        upper_y = self.core.yMax() - edge_gap - height

        placed_x = []
        for column, x, orient in zip(columns, column_x, orients):
            placed_y = []
            for inst, y in zip(column, [lower_y, upper_y]):
                x_snapped, y_snapped = self.place_macro(inst, x, y, orient)
                placed_y.append(y_snapped)
            placed_x.append(x_snapped)
        column_x = placed_x
        lower_y, upper_y = placed_y

        # place_macro nudges each memory by a few nanometres onto the pin
        # tracks, so the strips reach one row past the stack.
        strip_low  = lower_y - self.row_h
        strip_high = upper_y + height + self.row_h
        for pair in range(2):
            east_pins  = column_x[2 * pair] + width
            west_pins  = column_x[2 * pair + 1]
            self.blockage(east_pins, strip_low, east_pins + strip, strip_high, PIN_STRIP_DENSITY)
            self.blockage(west_pins - strip, strip_low, west_pins, strip_high, PIN_STRIP_DENSITY)
            self.blockage(east_pins + strip, self.core.yMin(), west_pins - strip, self.core.yMax(),
                          CHANNEL_DENSITY)

        # Loop logic also gathers beside the pins, east of the last column
        # (67.4% in one 5 um bin at the frozen outline, run r20)
        self.blockage(column_x[3] + width, self.core.yMin(), self.core.xMax(), self.core.yMax(),
                      CHANNEL_DENSITY)

    def pin_strip(self, inst, orient, x, y):
        width  = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        strip  = int(PIN_STRIP_UM * self.dbu)
        if orient in ("MY", "R180"):
            self.blockage(x + width, y, x + width + strip, y + height, PIN_STRIP_DENSITY)
        else:
            self.blockage(x - strip, y, x, y + height, PIN_STRIP_DENSITY)

    def register_depth(self, inst, port_prefix):
        start = [term.getNet() for term in inst.getITerms()
                 if term.getMTerm().getName().startswith("addr_in") and term.getNet()]
        best = {net.getName(): 0 for net in start}
        frontier = [(0, net.getName(), net) for net in start]
        heapq.heapify(frontier)
        while frontier:
            depth, _, net = heapq.heappop(frontier)
            if depth > best.get(net.getName(), depth):
                continue
            if any(term.getName().startswith(port_prefix) for term in net.getBTerms()):
                return depth
            if depth >= ADDRESS_DEPTH_LIMIT:
                continue
            for driver in net.getITerms():
                if not driver.isOutputSignal():
                    continue
                cell = driver.getInst()
                master = cell.getMaster()
                if master.isBlock():
                    continue
                if SEQUENTIAL_PATTERN.match(master.getName()):
                    inputs, step = [cell.findITerm("D")], 1
                else:
                    inputs, step = [term for term in cell.getITerms() if term.isInputSignal()], 0
                for term in inputs:
                    upstream = term.getNet() if term else None
                    if upstream is None or upstream.isSpecial():
                        continue
                    if depth + step < best.get(upstream.getName(), ADDRESS_DEPTH_LIMIT + 1):
                        best[upstream.getName()] = depth + step
                        heapq.heappush(frontier, (depth + step, upstream.getName(), upstream))
        return ADDRESS_DEPTH_LIMIT + 1

    def warp_macros(self):
        macros = self.macros()
        sine = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
        small = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_128x64"]
        if len(sine) != 1 or len(small) != 2:
            sys.exit(f"floorplan: expected one fakeram_256x64 and two fakeram7_128x64, found "
                     f"{[inst.getMaster().getName() for inst in macros]}")

        # The table addressed from the input stage is the beam table, the one
        # fed from the end of the pipeline is the row table.
        depths = sorted((self.register_depth(inst, "prev_data"), inst.getName(), inst) for inst in small)
        for depth, name, _ in depths:
            print(f"floorplan: {name} lies {depth} registers from prev_data")
        if depths[0][0] == depths[1][0]:
            sys.exit("floorplan: the two 128x64 tables are equally far from prev_data")
        beam, row = depths[0][2], depths[1][2]

        halo = int(MACRO_HALO_UM * self.dbu)
        core = self.core

        # North corners, pins facing the input column
        width, height = sine[0].getMaster().getWidth(), sine[0].getMaster().getHeight()
        x, y = self.place_macro(sine[0], core.xMin() + halo, core.yMax() - halo - height, "MY")
        self.pin_strip(sine[0], "MY", x, y)
        self.north_low = x + width + int(PIN_STRIP_UM * self.dbu)

        width, height = beam.getMaster().getWidth(), beam.getMaster().getHeight()
        x, y = self.place_macro(beam, core.xMax() - halo - width, core.yMax() - halo - height, "R0")
        self.pin_strip(beam, "R0", x, y)
        self.north_high = x - int(PIN_STRIP_UM * self.dbu)

        # South-west corner, pins facing the output logic
        width, height = row.getMaster().getWidth(), row.getMaster().getHeight()
        x, y = self.place_macro(row, core.xMin() + halo, core.yMin() + halo, "MY")
        self.pin_strip(row, "MY", x, y)
        self.south_low = x + width + int(PIN_STRIP_UM * self.dbu)

    def top_macros(self):
        macros = self.macros()
        banks = [inst for inst in macros if inst.getMaster().getName() == "tcf_bank"]
        warps = [inst for inst in macros if inst.getMaster().getName() == "tcf_warp"]
        if len(banks) != 4 or len(warps) != 1:
            sys.exit(f"floorplan: expected four tcf_bank and one tcf_warp, found "
                     f"{[inst.getMaster().getName() for inst in macros]}")
        core = self.core
        bank_width  = banks[0].getMaster().getWidth()
        bank_height = banks[0].getMaster().getHeight()
        warp = warps[0]
        warp_width  = warp.getMaster().getWidth()
        warp_height = warp.getMaster().getHeight()

        # Channels are rounded down to the site grid, so never above the limit
        channel_x = (core.dx() - 2 * bank_width - warp_width) // 2
        channel_x -= channel_x % self.site_w
        limit = int(TOP_CHANNEL_UM * self.dbu)
        snap_allowance = int(TOP_SNAP_UM * self.dbu)
        channel_y = min(core.dy() - 2 * bank_height, limit - snap_allowance)
        channel_y -= channel_y % self.row_h
        if channel_x > limit or channel_x < 0 or channel_y < 0:
            sys.exit(f"floorplan: channels of {self.um(channel_x):.2f} and {self.um(channel_y):.2f} um")

        # The bank's pins are on its east edge. Banks 0 and 2 take the west
        # corners, so the current-scan bus runs between them, and banks 1 and
        # 3 the east corners beside the output bus. Mirrors face every bank's
        # pins to the centre column.
        west  = core.xMin()
        east  = self.snap_down(core.xMax() - bank_width, self.site_w, core.xMin())
        north = self.snap_down(core.yMax() - bank_height, self.row_h, core.yMin())
        south = north - channel_y - bank_height
        south = self.snap_down(south, self.row_h, core.yMin())
        corners = [(west, north, "R0"), (east, north, "MY"), (west, south, "MX"), (east, south, "R180")]
        self.bank_boxes = []
        for inst, (x, y, orient) in zip(banks, corners):
            self.emit(f"place_macro -macro_name {{{inst.getName()}}} "
                      f"-location {{{self.um(x):.3f} {self.um(y):.3f}}} -orientation {orient}")
            self.bank_boxes.append((x, y, x + bank_width, y + bank_height))

        # Warp at the north of the centre column, under the prev_* pins
        warp_x = self.snap_down(west + bank_width + channel_x, self.site_w, core.xMin())
        warp_y = self.snap_down(core.yMax() - warp_height, self.row_h, core.yMin())
        self.emit(f"place_macro -macro_name {{{warp.getName()}}} "
                  f"-location {{{self.um(warp_x):.3f} {self.um(warp_y):.3f}}} -orientation R0")
        self.warp_box = (warp_x, warp_y, warp_x + warp_width, warp_y + warp_height)
        print(f"floorplan: channels {self.um(channel_x):.2f} um beside the warp, "
              f"{self.um(channel_y):.2f} um between bank rows")

    # ==========================================================================
    # Pins
    # ==========================================================================

    def signal_ports(self):
        return [term for term in self.block.getBTerms()
                if term.getSigType() not in ("POWER", "GROUND")]

    def order_ports(self, ports, order):
        def rank(term):
            bus, bit = bus_key(term.getName())
            prefix = bus.split("_")[0]
            group = order.index(prefix) if prefix in order else len(order)
            return group, bus, bit
        return sorted(ports, key=rank)

    def place_pins_on_edge(self, ports, edge, layer_name, low=None, high=None):
        tech  = self.block.getDataBase().getTech()
        layer = tech.findLayer(layer_name)
        grid  = self.block.findTrackGrid(layer)
        width = layer.getWidth()
        length = 4 * width
        if edge in ("east", "west"):
            span = self.die.dy()
            low  = self.die.yMin() + span // 20 if low is None else low
            high = self.die.yMax() - span // 20 if high is None else high
            tracks = [y for y in grid.getGridY() if low <= y <= high]
        else:
            span = self.die.dx()
            low  = self.die.xMin() + span // 20 if low is None else low
            high = self.die.xMax() - span // 20 if high is None else high
            tracks = [x for x in grid.getGridX() if low <= x <= high]
        if len(tracks) < len(ports):
            sys.exit(f"floorplan: {len(ports)} pins do not fit on {len(tracks)} tracks of the {edge} edge")
        step = len(tracks) // len(ports)
        first = (len(tracks) - step * (len(ports) - 1)) // 2
        for index, term in enumerate(ports):
            position = tracks[first + index * step]
            if edge == "east":
                x, y, size = self.die.xMax() - length // 2, position, (length, width)
            elif edge == "west":
                x, y, size = self.die.xMin() + length // 2, position, (length, width)
            elif edge == "north":
                x, y, size = position, self.die.yMax() - length // 2, (width, length)
            else:
                x, y, size = position, self.die.yMin() + length // 2, (width, length)
            self.emit(f"place_pin -pin_name {{{term.getName()}}} -layer {layer_name} "
                      f"-location {{{self.um(x):.4f} {self.um(y):.4f}}} "
                      f"-pin_size {{{self.um(size[0]):.4f} {self.um(size[1]):.4f}}} -force_to_die_boundary")

    def bank_pins(self):
        ports = self.order_ports(self.signal_ports(), INTERFACE_ORDER["bank"])
        self.place_pins_on_edge(ports, PIN_EDGE["bank"], "M4")

    # Points enter over the tables and leave past the row table
    def warp_pins(self):
        ports = self.order_ports(self.signal_ports(), INTERFACE_ORDER["warp"])
        north = [term for term in ports if term.getName().startswith("prev_")]
        south = [term for term in ports if not term.getName().startswith("prev_")]
        self.place_pins_on_edge(north, "north", "M5", self.north_low, self.north_high)
        self.place_pins_on_edge(south, "south", "M5", self.south_low, self.core.xMax())

    # Streams enter and leave through the channels between the bank rows
    def top_pins(self):
        ports = self.signal_ports()
        def group(prefixes):
            chosen = [term for term in ports if term.getName().split("_")[0] in prefixes]
            return sorted(chosen, key=lambda term: bus_key(term.getName()))
        gap_low  = min(box[3] for box in self.bank_boxes)
        gap_high = max(box[1] for box in self.bank_boxes)
        reach = int(TOP_PIN_REACH_UM * self.dbu)
        self.place_pins_on_edge(group({"cur"}), "west", "M4", gap_low - reach, gap_high + reach)
        self.place_pins_on_edge(group({"out"}), "east", "M4", gap_low - reach, gap_high + reach)
        self.place_pins_on_edge(group({"prev"}), "north", "M5", self.warp_box[0], self.warp_box[2])
        south = self.order_ports(group({"ring", "core", "scan"}), INTERFACE_ORDER["top"])
        self.place_pins_on_edge(south, "south", "M5", self.warp_box[0], self.warp_box[2])


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--style", required=True, choices=["bank", "warp", "top"])
    parser.add_argument("--macros", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--blockages", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    plan = Floorplan(db.getChip().getBlock())

    getattr(plan, f"{args.style}_macros")()
    with open(args.macros, "w") as out:
        out.write("\n".join(plan.lines) + "\n")

    with open(args.blockages, "w") as out:
        out.write("\n".join(plan.blockages) + "\n")

    plan.lines = []
    getattr(plan, f"{args.style}_pins")()
    with open(args.pins, "w") as out:
        out.write("\n".join(plan.lines) + "\n")


main()
