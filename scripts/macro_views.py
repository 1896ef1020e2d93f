# ==============================================================================
# macro_views.py : memory timing views without their own power
# ==============================================================================

# The kit's memory views charge a fixed energy on every clock edge, whatever
# the enables do, while the block's requirements fix each memory's power for
# analysis (3 mW for a 1R1W and 2 mW for a single-port memory), which the
# limits add to each instance. The copies written here keep every timing
# table and drop the power groups and the leakage, so that each memory
# counts once, with the requirements' figure.

import argparse
import re
import sys


def strip_groups(text, name):
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    out = []
    position = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            sys.exit(f"macro_views: unbalanced {name} group at offset {match.start()}")
        out.append(text[position:match.start()])
        position = index + 1
        removed += 1
    out.append(text[position:])
    return "".join(out), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()

    text, removed = strip_groups(text, "internal_power")
    text, leakage = re.subn(r"^(\s*)cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", r"\1cell_leakage_power : 0;", text, flags=re.MULTILINE)
    if removed == 0 or leakage != 1:
        sys.exit(f"macro_views: {args.source}: {removed} power groups and {leakage} leakage values")
    if "internal_power" in text:
        sys.exit(f"macro_views: {args.source}: power groups left")

    header = f"/* Written by scripts/macro_views.py from {args.source}: power groups and leakage removed */\n"
    with open(args.target, "w") as target:
        target.write(header + text)
    print(f"macro_views: {args.target}, {removed} power groups removed")


main()
