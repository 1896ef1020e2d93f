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

# GDS records whose data are the dates of the library and of each structure
GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05
GDS_ENDLIB = 0x04


# A GDS file is keyed on its content without the dates that the writer puts
# in, so a layout written again unchanged keys the same
def gds_digest(path):
    with open(path, "rb") as source:
        data = source.read()
    digest = hashlib.sha256()
    kept = 0
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2] if position + 2 < len(data) else None
        if length < 4 or kind is None:
            sys.exit(f"stage_key: {path} holds no GDS record at byte {position}")
        if kind in (GDS_BGNLIB, GDS_BGNSTR):
            digest.update(data[kept:position + 4])
            kept = position + length
        position += length
        if kind == GDS_ENDLIB:
            break
    else:
        sys.exit(f"stage_key: {path} ends without ENDLIB")
    digest.update(data[kept:])
    return digest.digest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).digest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(SOURCES))
    parser.add_argument("--cores", type=int, required=True, help="thread count of the build")
    parser.add_argument("--list", action="store_true", help="print the files keyed")
    parser.add_argument("--instead", action="append", default=[], metavar="PATH=COPY",
                        help="key the file COPY under the name PATH")
    args = parser.parse_args()
    instead = dict(item.split("=", 1) for item in args.instead)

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
            digest.update(path.encode() + b"\0" + file_digest(instead.pop(path, path)))
            if args.list:
                print(path)

    if instead:
        sys.exit(f"stage_key: {', '.join(instead)} is not keyed")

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
