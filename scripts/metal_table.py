#!/usr/bin/env python3
# ==============================================================================
# metal_table.py : register slack before and after the metal change
# ==============================================================================

import argparse
import os
import re
import sys

KINDS = [("setup", "slow", "func"), ("hold", "fast", "func"), ("setup", "slow", "shift"), ("hold", "fast", "shift")]


def fail(message):
    print(f"METAL TABLE FAIL: {message}")
    sys.exit(1)


def read_measure(path):
    if not os.path.exists(path):
        fail(f"no measurement {path}")
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[-1] != "# end":
        fail(f"{path} is incomplete")
    registers = {}
    for line in lines:
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "pin":
            continue
        if fields[0] != "register" or len(fields) != 9:
            fail(f"{path}: unread line {line!r}")
        registers[fields[1]] = [None if text == "-" else float(text) for text in fields[2:]]
    return registers


# Worst slack into the data and scan pins and out of the output
def slack(values, check):
    if values is None or values[0] is None:
        return None
    picked = [values[i] for i in ((1, 3, 5) if check == "setup" else (2, 4, 6)) if values[i] is not None]
    return min(picked) if picked else None


def text(value):
    return "-" if value is None else f"{value:.1f}"


# ==============================================================================
# Registers beside a changed net
# ==============================================================================

# A changed wire also changes the coupling of the wires beside it, before
# and after the change, so a register with a path through a net coupled to
# a changed net is touched as well. Nets, pins and couplings come from the
# parasitics, which name every pin of a net with its direction and cell.
def coupled_registers(paths, changed, depth=12):
    pin_net = {}
    cells = {}
    inputs = {}
    outputs = {}
    drivers = {}
    loads = {}
    couplings = []
    for path in paths:
        if not os.path.exists(path):
            fail(f"no parasitics {path}")
        names = {}
        net = None
        section = None
        with open(path) as spef:
            for line in spef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "*NAME_MAP":
                    section = "map"
                elif fields[0] == "*D_NET":
                    net = names.get(fields[1], fields[1])
                    section = None
                elif fields[0] in ("*CONN", "*CAP", "*RES", "*END", "*PORTS"):
                    section = fields[0]
                elif section == "map" and len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].replace("\\", "")
                elif section == "*CONN" and fields[0] == "*I" and len(fields) >= 5:
                    inst, pin = fields[1].rsplit(":", 1)
                    inst = names.get(inst, inst)
                    pin_net[inst, pin] = net
                    cells[inst] = fields[4]
                    if fields[2] == "O":
                        outputs.setdefault(inst, set()).add(net)
                        drivers.setdefault(net, set()).add(inst)
                    else:
                        inputs.setdefault(inst, set()).add(net)
                        loads.setdefault(net, set()).add(inst)
                elif section == "*CAP" and len(fields) == 4:
                    owner, _, suffix = fields[2].rpartition(":")
                    if not owner:
                        owner, suffix = fields[2], "0"
                    couplings.append((net, names.get(owner, owner), suffix))

    coupled = set()
    for net, owner, suffix in couplings:
        other = owner if suffix.isdigit() else pin_net.get((owner, suffix))
        if other is None:
            fail(f"a coupling of {net} names the unknown pin {owner}:{suffix}")
        if (net in changed) != (other in changed):
            coupled.add(other if net in changed else net)

    found = set()
    for start in coupled:
        for forward in (True, False):
            stack, seen = [(start, 0)], set()
            while stack:
                net, level = stack.pop()
                if net in seen or level > depth:
                    continue
                seen.add(net)
                for inst in (loads if forward else drivers).get(net, ()):
                    if re.match(r"(SDF|DFF)", cells[inst]):
                        found.add(inst)
                    else:
                        stack += [(other, level + 1) for other in (outputs if forward else inputs).get(inst, ())]
    return coupled, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--measure", required=True, help="folder of before_* and after_* measurements")
    parser.add_argument("--spef", action="append", default=[], help="parasitics before and after the change")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--untouched", help="file to list the registers with no path through or beside a change")
    args = parser.parse_args()

    touched = {}
    changed = set()
    with open(args.map) as record:
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register":
                if len(fields) != 3:
                    fail(f"{args.map}: unread line {line!r}")
                touched[fields[1]] = fields[2]
            elif fields[0] == "net":
                changed.add(fields[2].replace("\\", ""))
    if not touched or not changed:
        fail(f"{args.map} lists no register or no changed net")
    if len(args.spef) != 2:
        fail("give the parasitics before and after the change")
    coupled, beside = coupled_registers(args.spef, changed)
    print(f"{len(coupled)} nets are coupled to a changed net before or after the change, "
          f"and {len(beside)} registers have a path through one")

    before = {}
    after = {}
    for check, corner, mode in KINDS:
        before[corner, mode] = read_measure(os.path.join(args.measure, f"before_{corner}_{mode}.tsv"))
        after[corner, mode] = read_measure(os.path.join(args.measure, f"after_{corner}_{mode}.tsv"))

    # Touched registers
    status = 0
    named = {name: reason for name, reason in touched.items() if reason != "path through a changed net"}
    print(f"{'register':58s} {'reason':32s} " +
          " ".join(f"{check} {corner[0].upper()}{corner[0].upper()} {mode:5s}".rjust(22) for check, corner, mode in KINDS))
    worst = {}
    for name, reason in sorted(touched.items(), key=lambda item: (item[0] not in named, item[0])):
        cells = []
        for check, corner, mode in KINDS:
            old = slack(before[corner, mode].get(name), check)
            new = slack(after[corner, mode].get(name), check)
            if name not in after[corner, mode]:
                print(f"error: {name} is not in the measurement after the change")
                status = 1
            if new is None and old is not None:
                print(f"error: {name} lost its {check} timing in {mode}")
                status = 1
            if new is not None and new < 0:
                print(f"error: {name} misses {check} by {-new:.1f} ps at {corner} in {mode}")
                status = 1
            if new is not None:
                key = (check, corner, mode)
                worst[key] = min(worst.get(key, new), new)
            cells.append(f"{text(old)} -> {text(new)}".rjust(22))
        if name in named:
            print(f"{name:58s} {reason:32s} " + " ".join(cells))
    others = len(touched) - len(named)
    print(f"{others} more registers with a path through a changed net, worst after the change: " +
          ", ".join(f"{check} {mode} {text(value)} ps" for (check, corner, mode), value in sorted(worst.items())))

    # Registers that the change does not touch. A slack that moves by more
    # than the tolerance must lie beside a changed net.
    moved = []
    for check, corner, mode in KINDS:
        for name, values in before[corner, mode].items():
            if name in touched:
                continue
            old = slack(values, check)
            new = slack(after[corner, mode].get(name), check)
            if old is None and new is None:
                continue
            change = float("inf") if old is None or new is None else abs(new - old)
            if change > args.tolerance_ps:
                moved.append((change, name, check, mode, old, new))
    unexplained = [item for item in moved if item[1] not in beside]
    if args.untouched:
        with open(args.untouched, "w") as listing:
            for name in sorted(before["slow", "func"]):
                if name not in touched and name not in beside:
                    listing.write(f"{name}\n")
    for change, name, check, mode, old, new in sorted(moved, reverse=True)[:10]:
        where = "beside a changed net" if name in beside else "with no changed net near"
        print(f"{'moved' if name in beside else 'error: untouched'} {name} {check} in {mode} "
              f"from {text(old)} to {text(new)} ps, {where}")
    if unexplained:
        status = 1
    count = len(before["slow", "func"]) - len(touched)
    print(f"{count} registers with no path through a changed net: {len(moved)} slacks moved by more than "
          f"{args.tolerance_ps:g} ps (at most {max((item[0] for item in moved), default=0.0):.1f} ps), "
          f"{len(unexplained)} of them with no path beside a changed net")
    if status:
        fail("see the errors above")
    print(f"METAL TABLE PASS: {len(touched)} touched registers meet at SS and FF in both modes")


main()
