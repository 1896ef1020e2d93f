# ==============================================================================
# loop_slack_bad.py : bank SPEF with the loop's write data nets made heavy
# ==============================================================================
#
#   python3 tests/cases/loop_slack_bad.py IN.spef OUT.spef [FACTOR]
#
# Every net that reaches a register file's wdata_in pin ends the bank loop.
# Its ground and coupling capacitances and its total are multiplied by FACTOR
# (default 1000, about 0.2 pF on a net of 0.2 fF), so the loop's setup slack
# goes far below zero while every net stays annotated.

import sys

WRITE_PIN = ":wdata_in["

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__ or "usage: loop_slack_bad.py IN.spef OUT.spef [FACTOR]")
source, target = sys.argv[1], sys.argv[2]
factor = float(sys.argv[3]) if len(sys.argv) == 4 else 1000.0


def scaled(value):
    return f"{float(value) * factor:.6g}"


def write_net(out, lines):
    """Writes one *D_NET block, scaled when it connects a write data pin."""
    heavy = any(line.startswith(("*I ", "*P ")) and WRITE_PIN in line for line in lines)
    if not heavy:
        out.writelines(lines)
        return 0
    section = None
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "*D_NET" and len(fields) == 3:
            line = f"*D_NET {fields[1]} {scaled(fields[2])}\n"
        elif fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
            section = fields[0]
        elif section == "*CAP" and len(fields) in (3, 4):
            line = " ".join(fields[:-1] + [scaled(fields[-1])]) + "\n"
        out.write(line)
    return 1


nets = 0
with open(source) as spef, open(target, "w") as out:
    block = None
    for line in spef:
        if line.startswith("*D_NET "):
            block = [line]
        elif block is not None:
            block.append(line)
            if line.startswith("*END"):
                nets += write_net(out, block)
                block = None
        else:
            out.write(line)
    if block is not None:
        sys.exit(f"loop_slack_bad.py: {source} ends inside a *D_NET")

if nets == 0:
    sys.exit(f"loop_slack_bad.py: no net of {source} reaches a wdata_in pin")
print(f"loop_slack_bad.py: {nets} write data nets of {source} scaled by {factor:g} into {target}")
