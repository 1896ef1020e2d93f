# ==============================================================================
# eco_metal_reset.py : core-side ring reset from the ring reset register
# ==============================================================================

# The first stage of the ring reset's core_clk synchronizer is moved from the
# ring_rst_n pin to the ring side's reset register, on the metal top after
# its late-drop flag. The stage keeps its polarity: it samples a net that
# carries the register's value with as many inversions from the pin as the
# old input had. Only the changed nets are routed, as the flag's are.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_metal as metal  # noqa: E402
import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402

STAGE = r"^u_reset[./]u_sync_ring_core[./]stage1\$"
REGISTER = r"^u_reset[./]ring_reset\$"
RESET_PIN = "ring_rst_n"


def fail(message):
    print(f"[ERROR FLW-0972] eco_metal_reset: {message}")
    sys.exit(1)


def say(message):
    print(f"eco_metal_reset: {message}")


# ==============================================================================
# Inversions from the reset pin
# ==============================================================================

# Count of inversions from the pin to a net, through buffers, inverters and
# the flops of the ring reset's synchronizer and register. Every such flop
# has an inverting output alone (SDFH), so each counts one.
def pin_parity(net, flops):
    parity = 0
    for _ in range(12):
        if any(bterm.getName() == RESET_PIN for bterm in net.getBTerms()):
            return parity
        source = metal.driver(net)
        if source is None:
            fail(f"{net.getName()} has no driver on its way to {RESET_PIN}")
        inst = source.getInst()
        cell = metal.kind(inst.getMaster().getName())
        if cell == "BUF":
            net = metal.input_net(inst, "A")
        elif cell == "INV":
            net = metal.input_net(inst, "A")
            parity ^= 1
        elif metal.is_flop(inst) and inst in flops:
            if source.getMTerm().getName() != "QN":
                fail(f"{inst.getName()} drives {net.getName()} from {source.getMTerm().getName()}, not QN")
            net = metal.input_net(inst, "D")
            parity ^= 1
        else:
            fail(f"{net.getName()} is driven by {inst.getName()} ({inst.getMaster().getName()}), "
                 f"which is no buffer, inverter or ring reset flop")
    fail(f"{net.getName()} is more than 12 cells from {RESET_PIN}")


# Nets of the register's output tree through buffers and inverters, with
# their inversions from the pin
def output_tree(register, parity):
    found = []
    stack = [(metal.output_iterm(register).getNet(), parity)]
    while stack:
        net, value = stack.pop()
        found.append((net, value))
        for iterm in metal.loads(net):
            inst = iterm.getInst()
            cell = metal.kind(inst.getMaster().getName())
            if cell in ("BUF", "INV"):
                stack.append((metal.output_iterm(inst).getNet(), value ^ (cell == "INV")))
    return found


# ==============================================================================
# Connections
# ==============================================================================

# Spares are dont_touch, which the database enforces on connecting
def hook(inst, pin, net, changed):
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(f"{inst.getMaster().getName()} has no pin {pin}")
    if iterm.getNet() is not None:
        changed.add(iterm.getNet().getName())
    kept = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    iterm.connect(net)
    inst.setDoNotTouch(kept)
    changed.add(net.getName())


# The nearest spare inverter whose output drives nothing yet
def free_inverter(block, place):
    free = [inst for inst in block.getInsts()
            if re.match(r"spare_\d+_\d+$", inst.getName()) and metal.kind(inst.getMaster().getName()) == "INV"
            and metal.output_iterm(inst).getNet() is None]
    if not free:
        fail("no free spare inverter")
    return min(free, key=lambda inst: metal.distance(metal.centre(inst), place))


# ==============================================================================
# Change
# ==============================================================================

def main():
    start = os.environ["TCF_RESET_START"]
    output = os.environ["TCF_RESET_OUT"]
    results = os.environ["RESULTS_DIR"]
    layers = os.environ["TCF_METAL_LAYERS"]
    record_path = os.environ["TCF_RESET_MAP"]

    tech = Tech()
    design = Design(tech)
    design.readDb(start)
    block = design.getBlock()

    stage = metal.find_inst(block, STAGE)
    register = metal.find_inst(block, REGISTER)
    ring_flops = {inst for inst in block.getInsts()
                  if re.match(r"^u_reset[./]u_sync_ring[./](stage1|stage2|q)\$", inst.getName())}
    if len(ring_flops) != 2:
        fail(f"{len(ring_flops)} flops of the ring_clk synchronizer found, 2 expected")
    ring_flops.add(register)

    old = metal.input_net(stage, "D")
    wanted = pin_parity(old, set())
    if metal.driver(old) is not None and metal.is_flop(metal.driver(old).getInst()):
        fail(f"{stage.getName()} already samples a flop on {old.getName()}")
    register_parity = pin_parity(metal.input_net(register, "D"), ring_flops) ^ 1
    say(f"{stage.getName()} samples {old.getName()} ({wanted} inversions from {RESET_PIN}), "
        f"{register.getName()} drives {metal.output_iterm(register).getNet().getName()} "
        f"({register_parity} inversions)")

    # The net of the register's tree nearest the stage with the old input's
    # polarity, among those with few pins. Without one, a free spare
    # inverter drives the stage from the other polarity.
    place = metal.centre(stage)
    tree = output_tree(register, register_parity)
    choices = [(metal.pin_count(net) > 6, metal.distance(metal.net_place(net), place), net.getName(), net)
               for net, value in tree if value == wanted]
    before = {net.getName() for net in block.getNets()}
    changed = {old.getName()}
    spare_lines = []
    if choices:
        tap = min(choices)[3]
    else:
        others = [(metal.pin_count(net) > 6, metal.distance(metal.net_place(net), place), net.getName(), net)
                  for net, value in tree if value != wanted]
        source = min(others)[3]
        inverter = free_inverter(block, place)
        tap = odb.dbNet_create(block, "ring_reset_core_n")
        hook(inverter, "A", source, changed)
        hook(inverter, metal.output_iterm(inverter).getMTerm().getName(), tap, changed)
        before.add(tap.getName())
        island = inverter.getName().split("_")[1]
        spare_lines.append(f"spare\t{island}\t{inverter.getName()}\t{inverter.getMaster().getName()}\t"
                           "ring reset stage polarity\n")
        say(f"spare {inverter.getName()} {inverter.getMaster().getName()} inverts {source.getName()}")
    say(f"tap {tap.getName()} ({metal.pin_count(tap)} pins, "
        f"{metal.distance(metal.net_place(tap), place):.1f} um from the stage)")

    hook(stage, "D", tap, changed)
    if {net.getName() for net in block.getNets()} != before:
        fail("the change created or removed a net")
    if not metal.loads(old) and not list(old.getBTerms()):
        fail(f"{old.getName()} has no load left")

    # Record, appended to the flag's map. Registers that the flag's change
    # lists already keep their reason.
    with open(record_path) as record:
        listed = {line.split("\t")[1] for line in record if line.startswith("register\t")}
    touched = {metal.timer_name(stage): "ring reset stage", metal.timer_name(register): "ring reset register"}
    for name in metal.path_registers(block, changed):
        touched.setdefault(name, "path through a changed net")
    with open(record_path, "a") as record:
        record.writelines(spare_lines)
        for name in sorted(changed):
            record.write(f"net\t{'new' if name == 'ring_reset_core_n' else 'changed'}\t{name}\n")
        record.write(f"reset\t{stage.getName()}\t{old.getName()}\t{tap.getName()}\n")
        for name, reason in sorted(touched.items()):
            if name not in listed:
                record.write(f"register\t{name}\t{reason}\n")

    placed_odb = os.path.join(results, "6_0_reset_mapped.odb")
    odb.write_db(block.getDataBase(), placed_odb)
    metal.route_nets(design, block, changed, layers, placed_odb,
                     os.path.join(results, "6_0_reset_drc.rpt"), output)


if __name__ == "__main__":
    main()
