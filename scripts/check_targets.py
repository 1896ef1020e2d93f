# ==============================================================================
# check_targets.py : threshold mix, cell and macro totals, IR split
# ==============================================================================

import argparse
import csv
import json
import os
import re
import sys

import odb

# ==============================================================================
# Targets
# ==============================================================================

MAX_SLVT_PCT = 25.0

PLANNED_CELLS = 113000

# The requirement asks for "about" the planned count. A deviation beyond this
# is reported as a miss, with its own exit status, so that an open item on the
# pending list can be told apart from a failure.
CELL_TOLERANCE_PCT = 10.0

PLANNED_MACROS = 35
MAX_TOTAL_IR_PCT = 3.0

LEVELS = {
    "bank": {"design": "tcf_bank", "macros": 8, "ir_pct": 0.6},
    "warp": {"design": "tcf_warp", "macros": 3, "ir_pct": 0.6},
    "top":  {"design": "tcf_top",  "macros": 0, "ir_pct": 2.4},
}
PARTITIONS = ("bank", "warp")

CHECKS = ("slvt", "cells", "macros", "ir")

# signoff's solver joins a partition's whole current to one node on each of
# its supply pins, at the instance's centre, so the top's figure is read
# there. The worst drop at the top's own cells stands in for it.
PARTITION_INSTANCE = re.compile(r"^u_(bank[0-3]|warp)$")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

EXIT_FAIL = 1
EXIT_CELLS_MISSED = 3

# Newest first, as for the sign-off files
STAGE_ODBS = ("6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb", "3_3_place_gp.odb")

# Fill and decap are CORE SPACER in the ASAP7 LEF
EXCLUDED_TYPES = {"CORE_SPACER": "fill and decap", "CORE_WELLTAP": "taps",
                  "ENDCAP": "endcaps", "ENDCAP_PRE": "endcaps", "ENDCAP_POST": "endcaps"}

SLVT_SUFFIX = "_SL"

SPARE = re.compile(r"spare_\d+_\d+")


def latest_stage(level):
    folder = f"build/flow/tcf_{level}/results/asap7/tcf_{level}/base"
    found = [os.path.join(folder, name) for name in STAGE_ODBS
             if os.path.isfile(os.path.join(folder, name))]
    if not found:
        return os.path.join(folder, STAGE_ODBS[0])
    return max(found, key=os.path.getmtime)


class Level:
    def __init__(self, key, path):
        self.path     = path
        self.design   = LEVELS[key]["design"]
        self.cells    = 0
        self.spares   = 0
        self.slvt     = 0
        self.unplaced = 0
        self.excluded = {}
        self.macros   = []
        self.blocks   = []

        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        chip = database.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError(f"{path} holds no block")
        self.block = chip.getBlock()
        if self.block.getName() != self.design:
            raise RuntimeError(f"{path} holds {self.block.getName()}, not {self.design}")

        for inst in self.block.getInsts():
            master = inst.getMaster()
            kind = master.getType()
            if master.isBlock():
                (self.blocks if master.getName().startswith("tcf_") else self.macros).append(inst)
            elif kind in EXCLUDED_TYPES:
                label = EXCLUDED_TYPES[kind]
                self.excluded[label] = self.excluded.get(label, 0) + 1
            elif kind.startswith("CORE"):
                self.cells += 1
                if SPARE.fullmatch(inst.getName()):
                    self.spares += 1
                if master.getName().endswith(SLVT_SUFFIX):
                    self.slvt += 1
                if not inst.isPlaced():
                    self.unplaced += 1
            else:
                self.excluded[kind] = self.excluded.get(kind, 0) + 1


class Check:
    def __init__(self):
        self.failures = []
        self.misses   = []
        self.lines    = []

    def fail(self, text):
        self.failures.append(text)

    def figure(self, name, value, limit=""):
        self.lines.append(f"{name:<34} {value:>14} {limit:>18}")

    # ==========================================================================
    # Threshold mix
    # ==========================================================================

    def slvt(self, levels):
        for key, level in levels.items():
            if level.cells == 0:
                self.fail(f"{level.design} has no standard cells in {level.path}")
                continue
            share = 100.0 * level.slvt / level.cells
            self.figure(f"slvt_pct_{key}", f"{share:.1f}", f"<= {MAX_SLVT_PCT:.0f}")
            if share > MAX_SLVT_PCT:
                self.fail(f"SLVT share of {level.design} is {share:.1f}% "
                          f"({level.slvt} of {level.cells} cells), above {MAX_SLVT_PCT:.0f}%")

    # ==========================================================================
    # Cell and macro totals through the hierarchy
    # ==========================================================================

    def instances(self, levels):
        """Partition instances in the top, by level key."""
        by_design = {level.design: key for key, level in levels.items() if key in PARTITIONS}
        counts = {key: 0 for key in PARTITIONS}
        for inst in levels["top"].blocks:
            design = inst.getMaster().getName()
            if design not in by_design:
                raise RuntimeError(f"{inst.getName()} in the top is a {design}, "
                                   f"and no database of that design was given")
            counts[by_design[design]] += 1
        return counts

    def cells(self, levels, counts):
        for key, level in levels.items():
            if level.unplaced:
                raise RuntimeError(f"{level.unplaced} cells of {level.design} are not placed in {level.path}")
        total = levels["top"].cells + sum(counts[key] * levels[key].cells for key in PARTITIONS)
        spares = levels["top"].spares + sum(counts[key] * levels[key].spares for key in PARTITIONS)
        for key, level in levels.items():
            copies = 1 if key == "top" else counts[key]
            self.figure(f"cells_{key}", f"{copies} x {level.cells:,}")
            self.figure(f"spare_cells_{key}", f"{copies} x {level.spares:,}")

        # The plan's size is that of the function, so spares are counted apart
        functional = total - spares
        deviation = 100.0 * (functional - PLANNED_CELLS) / PLANNED_CELLS
        self.figure("cells_total", f"{total:,}")
        self.figure("spare_cells_total", f"{spares:,}")
        self.figure("spare_cells_pct", f"{100.0 * spares / total:.2f}")
        self.figure("cells_total_without_spares", f"{functional:,}", f"about {PLANNED_CELLS:,}")
        self.figure("cells_deviation_pct", f"{deviation:+.1f}", f"+/- {CELL_TOLERANCE_PCT:.0f}")
        if abs(deviation) > CELL_TOLERANCE_PCT:
            self.misses.append(f"placed cells without spares {functional:,} against about {PLANNED_CELLS:,} "
                               f"({deviation:+.1f}%)")

    def macros(self, levels, counts):
        total = len(levels["top"].macros) + sum(counts[key] * len(levels[key].macros) for key in PARTITIONS)
        for key, level in levels.items():
            planned = LEVELS[key]["macros"]
            self.figure(f"macros_{key}", f"{len(level.macros)}", f"{planned}")
            if len(level.macros) != planned:
                self.fail(f"{level.design} holds {len(level.macros)} macros, {planned} planned")
        self.figure("macros_total", f"{total}", f"{PLANNED_MACROS}")
        if total != PLANNED_MACROS:
            self.fail(f"macros: {total} in total, {PLANNED_MACROS} planned")

    # ==========================================================================
    # Static IR drop
    # ==========================================================================

    def ir_figure(self, key, folder):
        design = LEVELS[key]["design"]
        path = os.path.join(folder, "report.json")
        if not os.path.isfile(path):
            self.fail(f"no IR drop figure for {design}: {path} does not exist")
            return None
        try:
            with open(path) as source:
                report = json.load(source)
        except (OSError, ValueError) as error:
            self.fail(f"no IR drop figure for {design}: {path} cannot be read ({error})")
            return None
        if report.get("top") != design:
            self.fail(f"no IR drop figure for {design}: {path} is a run of {report.get('top')}")
            return None
        check = report.get("checks", {}).get("ir")
        value = None
        if isinstance(check, dict):
            value = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            status = check.get("status") if isinstance(check, dict) else "not run"
            self.fail(f"no IR drop figure for {design} in {path} (check ir: {status})")
            return None
        return float(value)

    def supply_volts(self, folder):
        with open(os.path.join(folder, "report.json")) as source:
            figures = json.load(source)["checks"]["ir"]["figures"]
        return figures["ir_drop_mv"]["value"] / figures["ir_drop_pct"]["value"] / 10.0

    def top_cells_drop(self, folder):
        try:
            supply = self.supply_volts(folder)
        except (OSError, ValueError, KeyError, TypeError, ZeroDivisionError) as error:
            self.fail(f"no supply voltage for the top's cells in {folder}/report.json ({error})")
            return None
        worst = None
        for net in ("VDD", "VSS"):
            path = os.path.join(folder, "ir", f"{net}.voltage.csv")
            if not os.path.isfile(path):
                self.fail(f"no voltages of the top's cells: {path} does not exist")
                return None
            cells = 0
            with open(path, newline="") as source:
                reader = csv.reader(source)
                if next(reader, None) != VOLTAGE_HEADER:
                    self.fail(f"{path} does not start with the header {','.join(VOLTAGE_HEADER)}")
                    return None
                for number, row in enumerate(reader, start=2):
                    if len(row) != len(VOLTAGE_HEADER):
                        self.fail(f"{path} line {number} not understood: {','.join(row)}")
                        return None
                    name = row[0].replace("\\", "")
                    if PARTITION_INSTANCE.match(name):
                        continue
                    try:
                        volts = float(row[5])
                    except ValueError:
                        self.fail(f"{path} line {number} has no voltage: {row[5]}")
                        return None
                    drop = supply - volts if net == "VDD" else volts
                    cells += 1
                    if worst is None or drop > worst[0]:
                        worst = (drop, net, name)
            if cells == 0:
                self.fail(f"{path} holds no cell of the top")
                return None
        drop, net, name = worst
        print(f"top cells: worst drop {1000.0 * drop:.2f} mV on {net} at {name}, supply {supply:.3f} V")
        return 100.0 * drop / supply

    def ir(self, folders):
        drops = {key: self.ir_figure(key, folders[key]) for key in LEVELS}
        for key, drop in drops.items():
            limit = LEVELS[key]["ir_pct"]
            self.figure(f"ir_drop_pct_{key}", "none" if drop is None else f"{drop:.2f}", f"<= {limit}")
            if drop is not None and drop > limit:
                self.fail(f"IR drop of {LEVELS[key]['design']} is {drop:.2f}%, above its share of {limit}%")

        # A partition's cells see its own drop on top of the drop at its pins
        for key in PARTITIONS:
            if drops[key] is None or drops["top"] is None:
                continue
            total = drops[key] + drops["top"]
            self.figure(f"ir_drop_pct_{key}_and_top", f"{total:.2f}", f"<= {MAX_TOTAL_IR_PCT}")
            if total > MAX_TOTAL_IR_PCT:
                self.fail(f"IR drop of {LEVELS[key]['design']} and tcf_top together is {total:.2f}%, "
                          f"above {MAX_TOTAL_IR_PCT}%")

        # The same with the drop at the top's own cells
        cells = self.top_cells_drop(folders["top"])
        if cells is None:
            return
        limit = LEVELS["top"]["ir_pct"]
        self.figure("ir_drop_pct_top_cells", f"{cells:.2f}", f"<= {limit}")
        if cells > limit:
            self.fail(f"IR drop at the top's own cells is {cells:.2f}%, above its share of {limit}%")
        for key in PARTITIONS:
            if drops[key] is None:
                continue
            total = drops[key] + cells
            self.figure(f"ir_drop_pct_{key}_and_top_cells", f"{total:.2f}", f"<= {MAX_TOTAL_IR_PCT}")
            if total > MAX_TOTAL_IR_PCT:
                self.fail(f"IR drop of {LEVELS[key]['design']} and the top's cells together is {total:.2f}%, "
                          f"above {MAX_TOTAL_IR_PCT}%")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    for key, values in LEVELS.items():
        parser.add_argument(f"--{key}", default=None, metavar="ODB",
                            help="database, default the newest stage of the flow")
        parser.add_argument(f"--{key}-signoff", default=f"build/signoff/{values['design']}", metavar="DIR",
                            help="folder of a signoff run (its --out)")
    parser.add_argument("--only", default=",".join(CHECKS), help="checks, with commas between them")
    args = parser.parse_args()

    only = [name for name in args.only.split(",") if name]
    unknown = [name for name in only if name not in CHECKS]
    if unknown or not only:
        print(f"check_targets: unknown checks {unknown}, choose from {', '.join(CHECKS)}")
        sys.exit(EXIT_FAIL)

    check = Check()
    levels = {}
    if any(name in only for name in ("slvt", "cells", "macros")):
        for key in LEVELS:
            path = getattr(args, key) or latest_stage(key)
            if not os.path.isfile(path):
                check.fail(f"no database for {LEVELS[key]['design']}: {path} does not exist")
                continue
            try:
                levels[key] = Level(key, path)
            except RuntimeError as error:
                check.fail(f"cannot read {LEVELS[key]['design']}: {error}")

    print(f"{'level':<6} {'database':<72}")
    for key, level in levels.items():
        print(f"{key:<6} {level.path}")
    print()
    for key, level in levels.items():
        excluded = ", ".join(f"{count} {label}" for label, count in sorted(level.excluded.items())) or "nothing"
        print(f"{level.design}: {level.cells} standard cells counted, tie cells and {level.spares} spares included; "
              f"left out {excluded}; {len(level.macros)} macros, {len(level.blocks)} partition instances")
    print()

    if "slvt" in only:
        check.slvt(levels)

    if ("cells" in only or "macros" in only) and len(levels) == len(LEVELS):
        try:
            counts = check.instances(levels)
            for key in PARTITIONS:
                check.figure(f"instances_{key}", f"{counts[key]}")
            if "cells" in only:
                check.cells(levels, counts)
            if "macros" in only:
                check.macros(levels, counts)
        except RuntimeError as error:
            check.fail(f"cannot count through the hierarchy: {error}")
    elif "cells" in only or "macros" in only:
        check.fail("cannot count through the hierarchy without a database of every level")

    if "ir" in only:
        check.ir({key: getattr(args, f"{key}_signoff") for key in LEVELS})

    print(f"{'figure':<34} {'measured':>14} {'target':>18}")
    for line in check.lines:
        print(line)
    for miss in check.misses:
        print(f"MISS: {miss}")
    for failure in check.failures:
        print(f"FAIL: {failure}")
    if check.failures:
        print(f"check_targets: {len(check.failures)} failures")
        sys.exit(EXIT_FAIL)
    if check.misses:
        print(f"check_targets: passed but for {len(check.misses)} missed target (exit {EXIT_CELLS_MISSED})")
        sys.exit(EXIT_CELLS_MISSED)
    print(f"check_targets: passed ({', '.join(only)})")


main()
