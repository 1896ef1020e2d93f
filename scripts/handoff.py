# ==============================================================================
# handoff.py : hand-off views of one revision
# ==============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

import klayout.db

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

LEVELS = ["tcf_bank", "tcf_warp", "tcf_top"]
PARTITIONS = ["tcf_bank", "tcf_warp"]
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]

# Partition instances in the top's layout
PLACEMENTS = {"tcf_bank": 4, "tcf_warp": 1}

MANIFEST = "SHA256SUMS"


class HandoffError(Exception):
    pass


# A set of fewer levels is a trial, and never takes the folder of a full set
def set_name(revision, levels):
    return revision if levels == LEVELS else f"{revision}-trial"


def view_names(design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.spef"]
    names += [f"{design}_{corner}.lib" for corner in CORNERS]
    names += [f"{design}.{mode}.sdc" for mode in MODES]
    return names


# ==============================================================================
# Inputs
# ==============================================================================

def level_inputs(args, design, levels):
    short = design.removeprefix("tcf_")
    if design == "tcf_warp" and args.warp_from:
        base = os.path.join(args.out, set_name(args.warp_from, levels), design)
        return {name: os.path.join(base, name) for name in view_names(design)}

    results = getattr(args, f"{short}_results")
    paths = {kind: os.path.join(results, f"6_final.{kind}") for kind in ("odb", "gds", "spef")}
    # The metal tops add the ring reset crossing to the top's constraints
    constraints = "tcf_top_metal" if design == "tcf_top" and args.revision in ("metal", "eco_metal") else design
    for mode in MODES:
        paths[mode] = os.path.join(ROOT, "constraints", f"{constraints}.{mode}.sdc")
    if design in PARTITIONS:
        views = getattr(args, f"{short}_views")
        paths["lef"] = os.path.join(views, f"{design}.lef")
        for corner in CORNERS:
            paths[corner] = os.path.join(views, f"{design}_{corner}.lib")
    return paths


def input_problems(paths):
    problems = []
    for path in paths:
        if not os.path.exists(path):
            problems.append(f"missing input {path}")
        elif os.path.getsize(path) == 0:
            problems.append(f"empty input {path}")
    return problems


# ==============================================================================
# Views of one level
# ==============================================================================

def openroad(script, settings, log, threads):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               os.path.join(ROOT, "scripts", script)]
    environment = {key: value for key, value in os.environ.items() if key != "HANDOFF_NETLIST"}
    environment.update(settings)
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=ROOT, env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise HandoffError(f"{script} stopped with status {status}, see {log}")


def write_level(design, paths, stage, liberty, logs, threads):
    level_dir = os.path.join(stage, design)
    os.makedirs(level_dir)

    # The warp is the same in both revisions and links to the base files
    if "odb" not in paths:
        for name, path in paths.items():
            os.symlink(os.path.relpath(path, level_dir), os.path.join(level_dir, name))
        return

    shutil.copyfile(paths["gds"], os.path.join(level_dir, f"{design}.gds"))
    shutil.copyfile(paths["spef"], os.path.join(level_dir, f"{design}.spef"))

    # The top is timed through the partitions' views of the same revision
    below = {corner: [] for corner in CORNERS}
    if design == "tcf_top":
        for partition in PARTITIONS:
            for corner in CORNERS:
                below[corner].append(os.path.join(stage, partition, f"{partition}_{corner}.lib"))

    if design in PARTITIONS:
        shutil.copyfile(paths["lef"], os.path.join(level_dir, f"{design}.lef"))
        for corner in CORNERS:
            shutil.copyfile(paths[corner], os.path.join(level_dir, f"{design}_{corner}.lib"))
    else:
        for corner in CORNERS:
            settings = {
                "HANDOFF_CORNER": corner,
                "HANDOFF_LIBERTY": " ".join(liberty[corner] + below[corner]),
                "HANDOFF_ODB": paths["odb"],
                "HANDOFF_SPEF": paths["spef"],
                "HANDOFF_SDC": paths["func"],
                "HANDOFF_DIR": level_dir,
            }
            openroad("handoff_model.tcl", settings, os.path.join(logs, f"{design}_{corner}.log"), threads)

    for mode in MODES:
        settings = {
            "HANDOFF_LIBERTY": " ".join(liberty["slow"] + below["slow"]),
            "HANDOFF_ODB": paths["odb"],
            "HANDOFF_SPEF": paths["spef"],
            "HANDOFF_SDC": paths[mode],
            "HANDOFF_SDC_OUT": os.path.join(level_dir, f"{design}.{mode}.sdc"),
        }
        if mode == "func":
            settings["HANDOFF_NETLIST"] = os.path.join(level_dir, f"{design}.v")
        openroad("handoff_mode.tcl", settings, os.path.join(logs, f"{design}_{mode}.log"), threads)


# ==============================================================================
# Checks of the written set
# ==============================================================================

def contains(path, pattern, head=None):
    with open(path, errors="replace") as text:
        body = text.read(head) if head else text.read()
    return re.search(pattern, body, re.MULTILINE) is not None


def read_layout(path):
    layout = klayout.db.Layout()
    layout.read(path)
    return layout


# Shapes per layer and child instances of one cell, its own level only
def signature(layout, name):
    cell = layout.cell(name)
    shapes = [(str(layout.get_info(layer)), cell.shapes(layer).size()) for layer in layout.layer_indexes()]
    return cell.child_instances(), sorted(count for count in shapes if count[1])


def check_gds(path, design, stage):
    layout = read_layout(path)
    tops = [cell.name for cell in layout.top_cells()]
    if design not in tops:
        raise HandoffError(f"{path}: top cells {tops}, no {design}")
    top = layout.cell(design)
    if top.bbox().empty():
        raise HandoffError(f"{path}: {design} holds no shapes")

    # A top merged without a partition's layout, or with another revision's,
    # would still stream out
    if design != "tcf_top":
        return
    for partition, count in PLACEMENTS.items():
        cell = layout.cell(partition)
        if cell is None or cell.bbox().empty():
            raise HandoffError(f"{path}: no layout of {partition}")
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        if placed != count:
            raise HandoffError(f"{path}: {placed} instances of {partition}, expected {count}")
        own = os.path.join(stage, partition, f"{partition}.gds")
        if signature(layout, partition) != signature(read_layout(own), partition):
            raise HandoffError(f"{path}: {partition} is not the layout in {own}")


def check_level(design, stage):
    level_dir = os.path.join(stage, design)
    for file_name in view_names(design):
        path = os.path.join(level_dir, file_name)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            raise HandoffError(f"missing or empty output {path}")

    name = re.escape(design)
    expected = [(f"{design}.lef", rf"^MACRO {name}\s*$"),
                (f"{design}.v", rf"^module {name}\s*\("),
                (f"{design}.spef", rf'^\*DESIGN "{name}"')]
    for corner in CORNERS:
        expected.append((f"{design}_{corner}.lib", rf'library\s*\(\s*"?{name}_{corner}"?\s*\)'))
    for mode in MODES:
        expected.append((f"{design}.{mode}.sdc", r"\Aset_units -time ps -capacitance fF$"))
        expected.append((f"{design}.{mode}.sdc", r"^create_clock "))
    for file_name, pattern in expected:
        path = os.path.join(level_dir, file_name)
        head = 4096 if file_name.endswith(".spef") else None
        if not contains(path, pattern, head):
            raise HandoffError(f"{path}: no line matching {pattern}")

    check_gds(os.path.join(level_dir, f"{design}.gds"), design, stage)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_manifest(stage):
    names = []
    for folder, _, files in os.walk(stage):
        names += [os.path.relpath(os.path.join(folder, name), stage) for name in files]
    with open(os.path.join(stage, MANIFEST), "w") as manifest:
        for name in sorted(names):
            manifest.write(f"{sha256(os.path.join(stage, name))}  {name}\n")
    return len(names)


# ==============================================================================
# Revision
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True, choices=["base", "eco", "metal", "eco_metal"])
    parser.add_argument("--out", required=True, help="folder of the revisions")
    parser.add_argument("--logs", help="folder of the revisions' session logs, default logs in --out")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--bank-results")
    parser.add_argument("--bank-views")
    parser.add_argument("--warp-results")
    parser.add_argument("--warp-views")
    parser.add_argument("--warp-from", help="revision whose warp files are linked")
    parser.add_argument("--top-results")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    tag = f"handoff {args.revision}"
    levels = [level for level in LEVELS if level in args.levels]
    if "tcf_top" in levels and not set(PARTITIONS) <= set(levels):
        sys.exit(f"{tag}: the top is timed through the partitions' views, so it needs both in the set")

    problems = []
    inputs = {}
    for design in levels:
        short = design.removeprefix("tcf_")
        needed = [f"{short}_results"] + ([f"{short}_views"] if design in PARTITIONS else [])
        if design == "tcf_warp" and args.warp_from:
            needed = []
        unset = [f"--{option.replace('_', '-')}" for option in needed if not getattr(args, option)]
        if unset:
            problems += [f"{option} is not given" for option in unset]
            continue
        inputs[design] = level_inputs(args, design, levels)
        problems += input_problems(inputs[design].values())

    liberty = {}
    for corner in CORNERS:
        variable = f"HANDOFF_{corner.upper()}_LIBERTY"
        liberty[corner] = os.environ.get(variable, "").split()
        if not liberty[corner]:
            problems.append(f"{variable} is empty")
        problems += input_problems(liberty[corner])

    if problems:
        for problem in problems:
            print(f"{tag}: {problem}", file=sys.stderr)
        sys.exit(f"{tag}: {len(problems)} input problems, nothing written")

    name = set_name(args.revision, levels)
    final = os.path.join(args.out, name)
    stage = os.path.join(args.out, f".{name}.partial")
    logs = os.path.join(os.path.abspath(args.logs) if args.logs else os.path.join(args.out, "logs"), name)
    for folder in (stage, logs):
        shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(stage)
    os.makedirs(logs)

    # The set is written aside and moved into place only when every view is
    # there, so a failure leaves the last complete set as it was.
    try:
        for design in levels:
            print(f"{tag}: {design}", flush=True)
            write_level(design, inputs[design], stage, liberty, logs, args.threads)
        for design in levels:
            check_level(design, stage)
        count = write_manifest(stage)
    except (HandoffError, OSError) as error:
        print(f"{tag}: {error}", file=sys.stderr)
        shutil.rmtree(stage, ignore_errors=True)
        sys.exit(f"{tag}: failed, {final} left as it was")

    shutil.rmtree(final, ignore_errors=True)
    os.rename(stage, final)
    print(f"{tag}: {count} files for {', '.join(levels)} in {final}, checksums in {MANIFEST}")


main()
