# ==============================================================================
# strip_parameters.py : parameter lists off hardened block instances
# ==============================================================================

import re
import sys

# yosys-slang writes every parameter and loop variable of a black box onto its
# instance, which OpenROAD's netlist reader rejects. The hardened blocks take
# no override, so the lists carry nothing and are removed.
PARAMETER_LIST = re.compile(r"^(\s+[\w$\\]+) #\(\n(?:\s+\.\w+\(.*\),?\n)+\s+\) ", re.MULTILINE)

path = sys.argv[1]
with open(path) as source:
    netlist = source.read()

stripped, count = PARAMETER_LIST.subn(r"\1 ", netlist)
if count:
    with open(path, "w") as target:
        target.write(stripped)
print(f"strip_parameters: {count} parameter lists removed from {path}")
