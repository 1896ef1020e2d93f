# ==============================================================================
# stage_key.py : content key of one level's build inputs
# ==============================================================================

import argparse
import fnmatch
import glob
import hashlib
import os
import subprocess
import sys

# Inputs of each level, relative to the checkout
SOURCES = {
    "bank": ["rtl/tcf_bank*.sv", "rtl/tcf_sram_1r1w_*.sv", "rtl/tcf_clock_gate.sv"],
    "warp": ["rtl/tcf_warp*.sv", "rtl/tcf_sram_sp_*.sv", "rtl/tcf_clock_gate.sv"],
    "top":  ["rtl/*.sv"],
}
FLOW = ["flow/common.mk", "flow/flow.mk", "flow/scripts/*", "flow/tcf_{level}/config.mk",
        "constraints/tcf_{level}.*.sdc"]

# The top is built on the partitions' own files, so their content keys it too
PARTITION_FILES = ["build/tcf_{partition}/views/*", "build/tcf_{partition}/final.gds"]

# The ECO stage runs on a built base level and keys none
ECO_STAGE = "flow/scripts/eco_*"

TOOLS = [["openroad", "-version"], ["yosys", "-V"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(SOURCES))
    parser.add_argument("--cores", type=int, required=True, help="thread count of the build")
    parser.add_argument("--list", action="store_true", help="print the files keyed")
    args = parser.parse_args()

    patterns = SOURCES[args.level] + [pattern.format(level=args.level) for pattern in FLOW]
    if args.level == "top":
        patterns.append("flow/tcf_top/*.tcl")
        for partition in ("bank", "warp"):
            patterns += [pattern.format(partition=partition) for pattern in PARTITION_FILES]

    digest = hashlib.sha256()
    for pattern in patterns:
        paths = sorted(path for path in glob.glob(pattern)
                       if os.path.isfile(path) and not fnmatch.fnmatch(path, ECO_STAGE))
        if not paths:
            sys.exit(f"stage_key: nothing matches {pattern}")
        for path in paths:
            with open(path, "rb") as source:
                digest.update(path.encode() + b"\0" + hashlib.sha256(source.read()).digest())
            if args.list:
                print(path)

    # The placer and router give other results at another thread count
    digest.update(f"cores {args.cores}".encode())

    for command in TOOLS:
        try:
            version = subprocess.run(command, capture_output=True, text=True, check=True).stdout
        except (OSError, subprocess.CalledProcessError) as error:
            sys.exit(f"stage_key: {' '.join(command)} failed: {error}")
        digest.update(version.encode())

    print(digest.hexdigest())


main()
