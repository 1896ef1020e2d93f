# ==============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ==============================================================================

import argparse
import re
import sys

import odb

# ==============================================================================
# Targets
# ==============================================================================

# The partition cores are frozen at 56% of the routed cell and macro area.
# Placement holds fewer cells than routing (no tree or hold buffers yet), so
# the placed figure may lie below 56% and is only held under the ceiling.
# The core snaps inward to whole rows, which takes up to two rows off it.
UTILIZATION_PCT           = 56.0
UTILIZATION_TOLERANCE_PCT = 3.0
OUTLINE_TOLERANCE_UM      = 0.6

MAX_ASPECT     = 1.5

# The die is planned at about 2:1, and the partition rule does not bind it
MAX_TOP_ASPECT = 2.2
MAX_CHANNEL_UM = 10.0
MACRO_HALO_UM  = 1.0
PIN_STRIP_UM   = 4.0

LEVELS = {
    "bank": {"max_layer": "M6", "max_aspect": MAX_ASPECT, "supply_layer": "M6", "pin_layers": {"M4"}, "chains": 4,
             "pin_sides": {"": "east"}},
    "warp": {"max_layer": "M6", "max_aspect": MAX_ASPECT, "supply_layer": "M6", "pin_layers": {"M4", "M5"}, "chains": 4,
             "pin_sides": {"prev": "north", "pt": "south"}},
    "top":  {"max_layer": "M7", "max_aspect": MAX_TOP_ASPECT, "supply_layer": "M9", "pin_layers": {"M4", "M5", "M6", "M7"}, "chains": 8,
             "pin_sides": {"prev": "north", "cur": "west", "out": "east", "ring": "south",
                           "scan": "south", "core": "south"}},
}

FLOP_PATTERN   = re.compile(r"^(SDF|DFF)")
BUFFER_PATTERN = re.compile(r"^(BUF|INV|HB)")


def planned_chains(text):
    plan = {}
    for entry in text.split():
        domain, _, span = entry.partition(":")
        first, _, last = span.partition("-")
        for bit in range(int(first), int(last or first) + 1):
            plan[f"scan_in[{bit}]"] = domain
    return plan


def read_settings(config_paths):
    settings = {}
    for path in config_paths:
        with open(path) as source:
            for line in source:
                match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self, block, settings):
        self.block    = block
        self.settings = settings
        self.dbu      = block.getDbUnitsPerMicron()
        self.core     = block.getCoreArea()
        self.die      = block.getDieArea()
        self.failures = []
        self.lines    = []
        self.level    = LEVELS[settings.get("TCF_FLOORPLAN", "bank")]

    def um(self, value):
        return value / self.dbu

    def fail(self, text):
        self.failures.append(text)

    def figure(self, name, value, limit):
        self.lines.append(f"{name:<24} {value:>12} {limit:>16}")

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    # ==========================================================================
    # Area and shape
    # ==========================================================================

    def utilization(self):
        if self.level["max_aspect"] > MAX_ASPECT:
            return
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                   for inst in self.block.getInsts())
        percent = 100.0 * area / (self.core.dx() * self.core.dy())
        ceiling = UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
        self.figure("utilization_pct", f"{percent:.1f}", f"<= {ceiling:.0f}")
        if percent > ceiling:
            self.fail(f"utilization {percent:.1f}% is above {ceiling:.0f}%")

    def outline(self):
        if "TCF_CORE_UM" not in self.settings:
            if self.level["max_aspect"] <= MAX_ASPECT:
                self.fail("no frozen outline (TCF_CORE_UM) in the settings")
            return
        width, height = (float(value) for value in self.settings["TCF_CORE_UM"].split())
        self.figure("outline_um", f"{width:.1f}x{height:.1f}", "frozen")
        if (abs(self.um(self.core.dx()) - width) > OUTLINE_TOLERANCE_UM
                or abs(self.um(self.core.dy()) - height) > OUTLINE_TOLERANCE_UM):
            self.fail(f"core {self.um(self.core.dx()):.2f} x {self.um(self.core.dy()):.2f} um "
                      f"is not the frozen outline {width} x {height} um")

    def aspect(self):
        ratio = max(self.core.dx(), self.core.dy()) / min(self.core.dx(), self.core.dy())
        self.figure("core_um", f"{self.um(self.core.dx()):.1f}x{self.um(self.core.dy()):.1f}", "")
        limit = self.level["max_aspect"]
        self.figure("aspect", f"{ratio:.2f}", f"<= {limit}")
        if ratio > limit:
            self.fail(f"core aspect {ratio:.2f} exceeds {limit}")

    def channels(self):
        blocks = [inst for inst in self.macros() if inst.getMaster().getType() == "BLOCK"
                  and inst.getMaster().getName().startswith("tcf_")]
        widest = 0.0
        for index, first in enumerate(blocks):
            for second in blocks[index + 1:]:
                a, b = first.getBBox(), second.getBBox()
                overlap_x = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
                overlap_y = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
                if overlap_y > 0 and overlap_x <= 0:
                    gap = self.um(-overlap_x)
                elif overlap_x > 0 and overlap_y <= 0:
                    gap = self.um(-overlap_y)
                else:
                    continue
                neighbours = [third for third in blocks if third not in (first, second)]
                # A gap of several channel widths is a placement region of the top's own logic
                is_channel = gap <= 3 * MAX_CHANNEL_UM
                if is_channel and gap > MAX_CHANNEL_UM and not self.separated(a, b, neighbours):
                    self.fail(f"channel of {gap:.1f} um between {first.getName()} and {second.getName()}")
                widest = max(widest, gap if gap <= 3 * MAX_CHANNEL_UM else 0.0)
        if blocks:
            self.figure("widest_channel_um", f"{widest:.1f}", f"<= {MAX_CHANNEL_UM}")

    def separated(self, a, b, others):
        low_x, high_x = sorted((min(a.xMax(), b.xMax()), max(a.xMin(), b.xMin())))
        low_y, high_y = sorted((min(a.yMax(), b.yMax()), max(a.yMin(), b.yMin())))
        for other in others:
            box = other.getBBox()
            if box.xMin() < high_x and box.xMax() > low_x and box.yMin() < high_y and box.yMax() > low_y:
                return True
        return False

    # ==========================================================================
    # Macros
    # ==========================================================================

    def pin_edge(self, inst):
        box = inst.getBBox()
        xs = []
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            shape = term.getBBox()
            xs.append((shape.xMin() + shape.xMax()) / 2)
        if not xs:
            return None
        mean = sum(xs) / len(xs)
        return "west" if mean - box.xMin() < box.xMax() - mean else "east"

    def macro_placement(self):
        halo = int(MACRO_HALO_UM * self.dbu)
        strip = int(PIN_STRIP_UM * self.dbu)
        macros = self.macros()
        partial = [blockage for blockage in self.block.getBlockages()
                   if 0 < blockage.getMaxDensity() < 100]
        for inst in macros:
            name = inst.getName()
            orient = inst.getOrient()
            if orient not in ("R0", "MY", "MX", "R180"):
                self.fail(f"macro {name} is turned to {orient}, which takes its pins off M4")
            box = inst.getBBox()
            edge = self.pin_edge(inst)
            if edge is None:
                continue
            if edge == "west":
                strip_box = (box.xMin() - strip, box.yMin(), box.xMin(), box.yMax())
                facing_core = box.xMin() - self.core.xMin() > strip
            else:
                strip_box = (box.xMax(), box.yMin(), box.xMax() + strip, box.yMax())
                facing_core = self.core.xMax() - box.xMax() > strip
            if not facing_core:
                self.fail(f"macro {name} has its pins against the core edge")
            if self.settings.get("TCF_FLOORPLAN") == "bank":
                covered = any(self.covers(blockage.getBBox(), strip_box) for blockage in partial)
                if not covered:
                    self.fail(f"macro {name} has no hold buffer strip along its {edge} pin edge")
            for other in macros:
                if other is inst:
                    continue
                other_box = other.getBBox()
                if (other_box.xMin() < strip_box[2] and other_box.xMax() > strip_box[0]
                        and other_box.yMin() < strip_box[3] and other_box.yMax() > strip_box[1]):
                    self.fail(f"macro {other.getName()} sits in the pin strip of {name}")

        # Rows are cut around each macro, so no cell can be legalized into the halo
        intruding_rows = 0
        for row in self.block.getRows():
            row_box = row.getBBox()
            for macro in macros:
                box = macro.getBBox()
                if (row_box.xMin() < box.xMax() + halo - 1 and row_box.xMax() > box.xMin() - halo + 1
                        and row_box.yMin() < box.yMax() + halo - 1 and row_box.yMax() > box.yMin() - halo + 1):
                    intruding_rows += 1
        self.figure("macros", f"{len(macros)}", "")
        self.figure("rows_in_macro_halo", f"{intruding_rows}", "0")
        if intruding_rows:
            self.fail(f"{intruding_rows} placement rows reach into a macro keep-out")

    @staticmethod
    def covers(outer, inner):
        return (outer.xMin() <= inner[0] + 1 and outer.xMax() >= inner[2] - 1
                and outer.yMin() <= inner[1] + 1 and outer.yMax() >= inner[3] - 1)

    # ==========================================================================
    # Pins and layers
    # ==========================================================================

    def side_of(self, box):
        distances = {
            "west":  box.xMin() - self.die.xMin(),
            "east":  self.die.xMax() - box.xMax(),
            "south": box.yMin() - self.die.yMin(),
            "north": self.die.yMax() - box.yMax(),
        }
        return min(distances, key=distances.get)

    def pins(self):
        sides = self.level["pin_sides"]
        misplaced = 0
        for term in self.block.getBTerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            name = term.getName()
            prefix = name.split("_")[0]
            wanted = sides.get(prefix, sides.get(""))
            for pin in term.getBPins():
                for shape in pin.getBoxes():
                    layer = shape.getTechLayer().getName()
                    if layer not in self.level["pin_layers"]:
                        self.fail(f"pin {name} is on {layer}")
                    side = self.side_of(shape)
                    if wanted and side != wanted:
                        misplaced += 1
                        if misplaced <= 5:
                            self.fail(f"pin {name} is on the {side} edge, not {wanted}")
        self.figure("pins_off_side", f"{misplaced}", "0")

    def layers(self):
        max_layer = self.settings.get("MAX_ROUTING_LAYER", "")
        self.figure("max_routing_layer", max_layer, self.level["max_layer"])
        if max_layer != self.level["max_layer"]:
            self.fail(f"MAX_ROUTING_LAYER is {max_layer}, not {self.level['max_layer']}")
        for supply in ("VDD", "VSS"):
            term = self.block.findBTerm(supply)
            layers = set()
            if term:
                for pin in term.getBPins():
                    layers.update(shape.getTechLayer().getName() for shape in pin.getBoxes())
            if self.level["supply_layer"] not in layers:
                self.fail(f"{supply} has no pins on {self.level['supply_layer']} (found {sorted(layers)})")
        top = self.block.getTech().findLayer(self.level["max_layer"]).getRoutingLevel()
        for net in self.block.getNets():
            if not net.isSpecial():
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer()
                    if layer is None or wire.isVia():
                        continue
                    if layer.getRoutingLevel() > top and self.level["max_layer"] != "M7":
                        self.fail(f"supply wire of {net.getName()} on {layer.getName()}")
                        return

    # ==========================================================================
    # Scan chains
    # ==========================================================================

    def clock_source(self, inst):
        term = inst.findITerm("CLK")
        seen = 0
        while term is not None and seen < 50:
            net = term.getNet()
            if net is None:
                return None
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            driver = next((item for item in net.getITerms() if item.isOutputSignal()), None)
            if driver is None:
                return None
            cell = driver.getInst()
            term = cell.findITerm("CLK") or cell.findITerm("A")
            seen += 1
        return None

    def driver_of(self, net):
        return next((item for item in net.getITerms() if item.isOutputSignal()), None)

    def first_stage(self, inst, domain_of):
        net = inst.findITerm("D").getNet()
        if net is None:
            return False
        if net.getBTerms():
            return True
        driver = self.driver_of(net)
        if driver and driver.getInst().getName() in domain_of:
            return domain_of[driver.getInst().getName()] != domain_of[inst.getName()]
        return False

    def scan(self):
        flops = [inst for inst in self.block.getInsts() if FLOP_PATTERN.match(inst.getMaster().getName())]
        plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
        if plain:
            self.fail(f"{len(plain)} flops without scan, first {plain[0]}")
        domain_of = {inst.getName(): self.clock_source(inst) for inst in flops}

        ports = sorted((term for term in self.block.getBTerms() if term.getName().startswith("scan_in[")),
                       key=lambda term: int(re.search(r"\[(\d+)\]", term.getName()).group(1)))
        self.figure("scan_chains", f"{len(ports)}", f"{self.level['chains']}")
        if len(ports) != self.level["chains"]:
            self.fail(f"{len(ports)} scan inputs, {self.level['chains']} chains planned")

        plan = planned_chains(self.settings.get("TCF_SCAN_CHAINS", ""))
        on_chain = set()
        for port in ports:
            members = []
            net = port.getNet()
            while net is not None:
                loads = [item for item in net.getITerms()
                         if item.getMTerm().getName() == "SI" and item.isInputSignal()]
                # Port, hold and repair buffers sit in the links
                buffers = [item.getInst() for item in net.getITerms()
                           if item.isInputSignal() and BUFFER_PATTERN.match(item.getInst().getMaster().getName())
                           and not item.getInst().getMaster().getName().startswith("INV")]
                if not loads and len(buffers) == 1:
                    output = [item for item in buffers[0].getITerms() if item.isOutputSignal()]
                    net = output[0].getNet() if output else None
                    continue
                if not loads:
                    break
                if len(loads) > 1:
                    self.fail(f"{port.getName()} forks into {len(loads)} scan inputs")
                    break
                flop = loads[0].getInst()
                if flop.getName() in on_chain:
                    self.fail(f"{flop.getName()} appears twice in the chains")
                    break
                on_chain.add(flop.getName())
                members.append(flop)
                net = flop.findITerm("QN").getNet()

            out_name = port.getName().replace("scan_in", "scan_out")
            reached = self.reaches_port(net, out_name) or self.reaches_partition(net)

            # At the top a chain may pass the partitions first, with the
            # top's flops between the last partition and scan_out
            if not members and self.reaches_partition(port.getNet()):
                members, from_partition = self.trace_back(out_name)
                for flop in members:
                    if flop.getName() in on_chain:
                        self.fail(f"{flop.getName()} appears twice in the chains")
                    on_chain.add(flop.getName())
                reached = from_partition
            domains = {domain_of.get(flop.getName()) for flop in members}
            self.figure(f"chain_{port.getName()}", f"{len(members)}", "/".join(sorted(str(d) for d in domains)))
            if not members:
                self.fail(f"chain {port.getName()} is empty")
                continue
            if not reached:
                self.fail(f"chain {port.getName()} does not reach {out_name}")
            if len(domains) > 1:
                self.fail(f"chain {port.getName()} mixes clocks {sorted(str(d) for d in domains)}")
            elif port.getName() in plan and domains != {plan[port.getName()]}:
                self.fail(f"chain {port.getName()} holds {domains.pop()} flops, planned for {plan[port.getName()]}")
            if self.first_stage(members[-1], domain_of):
                self.fail(f"chain {port.getName()} ends on a synchronizer first stage {members[-1].getName()}")

        missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
        self.figure("flops_off_chain", f"{len(missing)}", "0")
        if missing:
            self.fail(f"{len(missing)} flops on no chain, first {missing[0]}")

    # From scan_out back through QN and SI to a partition's scan output
    def trace_back(self, out_name):
        term = self.block.findBTerm(out_name)
        net = term.getNet() if term else None
        members = []
        for _ in range(100000):
            if net is None:
                return members[::-1], False
            driver = next((item for item in net.getITerms() if item.isOutputSignal()), None)
            if driver is None:
                return members[::-1], False
            cell = driver.getInst()
            master = cell.getMaster()
            if master.isBlock():
                return members[::-1], driver.getMTerm().getName().startswith("scan_out")
            if FLOP_PATTERN.match(master.getName()):
                members.append(cell)
                net = cell.findITerm("SI").getNet()
            elif master.getName().startswith("BUF"):
                net = cell.findITerm("A").getNet()
            else:
                return members[::-1], False
        return members[::-1], False

    # At the top a chain goes on into a partition's scan input
    def reaches_partition(self, net, depth=0):
        if net is None or depth > 4:
            return False
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            cell = term.getInst()
            if cell.getMaster().isBlock() and term.getMTerm().getName().startswith("scan_in"):
                return True
            if BUFFER_PATTERN.match(cell.getMaster().getName()) and cell.getMaster().getName().startswith("BUF"):
                output = next((item for item in cell.getITerms() if item.isOutputSignal()), None)
                if output and self.reaches_partition(output.getNet(), depth + 1):
                    return True
        return False

    def reaches_port(self, net, port_name):
        for _ in range(4):
            if net is None:
                return False
            if any(term.getName() == port_name for term in net.getBTerms()):
                return True
            buffers = [item for item in net.getITerms()
                       if item.isInputSignal() and BUFFER_PATTERN.match(item.getInst().getMaster().getName())]
            following = None
            for item in buffers:
                output = next((term for term in item.getInst().getITerms() if term.isOutputSignal()), None)
                if output and output.getNet() and any(t.getName() == port_name for t in output.getNet().getBTerms()):
                    return True
                following = output.getNet() if output else None
            net = following
        return False


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", action="append", required=True,
                        help="make settings, later files override earlier ones")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    check = Check(database.getChip().getBlock(), read_settings(args.config))

    check.utilization()
    check.outline()
    check.aspect()
    check.channels()
    check.macro_placement()
    check.pins()
    check.layers()
    check.scan()

    print(f"{'figure':<24} {'measured':>12} {'target':>16}")
    for line in check.lines:
        print(line)
    for failure in check.failures:
        print(f"FAIL: {failure}")
    if check.failures:
        print(f"check_floorplan: {len(check.failures)} failures in {args.odb}")
        sys.exit(1)
    print(f"check_floorplan: passed for {args.odb}")


main()
