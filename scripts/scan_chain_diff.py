# ==============================================================================
# scan_chain_diff.py : scan chains of two shift logs compared
# ==============================================================================

import argparse
import re
import sys

CHAIN = re.compile(r"^(scan_in\[\d+\])\s+(\d+)\s+(yes|no)\s+\d+\s+[\d.]+\s+PASS\s+(.+)$")
FLOPS = re.compile(r"^flops\s+(\d+) on (\d+) chains$")
SPARES = re.compile(r"^spares\s+(\d+) spare flops? on no chain$")
OWN = re.compile(r"^(\d+) own$")


class LogError(Exception):
    pass


def read_log(path):
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        raise LogError(f"cannot read {path}: {error}")
    if not any(line.startswith("SCAN-SHIFT PASS") for line in lines):
        raise LogError(f"{path} holds no passing shift")

    chains = {}
    flops = spares = None
    for line in lines:
        if match := CHAIN.match(line):
            chains[match.group(1)] = {"length": int(match.group(2)), "inverting": match.group(3) == "yes",
                                      "route": match.group(4).split(" > ")}
        elif match := FLOPS.match(line):
            flops = int(match.group(1))
            declared = int(match.group(2))
        elif match := SPARES.match(line):
            spares = int(match.group(1))
    if flops is None or spares is None:
        raise LogError(f"{path} has no flop or spare count")
    if len(chains) != declared:
        raise LogError(f"{path} lists {len(chains)} passing chains of {declared}")
    return chains, flops, spares


# Own segments may differ, partition segments must not
def segment_change(before, after):
    if len(before) != len(after):
        return None
    added = 0
    for old, new in zip(before, after):
        old_own, new_own = OWN.match(old), OWN.match(new)
        if old_own and new_own:
            added += int(new_own.group(1)) - int(old_own.group(1))
        elif old != new:
            return None
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="shift log of the earlier release")
    parser.add_argument("--after", required=True, help="shift log of the later release")
    parser.add_argument("--added", type=int, default=1, help="flops that exactly one chain must gain")
    args = parser.parse_args()

    try:
        before, flops_before, spares_before = read_log(args.before)
        after, flops_after, spares_after = read_log(args.after)
    except LogError as error:
        print(f"SCAN CHAINS FAIL  {error}")
        return 1

    errors = []
    if sorted(before) != sorted(after):
        errors.append(f"chains {' '.join(sorted(before))} before, {' '.join(sorted(after))} after")

    print(f"before      {args.before}")
    print(f"after       {args.after}")
    print()
    print(f"{'chain':<12} {'before':>6} {'after':>6} {'added':>6}  route after")
    grown = []
    for port in sorted(set(before) & set(after), key=lambda name: int(name[8:-1])):
        old, new = before[port], after[port]
        change = segment_change(old["route"], new["route"])
        print(f"{port:<12} {old['length']:>6} {new['length']:>6} {new['length'] - old['length']:>+6}  "
              f"{' > '.join(new['route'])}")
        if change is None:
            errors.append(f"{port} runs through other partition segments: {' > '.join(old['route'])} "
                          f"before, {' > '.join(new['route'])} after")
        elif change != new["length"] - old["length"]:
            errors.append(f"{port} length and own segments disagree")
        elif change:
            grown.append((port, change))
    print()
    print(f"{'flops':<12} {flops_before:>6} {flops_after:>6} {flops_after - flops_before:>+6}")
    print(f"{'spare flops':<12} {spares_before:>6} {spares_after:>6} {spares_after - spares_before:>+6}")
    print()

    if [change for _, change in grown] != [args.added]:
        found = ", ".join(f"{port} {change:+d}" for port, change in grown) or "no chain changed"
        errors.append(f"exactly one chain must grow by {args.added}: {found}")
    if flops_after - flops_before != args.added:
        errors.append(f"the chains hold {flops_after - flops_before:+d} flops, {args.added:+d} expected")
    if spares_before - spares_after != args.added:
        errors.append(f"{spares_before - spares_after} spare flops left the spares, {args.added} expected")

    for error in errors:
        print(f"error       {error}")
    if errors:
        print(f"SCAN CHAINS FAIL  {len(errors)} differences")
        return 1
    print(f"SCAN CHAINS PASS  {grown[0][0]} gained {args.added}, every other chain as before")
    return 0


if __name__ == "__main__":
    sys.exit(main())
