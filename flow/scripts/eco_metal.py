# ==============================================================================
# eco_metal.py : late-drop flag on the routed top's spare cells
# ==============================================================================

# Every cell used is a release 1.1 spare in its place, and no cell is added,
# moved or resized. Only the flag's nets are routed, in a scratch copy of
# the top where every other net is special wiring. The taps are found by
# query on the routed netlist, and the choices that rest on timing read the
# start's measured clock arrivals and slacks (eco_metal_measure.tcl).

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_spares as spares  # noqa: E402


def fail(message):
    print(f"[ERROR FLW-0971] eco_metal: {message}")
    sys.exit(1)


def say(message):
    print(f"eco_metal: {message}")


# ==============================================================================
# Netlist queries
# ==============================================================================

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1]) / 1000


def net_place(net):
    """Place of a net's driver, or of its first load."""
    pin = driver(net) or loads(net)[0]
    return centre(pin.getInst())


def pin_count(net):
    return len(list(net.getITerms())) + len(list(net.getBTerms()))


def kind(master_name):
    match = re.match(r"([A-Z]+[0-9]*)x", master_name)
    return match.group(1) if match else master_name


def is_flop(inst):
    return inst.getMaster().getName().startswith(("SDF", "DFF"))


# Instance names as the timer prints them
def timer_name(inst):
    return inst.getName().replace("\\", "")


def find_inst(block, pattern):
    rx = re.compile(pattern)
    found = [inst for inst in block.getInsts() if rx.search(inst.getName())]
    if len(found) != 1:
        fail(f"{len(found)} instances match {pattern}, one expected")
    return found[0]


def input_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{inst.getName()}/{pin} is missing or unconnected")
    return iterm.getNet()


def output_iterm(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        fail(f"{inst.getName()} has {len(outputs)} outputs")
    return outputs[0]


# ==============================================================================
# Cell functions
# ==============================================================================

# Truth tables over the 256 register addresses, as Python integers
ADDRESSES = 256
ALL = (1 << ADDRESSES) - 1


def table(predicate):
    return sum(1 << address for address in range(ADDRESSES) if predicate(address))


FUNCTIONS = {
    "INV":   lambda p: ALL ^ p["A"],
    "BUF":   lambda p: p["A"],
    "AND2":  lambda p: p["A"] & p["B"],
    "AND3":  lambda p: p["A"] & p["B"] & p["C"],
    "AND4":  lambda p: p["A"] & p["B"] & p["C"] & p["D"],
    "AND5":  lambda p: p["A"] & p["B"] & p["C"] & p["D"] & p["E"],
    "NAND2": lambda p: ALL ^ (p["A"] & p["B"]),
    "NAND3": lambda p: ALL ^ (p["A"] & p["B"] & p["C"]),
    "OR2":   lambda p: p["A"] | p["B"],
    "OR3":   lambda p: p["A"] | p["B"] | p["C"],
    "OR4":   lambda p: p["A"] | p["B"] | p["C"] | p["D"],
    "NOR2":  lambda p: ALL ^ (p["A"] | p["B"]),
    "NOR3":  lambda p: ALL ^ (p["A"] | p["B"] | p["C"]),
}

# Inputs of a gate through which an AND with one more term keeps its
# function: the gate's output falls when any of them falls
AND_INPUTS = {
    "OA211": ("B", "C"),
    "OA21":  ("B",),
    "AND2":  ("A", "B"),
    "AND3":  ("A", "B", "C"),
}


def address_tables(block, address_flops, depth=4):
    """Truth tables of the nets in the address registers' fan-out cone."""
    tables = {}
    for bit, flop in address_flops.items():
        tables[output_iterm(flop).getNet().getName()] = table(lambda address, bit=bit: not (address >> bit) & 1)
    frontier = [block.findNet(name) for name in tables]
    for _ in range(depth):
        following = []
        for net in frontier:
            for iterm in loads(net):
                inst = iterm.getInst()
                function = FUNCTIONS.get(kind(inst.getMaster().getName()))
                if function is None:
                    continue
                values = {}
                for pin in inst.getITerms():
                    if pin.isInputSignal():
                        values[pin.getMTerm().getName()] = tables.get(pin.getNet().getName())
                if None in values.values():
                    continue
                out = output_iterm(inst).getNet()
                if out.getName() not in tables:
                    tables[out.getName()] = function(values)
                    following.append(out)
        frontier = following
    return tables


# ==============================================================================
# Measurements of the start
# ==============================================================================

def read_measure(path):
    registers = {}
    pins = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[-1] != "# end":
        fail(f"{path} is incomplete")
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "register" and len(fields) == 9:
            registers[fields[1]] = fields[2:]
        elif fields[0] == "pin" and len(fields) == 4:
            pins[fields[1]] = fields[2:]
        else:
            fail(f"{path}: unread line {line!r}")
    return registers, pins


def number(text):
    return None if text == "-" else float(text)


# ==============================================================================
# Spares
# ==============================================================================

class Islands:
    """Unused spare cells of each island, by cell kind."""

    def __init__(self, block):
        self.cells = {}
        for inst in block.getInsts():
            match = re.match(r"spare_(\d+)_(\d+)$", inst.getName())
            if match and not inst.getMaster().getName().startswith("TIE"):
                self.cells.setdefault(int(match.group(1)), []).append(inst)
        if not self.cells:
            fail("the start holds no spare islands")
        self.used = []

    def place(self, number):
        points = [centre(inst) for inst in self.cells[number]]
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)

    def nearest(self, point):
        return min(self.cells, key=lambda number: distance(self.place(number), point))

    def take(self, number, cell_kind, role):
        for inst in sorted(self.cells[number], key=lambda inst: inst.getName()):
            if inst not in [used for used, _ in self.used] and kind(inst.getMaster().getName()) == cell_kind:
                self.used.append((inst, role))
                return inst
        fail(f"island {number} has no unused {cell_kind}")


# ==============================================================================
# Routing of the ECO's nets
# ==============================================================================

# Held wires are drawn 18 nm wider in the scratch copy, because the router
# keeps only its minimum spacing from special wiring and misses the 20 nm
# corner spacing. Within 0.1 um of a cell with a pin on a routed net they
# keep their drawn size, or some pins find no access point, so a corner
# there can still come too close (eco/metal.mk, METAL_WIRE_MOVES).
def hold_as_special(block, routed, shapes, wide_layers, zones):
    held = 0
    for net in block.getNets():
        net.clearGuides()
        if net.isSpecial() or net.getName() in routed:
            continue
        wire = net.getWire()
        if wire is not None:
            swire = odb.dbSWire_create(net, "ROUTED")
            for layer, x0, y0, x1, y1 in shapes[net.getName()]:
                grow = 0
                if layer.getName() in wide_layers and not spares.near_spare(zones, x0, y0, x1, y1):
                    grow = spares.TIE_CLEARANCE
                odb.dbSBox_create(swire, layer, x0 - grow, y0 - grow, x1 + grow, y1 + grow, "NONE")
            odb.dbWire_destroy(wire)
            held += 1
        net.setSpecial()
    return held


def run(design, command):
    say(command)
    if design.evalTclString(f"catch {{{command}}} metal_message") != "0":
        fail(f"{command}: {design.evalTclString('set metal_message')}")


# Only the changed nets are routed, in the block given, with every other
# routed net held as special wiring. Their wires are then copied into a
# fresh read of the unrouted change, which is written to the output.
def route_nets(design, block, changed, layers, placed_odb, drc, output):
    shapes = spares.signal_shapes(block)
    for name in changed:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    pinned = {iterm.getInst() for name in changed for iterm in block.findNet(name).getITerms()}
    low, high = (int(name[1:]) for name in layers.split("-"))
    held = hold_as_special(block, changed, shapes, [f"M{level}" for level in range(low, high + 1)],
                           spares.spare_zones(pinned))
    say(f"{held} routed nets held as special wiring")
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()

    threads = os.environ.get("NUM_CORES", "4")
    run(design, f"set_thread_count {threads}")
    run(design, f"set_routing_layers -signal {layers}")

    # Pin-access trial of every pin on the changed nets, before any routing
    run(design, "pin_access")
    blocked = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
               for name in sorted(changed) for iterm in block.findNet(name).getITerms()
               if not iterm.getPrefAccessPoints()]
    if blocked:
        fail(f"pin-access trial: no access point on {', '.join(blocked)}")
    say(f"pin-access trial: every pin of the {len(changed)} nets has an access point")
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()

    run(design, "global_route -verbose")
    run(design, f"detailed_route -output_drc {drc} -droute_end_iter {spares.END_ITERATION} -verbose 1")
    if os.path.exists(drc) and os.path.getsize(drc) > 0:
        fail(f"the detailed route of the changed nets left violations, see {drc}")

    final_db = odb.dbDatabase.create()
    odb.read_db(final_db, placed_odb)
    final_block = final_db.getChip().getBlock()
    for name in sorted(changed):
        net = block.findNet(name)
        if net.getWire() is None:
            fail(f"{name} was not routed")
        target = final_block.findNet(name)
        if target.getWire() is not None:
            odb.dbWire_destroy(target.getWire())
        spares.copy_wire(net.getWire(), target, final_db.getTech())
    odb.write_db(final_db, output)
    say(f"{len(changed)} nets routed on {layers}")


# ==============================================================================
# Registers that the change touches
# ==============================================================================

# Every register with a path of at most 12 cells through one of the nets,
# by name as the timer prints it
def path_registers(block, changed):
    found = set()
    for name in sorted(changed):
        start = block.findNet(name)
        for forward in (True, False):
            stack, seen = [(start, 0)], set()
            while stack:
                net, depth = stack.pop()
                if net.getName() in seen or depth > 12 or net.getSigType() in ("POWER", "GROUND"):
                    continue
                seen.add(net.getName())
                pins = loads(net) if forward else [driver(net)] if driver(net) else []
                for iterm in pins:
                    inst = iterm.getInst()
                    if is_flop(inst):
                        found.add(timer_name(inst))
                    elif inst.getMaster().isBlock():
                        continue
                    elif forward:
                        stack += [(out.getNet(), depth + 1) for out in inst.getITerms()
                                  if out.isOutputSignal() and out.getNet() is not None]
                    else:
                        stack += [(pin.getNet(), depth + 1) for pin in inst.getITerms()
                                  if pin.isInputSignal() and pin.getNet() is not None]
    return sorted(found)


# The flag, the registers that it reads and feeds, every register on the
# rerouted clock and scan enable nets, and every other register with a path
# through a changed net, by name as the timer prints it
def touched_registers(block, flag, talkers, clock, scan_enable, changed):
    found = {timer_name(flag): "flag"}
    for name in sorted(talkers):
        found.setdefault(name, "read or fed by the flag")
    for iterm in loads(clock):
        if is_flop(iterm.getInst()):
            found.setdefault(timer_name(iterm.getInst()), "on the flag's clock leaf")
    for iterm in loads(scan_enable):
        if is_flop(iterm.getInst()):
            found.setdefault(timer_name(iterm.getInst()), "on the tapped scan enable net")
    for name in path_registers(block, changed):
        found.setdefault(name, "path through a changed net")
    return sorted(found.items())


# ==============================================================================
# Main
# ==============================================================================

def main():
    start = os.environ["TCF_METAL_START"]
    results = os.environ["RESULTS_DIR"]
    layers = os.environ["TCF_METAL_LAYERS"]
    reach_um = float(os.environ.get("TCF_METAL_REACH_UM", "40"))
    slow = read_measure(os.environ["TCF_METAL_BEFORE_SLOW"])
    fast = read_measure(os.environ["TCF_METAL_BEFORE_FAST"])

    tech = Tech()
    design = Design(tech)
    design.readDb(start)
    block = design.getBlock()
    for inst in block.getInsts():
        if inst.getName().startswith("late_drop"):
            fail(f"{start} already holds {inst.getName()}")

    # Taps
    read_gate = find_inst(block, r"^u_regs\.u_read_gate\.u_icg$")
    read_strobe = driver(input_net(read_gate, "ENA"))
    if kind(read_strobe.getInst().getMaster().getName()) != "INV":
        fail("the read gate's enable is not driven by an inverter")
    read_pending_n = input_net(read_strobe.getInst(), "A")
    read_pending = driver(read_pending_n).getInst()
    say(f"read strobe {read_pending.getName()}, inverse on {read_pending_n.getName()}")

    counting_n = []
    for counter in ("u_drop_behind", "u_drop_late"):
        gates = [inst for inst in block.getInsts()
                 if re.match(rf"^u_regs\.{counter}\.u_gate\.u_icg", inst.getName())]
        enable = input_net(gates[0], "ENA")
        inverter = driver(enable).getInst()
        if kind(inverter.getMaster().getName()) != "INV":
            fail(f"{counter}'s gate enable is not driven by an inverter")
        counting_n.append(input_net(inverter, "A"))
        say(f"{counter} gate enable {enable.getName()}, inverse on {counting_n[-1].getName()}")

    address_flops = {}
    for inst in block.getInsts():
        match = re.match(r"^u_ring\.u_access\.cfg_addr\\?\[(\d)\\?\]", inst.getName())
        if match:
            address_flops[int(match.group(1))] = inst
    if sorted(address_flops) != list(range(8)):
        fail(f"address registers {sorted(address_flops)} found, 0 to 7 expected")
    tables = address_tables(block, address_flops)
    upper_zero = table(lambda address: address >> 2 == 0)
    lower_one = table(lambda address: address & 3 == 1)

    # Flag island: the one nearest the registers that the flag reads
    read_root = find_inst(block, r"^u_regs\.cfg_rdata\\?\[4\\?\]")
    islands = Islands(block)
    sources = [read_pending, driver(counting_n[0]).getInst(), driver(counting_n[1]).getInst()]
    middle = (sum(centre(inst)[0] for inst in sources) / len(sources),
              sum(centre(inst)[1] for inst in sources) / len(sources))
    flag_island = islands.nearest(middle)
    flag_place = islands.place(flag_island)
    say(f"flag island {flag_island} at ({flag_place[0] / 1000:.1f}, {flag_place[1] / 1000:.1f}) um")

    def nearest_net(wanted):
        found = [block.findNet(name) for name, value in tables.items() if value == wanted]
        return min(found, key=lambda net: distance(net_place(net), flag_place)) if found else None

    upper = nearest_net(upper_zero)
    lower = nearest_net(lower_one)
    lower_n = nearest_net(ALL ^ lower_one)
    if upper is None or (lower is None and lower_n is None):
        fail("no net decodes the upper or the lower address bits of TOP_STATUS")
    invert_lower = lower is None or (lower_n is not None and
                                     distance(net_place(lower_n), flag_place) < distance(net_place(lower), flag_place))
    say(f"address decode: upper bits zero on {upper.getName()}, lower bits one on "
        f"{(lower_n if invert_lower else lower).getName()}{' (inverted)' if invert_lower else ''}")

    reset_flop = find_inst(block, r"^u_reset\.core_reset\$")
    reset_nets = []
    stack = [output_iterm(reset_flop).getNet()]
    while stack:
        net = stack.pop()
        reset_nets.append(net)
        for iterm in loads(net):
            if kind(iterm.getInst().getMaster().getName()) == "BUF":
                stack.append(output_iterm(iterm.getInst()).getNet())
    reset_n = min((net for net in reset_nets if pin_count(net) <= 6),
                  key=lambda net: distance(net_place(net), flag_place))
    say(f"core reset inverse on {reset_n.getName()} ({pin_count(reset_n)} pins)")

    # Read path: the AND input of the cone root with the most setup slack
    root_inverter = driver(input_net(read_root, "D")).getInst()
    if kind(root_inverter.getMaster().getName()) != "INV":
        fail("cfg_rdata[4] is not driven by an inverter")
    root = driver(input_net(root_inverter, "A")).getInst()
    choices = AND_INPUTS.get(kind(root.getMaster().getName()))
    if not choices:
        fail(f"the cone root {root.getName()} ({root.getMaster().getName()}) takes no AND term")
    slacks = {}
    for pin in [p.getMTerm().getName() for p in root.getITerms() if p.isInputSignal()] + ["Y"]:
        measured = slow[1].get(f"{timer_name(root)}/{pin}")
        if measured is None:
            fail(f"no measured slack at {timer_name(root)}/{pin}")
        slacks[pin] = number(measured[0])
        say(f"read cone {root.getName()}/{pin}: setup slack {slacks[pin]} ps at SS")
    root_pin = max(choices, key=lambda pin: slacks[pin])
    read_island = islands.nearest(centre(root))
    say(f"the read term enters at {root.getName()}/{root_pin}, from island {read_island}")

    def ungated(net):
        while True:
            if list(net.getBTerms()):
                return net.getBTerms()[0].getName() == "core_clk"
            source = driver(net)
            if source is None or kind(source.getInst().getMaster().getName()) not in ("BUF", "INV"):
                return False
            net = input_net(source.getInst(), "A")

    # Scan: between two adjacent flops of the register block
    def chain_source(flop):
        net = input_net(flop, "SI")
        while True:
            source = driver(net)
            if source is None:
                return None, None
            inst = source.getInst()
            if is_flop(inst):
                return inst, net
            if kind(inst.getMaster().getName()) != "BUF":
                return None, None
            net = input_net(inst, "A")

    pairs = []
    for inst in block.getInsts():
        if inst.getName().startswith("u_regs.") and is_flop(inst) and inst.findITerm("SI") is not None:
            source, _ = chain_source(inst)
            if source is None or not source.getName().startswith("u_regs."):
                continue
            if not ungated(input_net(inst, "CLK")):
                continue
            pairs.append((distance(centre(inst), flag_place), source, inst))
    if not pairs:
        fail("no two adjacent register-block flops on an ungated clock share a chain")
    _, scan_before, scan_after = min(pairs, key=lambda item: item[0])
    scan_in = input_net(scan_after, "SI")
    say(f"scan: {scan_before.getName()} -> flag -> {scan_after.getName()}, scan input net {scan_in.getName()}")

    # Scan enable: a buffer's input net with few pins
    scan_nets = []
    stack = [block.findBTerm("scan_en").getNet()]
    while stack:
        net = stack.pop()
        buffers = [iterm for iterm in loads(net) if kind(iterm.getInst().getMaster().getName()) == "BUF"]
        if buffers and not list(net.getBTerms()):
            scan_nets.append(net)
        stack += [output_iterm(iterm.getInst()).getNet() for iterm in buffers]
    scan_enable = min((net for net in scan_nets if pin_count(net) <= 6),
                      key=lambda net: distance(net_place(net), flag_place))
    say(f"scan enable tap {scan_enable.getName()} ({pin_count(scan_enable)} pins)")

    # Clock: an ungated core_clk leaf with few sinks within the arrivals of
    # the registers that the flag reads and feeds
    talkers = {timer_name(inst) for inst in (read_pending, read_root, scan_after, reset_flop)}
    talkers |= {timer_name(flop) for flop in address_flops.values()}
    for net in counting_n:
        for iterm in driver(net).getInst().getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                source = driver(iterm.getNet())
                if source is not None and is_flop(source.getInst()) and "pending" in source.getInst().getName():
                    talkers.add(timer_name(source.getInst()))
    windows = []
    for registers, _ in (slow, fast):
        arrivals = [number(registers[name][0]) for name in talkers if name in registers]
        if len(arrivals) != len(talkers):
            fail(f"arrivals measured at {len(arrivals)} of {len(talkers)} registers")
        windows.append((min(arrivals), max(arrivals)))
    say(f"talker arrivals: SS {windows[0][0]:.1f} to {windows[0][1]:.1f} ps, "
        f"FF {windows[1][0]:.1f} to {windows[1][1]:.1f} ps")

    leaves = []
    for net in block.getNets():
        sinks = [iterm.getInst() for iterm in loads(net) if iterm.getMTerm().getName() == "CLK"]
        flops = [inst for inst in sinks if is_flop(inst) and not inst.getName().startswith("spare_")]
        if not flops or len(flops) > 8 or driver(net) is None:
            continue
        if distance(centre(driver(net).getInst()), flag_place) > reach_um or not ungated(net):
            continue
        arrival = [sum(number(registers[timer_name(f)][0]) for f in flops) / len(flops) for registers, _ in (slow, fast)]
        inside = all(low <= value <= high for value, (low, high) in zip(arrival, windows))
        say(f"leaf {net.getName()}: {len(flops)} flops, SS {arrival[0]:.1f} ps, FF {arrival[1]:.1f} ps"
            f"{'' if inside else ', outside'}")
        if inside:
            leaves.append((len(flops), distance(centre(driver(net).getInst()), flag_place), net))
    if not leaves:
        fail("no ungated core_clk leaf with few sinks lies within the talkers' arrivals")
    clock = min(leaves, key=lambda item: item[:2])[2]
    say(f"flag clock leaf {clock.getName()}")

    # ==========================================================================
    # Mapping
    # ==========================================================================
    before_nets = {net.getName() for net in block.getNets()}
    changed = set()

    def new_net(name):
        net = odb.dbNet_create(block, name)
        if net is None:
            fail(f"{name} exists already")
        return net

    def hook(inst, pin, net):
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{inst.getMaster().getName()} has no pin {pin}")
        if iterm.getNet() is not None:
            changed.add(iterm.getNet().getName())
        # Spares are dont_touch, which the database enforces on connecting
        kept = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        iterm.connect(net)
        inst.setDoNotTouch(kept)
        changed.add(net.getName())

    def gate(island, cell_kind, role, inputs, output):
        inst = islands.take(island, cell_kind, role)
        for pin, net in inputs.items():
            hook(inst, pin, net)
        hook(inst, output_iterm(inst).getMTerm().getName(), output)
        return inst

    seen_n = new_net("late_drop_seen_n")
    if invert_lower:
        lower = new_net("late_drop_status_low")
        gate(flag_island, "INV", "lower address bits one", {"A": lower_n}, lower)
    status_n = new_net("late_drop_status_n")
    gate(flag_island, "NAND2", "TOP_STATUS not addressed", {"A": upper, "B": lower}, status_n)
    read_n = new_net("late_drop_read_n")
    gate(flag_island, "OR2", "flag not read", {"A": seen_n, "B": status_n}, read_n)
    term = new_net("late_drop_term")
    old = input_net(root, root_pin)
    gate(read_island, "AND2", f"read term into {root_pin}", {"A": old, "B": read_n}, term)
    hook(root, root_pin, term)
    clear = new_net("late_drop_clear")
    gate(flag_island, "NOR2", "read clears", {"A": read_pending_n, "B": read_n}, clear)
    hold = new_net("late_drop_hold")
    gate(flag_island, "NOR2", "flag kept", {"A": seen_n, "B": clear}, hold)
    counted = new_net("late_drop_set")
    gate(flag_island, "NAND2", "drop counted", {"A": counting_n[0], "B": counting_n[1]}, counted)
    next_n = new_net("late_drop_next_n")
    gate(flag_island, "OAI22", "reset", {"A1": counted, "A2": hold, "B1": reset_n, "B2": reset_n}, next_n)
    next_state = new_net("late_drop_next")
    gate(flag_island, "INV", "next state", {"A": next_n}, next_state)
    flag = islands.take(flag_island, "SDFH", "late-drop flag")
    for pin, net in (("D", next_state), ("CLK", clock), ("SE", scan_enable), ("SI", scan_in), ("QN", seen_n)):
        hook(flag, pin, net)
    # The scan link to the next flop has a buffer of its own, for hold margin
    # from the flag's early leaf
    scan_out = new_net("late_drop_scan_out")
    gate(flag_island, "BUF", "scan output", {"A": seen_n}, scan_out)
    hook(scan_after, "SI", scan_out)

    for inst, role in islands.used:
        say(f"spare {inst.getName()} {inst.getMaster().getName()}: {role}")
    tie_nets = {name for name in changed if re.match(r"spare_\d+_tie[01]$", name)}
    new_nets = {name for name in changed if name not in before_nets}
    say(f"{len(islands.used)} spare cells, {len(new_nets)} new nets, "
        f"{len(changed) - len(new_nets) - len(tie_nets)} nets that gain or lose a pin, {len(tie_nets)} tie nets")
    with open(os.path.join(results, "6_0_metal_map.txt"), "w") as record:
        for inst, role in islands.used:
            island = inst.getName().split("_")[1]
            record.write(f"spare\t{island}\t{inst.getName()}\t{inst.getMaster().getName()}\t{role}\n")
        for name in sorted(changed):
            what = "new" if name in new_nets else "tie" if name in tie_nets else "changed"
            record.write(f"net\t{what}\t{name}\n")
        record.write(f"clock\t{clock.getName()}\nscan\t{scan_before.getName()}\t{scan_after.getName()}\n"
                     f"scan_enable\t{scan_enable.getName()}\nread\t{root.getName()}/{root_pin}\n")
        for name, reason in touched_registers(block, flag, talkers, clock, scan_enable, changed - tie_nets):
            record.write(f"register\t{name}\t{reason}\n")
    placed_odb = os.path.join(results, "6_0_metal_mapped.odb")
    odb.write_db(block.getDataBase(), placed_odb)

    route_nets(design, block, changed, layers, placed_odb, os.path.join(results, "6_0_metal_drc.rpt"),
               os.path.join(results, "6_0_metal_routed.odb"))


if __name__ == "__main__":
    main()
