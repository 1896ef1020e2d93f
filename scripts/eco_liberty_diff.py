# ==============================================================================
# eco_liberty_diff.py : pin arcs of two partition timing views
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="Liberty of the base revision")
parser.add_argument("eco", help="Liberty of the ECO revision")
parser.add_argument("--max-ps", type=float, help="fail on a value that moves by more than this and --max-pct")
parser.add_argument("--max-pct", type=float, default=1.0)
args = parser.parse_args()

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
CAPACITANCE = re.compile(r"^\s*capacitance\s*:\s*([-0-9.eE]+)")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?')
KIND = re.compile(r"^\s*timing_type\s*:\s*(\w+)")
VALUES = re.compile(r'values\("([^)]*)"\)')


# Every pin with its capacitance and its arcs, each arc with all its table values
def read(path):
    pins = {}
    pin = arc = None
    depth = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"ECO LIBERTY FAIL  {error}")
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = pins.setdefault(match.group(1), {"capacitance": None, "arcs": {}})
            depth = 0
        if pin is not None:
            if re.match(r"^\s*timing\(\)\s*\{", line):
                arc = {"related": None, "kind": None, "values": []}
            elif arc is not None:
                for pattern, key in ((RELATED, "related"), (KIND, "kind")):
                    found = pattern.match(line)
                    if found:
                        arc[key] = found.group(1).strip()
                for found in VALUES.finditer(line):
                    arc["values"] += [float(value) for value in re.split(r"[,\s\"]+", found.group(1)) if value]
            elif CAPACITANCE.match(line):
                pin["capacitance"] = float(CAPACITANCE.match(line).group(1))
            depth += line.count("{") - line.count("}")
            if arc is not None and depth == 1:
                pin["arcs"][(arc["related"], arc["kind"])] = arc["values"]
                arc = None
            if depth <= 0:
                pin = None
    if not pins:
        sys.exit(f"ECO LIBERTY FAIL  {path}: no pin read")
    return pins


base = read(args.base)
eco = read(args.eco)

# ==============================================================================
# Differences
# ==============================================================================

faults = 0
if set(base) != set(eco):
    print(f"pins only in the base: {sorted(set(base) - set(eco))}")
    print(f"pins only in the ECO:  {sorted(set(eco) - set(base))}")
    faults += 1

largest_arc = (0.0, None)
largest_capacitance = (0.0, None)
for name in sorted(set(base) & set(eco)):
    before = base[name]
    after = eco[name]
    for key in sorted(set(after["arcs"]) - set(before["arcs"]), key=str):
        print(f"{name}: arc added, {key[1]} to {key[0]}, values {after['arcs'][key]}")
        faults += 1
    for key in sorted(set(before["arcs"]) - set(after["arcs"]), key=str):
        print(f"{name}: arc removed, {key[1]} to {key[0]}")
        faults += 1
    for key in set(before["arcs"]) & set(after["arcs"]):
        old, new = before["arcs"][key], after["arcs"][key]
        if len(old) != len(new):
            print(f"{name}: {key[1]} to {key[0]} has {len(new)} values, {len(old)} before")
            faults += 1
            continue
        for first, second in zip(old, new):
            if args.max_ps is not None and abs(second - first) > max(args.max_ps, abs(first) * args.max_pct / 100):
                print(f"{name}: {key[1]} to {key[0]} moves from {first} to {second}")
                faults += 1
            if abs(second - first) > abs(largest_arc[0]):
                largest_arc = (second - first, f"{name} {key[1]} to {key[0]}")
    if set(after["arcs"]) != set(before["arcs"]):
        continue
    if before["capacitance"] is not None and after["capacitance"] is not None:
        change = after["capacitance"] - before["capacitance"]
        if abs(change) > abs(largest_capacitance[0]):
            largest_capacitance = (change, name)

print(f"largest change of a common arc: {largest_arc[0]:+.2f} ps, {largest_arc[1]}")
print(f"largest change of a pin capacitance, pins with new arcs aside: {largest_capacitance[0]:+.4f} fF, {largest_capacitance[1]}")

if args.max_ps is not None:
    if faults:
        print(f"LIBERTY FAIL  {args.eco}: {faults} differences beyond {args.max_ps:g} ps and {args.max_pct:g}%")
        sys.exit(1)
    print(f"LIBERTY PASS  {args.eco}: within {args.max_ps:g} ps or {args.max_pct:g}% of {args.base}")
