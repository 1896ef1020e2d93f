# ==============================================================================
# eco_top_gds.py : ECO top GDS against the base top and ECO bank
# ==============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="GDS of the top's ECO revision")
parser.add_argument("--base-gds", required=True, help="GDS of the base top")
parser.add_argument("--bank-gds", required=True, help="GDS of the ECO bank")
parser.add_argument("--top", default="tcf_top")
parser.add_argument("--bank", default="tcf_bank")
args = parser.parse_args()


def read(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"ECO TOP GDS FAIL  cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        sys.exit(f"ECO TOP GDS FAIL  {path}: top cells {tops}, expected {top} alone")
    return layout


# ==============================================================================
# Cell contents
# ==============================================================================

# The flow's merge adds every partition's copy of a library or via cell into
# the cell of that name, so a cell may hold the same shape more than once.
# Shapes are therefore compared as merged regions per layer, and instances
# and labels as sets.
def contents(layout, cell):
    layers = {}
    labels = set()
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = (layout.get_info(index).layer, layout.get_info(index).datatype)
        region = db.Region(shapes)
        if not region.is_empty():
            layers[info] = layers.get(info, db.Region()) + region
        for shape in shapes.each(db.Shapes.STexts):
            labels.add((info, shape.text_string, str(shape.text_trans)))
    instances = set()
    for instance in cell.each_inst():
        array = instance.cell_inst
        instances.add((layout.cell(array.cell_index).name, str(array.trans), array.size(),
                       str(array.a), str(array.b), array.na, array.nb))
    return layers, labels, instances


def differences(layout, cell, other_layout, other_cell):
    layers, labels, instances = contents(layout, cell)
    other_layers, other_labels, other_instances = contents(other_layout, other_cell)
    found = []
    for info in sorted(set(layers) | set(other_layers)):
        left = layers.get(info, db.Region())
        right = other_layers.get(info, db.Region())
        if not (left ^ right).is_empty():
            found.append(f"layer {info[0]}/{info[1]} differs")
    if labels != other_labels:
        found.append(f"{len(labels ^ other_labels)} labels differ")
    if instances != other_instances:
        found.append(f"{len(instances ^ other_instances)} instances differ")
    return found


def subtree(layout, name):
    cell = layout.cell(name)
    return {name} | {layout.cell(index).name for index in cell.called_cells()}


# ==============================================================================
# Comparison
# ==============================================================================

layout = read(args.gds, args.top)
base = read(args.base_gds, args.top)
bank = read(args.bank_gds, args.bank)

problems = []
if layout.dbu != base.dbu or layout.dbu != bank.dbu:
    problems.append(f"database units {layout.dbu}, {base.dbu} and {bank.dbu} differ")
if layout.cell(args.bank) is None:
    sys.exit(f"ECO TOP GDS FAIL  {args.gds}: no cell {args.bank}")

# Every cell under the bank is the ECO bank's own
bank_cells = subtree(layout, args.bank)
for name in sorted(bank_cells):
    other = bank.cell(name)
    if other is None:
        problems.append(f"{name}: not in {args.bank_gds}")
        continue
    problems += [f"{name} against {args.bank_gds}: {text}" for text in
                 differences(layout, layout.cell(name), bank, other)]
missing = subtree(bank, args.bank) - bank_cells
problems += [f"{name}: in {args.bank_gds} but not under {args.bank}" for name in sorted(missing)]

# Every other cell is the base top's, the top cell with its placements included.
# A cell that only the base bank used may be gone.
base_bank_cells = subtree(base, args.bank)
top_cells = subtree(layout, args.top) - {args.bank}
for name in sorted(top_cells):
    other = base.cell(name)
    if other is None:
        if name not in bank_cells:
            problems.append(f"{name}: not in {args.base_gds}")
        continue
    problems += [f"{name} against {args.base_gds}: {text}" for text in
                 differences(layout, layout.cell(name), base, other)]
dropped = subtree(base, args.top) - top_cells - {args.bank} - base_bank_cells
problems += [f"{name}: in {args.base_gds} but missing" for name in sorted(dropped)]

# ==============================================================================
# Verdict
# ==============================================================================

for problem in problems:
    print(f"  {problem}")
if problems:
    print(f"ECO TOP GDS FAIL  {args.gds}: {len(problems)} differences")
    sys.exit(1)
print(f"ECO TOP GDS PASS  {args.gds}: {len(bank_cells)} cells under {args.bank} equal {args.bank_gds}, "
      f"{len(top_cells)} other cells equal {args.base_gds}")
