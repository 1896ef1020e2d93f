# ==============================================================================
# targets_bad_inputs.py : databases and IR reports with target faults
# ==============================================================================

import argparse
import json
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--bank", required=True)
parser.add_argument("--warp", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# ==============================================================================
# Bank with its RVT cells swapped to SLVT
# ==============================================================================

database = odb.dbDatabase.create()
odb.read_db(database, args.bank)
swapped = 0
for inst in database.getChip().getBlock().getInsts():
    name = inst.getMaster().getName()
    if not name.endswith("_R") or inst.getMaster().getType() != "CORE" or inst.isDoNotTouch():
        continue
    faster = database.findMaster(name[:-2] + "_SL")
    if faster is not None and inst.swapMaster(faster):
        swapped += 1
odb.write_db(database, os.path.join(args.out, "tcf_bank_slvt.odb"))
print(f"targets_bad_inputs: {swapped} bank cells swapped to SLVT")

# ==============================================================================
# Warp with one memory removed
# ==============================================================================

database = odb.dbDatabase.create()
odb.read_db(database, args.warp)
block = database.getChip().getBlock()
memory = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
print(f"targets_bad_inputs: warp memory {memory.getName()} removed")
odb.dbInst_destroy(memory)
odb.write_db(database, os.path.join(args.out, "tcf_warp_macro.odb"))

# ==============================================================================
# Sign-off reports
# ==============================================================================

# The bank is over its share and, with the top, over the total. The warp's
# drop check stopped without a figure.
def report(design, status, items, drop):
    figures = {} if drop is None else {
        "ir_drop_pct": {"value": drop, "recorded": False, "scale": None},
        "ir_drop_mv":  {"value": round(7.0 * drop, 3), "recorded": False, "scale": None},
    }
    return {
        "version": "1.6d", "name": design, "top": design, "verdict": "PARTIAL", "release": False,
        "not_run": [], "figures": {name: figure["value"] for name, figure in figures.items()},
        "checks": {"ir": {"status": status, "seconds": 1.0, "items": items, "figures": figures, "notes": []}},
        "inputs": {},
    }


def drop_item(net, share, bar):
    status = "pass" if share <= bar else "fail"
    return {"name": f"drop/{net}", "status": status,
            "text": f"{share:.5g} % (at most {bar:.5g}), {7.0 * share:.3g} mV at planted (0, 0)"}


reports = {
    "tcf_bank": report("tcf_bank", "fail", [drop_item("VDD", 0.9, 0.6), drop_item("VSS", 0.4, 0.6)], 0.9),
    "tcf_warp": report("tcf_warp", "error", [{"name": "drop/VDD", "status": "error",
                                              "text": "analyze_power_grid gave no voltages for VDD"}], None),
    "tcf_top":  report("tcf_top", "pass", [drop_item("VDD", 2.3, 2.4), drop_item("VSS", 1.9, 2.4)], 2.3),
}
for design, content in reports.items():
    folder = os.path.join(args.out, "signoff", design)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "report.json"), "w") as target:
        json.dump(content, target, indent=1)

# The top's own cells: one 2.6% below VDD, beside a partition node far lower
# that the check must skip.
top_ir = os.path.join(args.out, "signoff", "tcf_top", "ir")
os.makedirs(top_ir, exist_ok=True)
header = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
with open(os.path.join(top_ir, "VDD.voltage.csv"), "w") as target:
    target.write(header)
    target.write("u_bank1,VDD,M1,284.7570,129.4290,0.600000\n")
    target.write("FILLER_1_1,VDD,M1,10.0000,10.0000,0.681800\n")
with open(os.path.join(top_ir, "VSS.voltage.csv"), "w") as target:
    target.write(header)
    target.write("FILLER_1_1,VSS,M1,10.0000,10.0000,0.002100\n")
print(f"targets_bad_inputs: planted reports in {os.path.join(args.out, 'signoff')}")
