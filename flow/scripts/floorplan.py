# ==============================================================================
# floorplan.py : macro, pin and blockage placement by query
# ==============================================================================

import argparse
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
}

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

        for pair in range(2):
            east_pins  = column_x[2 * pair] + width
            west_pins  = column_x[2 * pair + 1]
            self.blockage(east_pins, lower_y, east_pins + strip, upper_y + height, PIN_STRIP_DENSITY)
            self.blockage(west_pins - strip, lower_y, west_pins, upper_y + height, PIN_STRIP_DENSITY)
            self.blockage(east_pins + strip, self.core.yMin(), west_pins - strip, self.core.yMax(),
                          CHANNEL_DENSITY)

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

    def place_pins_on_edge(self, ports, edge, layer_name, start=0.05, end=0.95):
        tech  = self.block.getDataBase().getTech()
        layer = tech.findLayer(layer_name)
        grid  = self.block.findTrackGrid(layer)
        width = layer.getWidth()
        length = 4 * width
        if edge in ("east", "west"):
            tracks = [y for y in grid.getGridY()
                      if self.die.yMin() + start * self.die.dy() <= y <= self.die.yMin() + end * self.die.dy()]
        else:
            tracks = [x for x in grid.getGridX()
                      if self.die.xMin() + start * self.die.dx() <= x <= self.die.xMin() + end * self.die.dx()]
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


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--style", required=True, choices=["bank"])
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
