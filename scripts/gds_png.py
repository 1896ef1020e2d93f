# ============================================================================
# gds_png.py : small PNG of a routed level from its GDS
# ============================================================================
#
# $PYTHON_EXE scripts/gds_png.py --gds FILE.gds --out FILE.png [--width N]
#                                [--top CELL] [--lef FILE ...] [--islands FILE]
#                                [--used FILE]

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

FLOW_HOME  = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM   = os.path.join(FLOW_HOME, "platforms", "asap7")
TECHNOLOGY = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
LEF_DIR    = os.path.join(PLATFORM, "lef")

# Straps of the power grid are 0.12 um and wider, signal wires 0.032 um at most
STRAP_WIDTH = 0.1

BACKGROUND = 0xFFFFFF


def fail(message):
    print(f"gds_png: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Kit files
# ============================================================================

def read_layer_map(path):
    if not os.path.isfile(path):
        fail(f"technology file {path} not found")
    with open(path) as handle:
        text = handle.read()
    layers = {name: db.LayerInfo(int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}
    for name in ["DIEAREA"] + [f"M{level}" for level in range(1, 10)]:
        if name not in layers:
            fail(f"layer {name} missing from the layer map in {path}")
    return layers


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} not found")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)", match.group(2), re.M)
            if size:
                x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
                sizes[match.group(1)] = db.DBox(-x, -y, float(size.group(1)) - x, float(size.group(2)) - y)
    return sizes


# ============================================================================
# Layout
# ============================================================================

def load(gds, top_name):
    if not os.path.isfile(gds):
        fail(f"GDS {gds} not found")
    technology = db.Technology()
    technology.load(TECHNOLOGY)
    layout = db.Layout()
    try:
        layout.read(gds, technology.load_layout_options)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"top cell {top_name} not found in {gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops) or "none"
            fail(f"no single top cell in {gds} (top cells: {names}); give --top")
        top = tops[0]
    return layout, top


# A partition merged into the top keeps its own die area, a standard cell has none
def partitions(layout, top, die_layer):
    found = []
    for instance in top.each_inst():
        if not instance.cell.bbox_per_layer(die_layer).empty():
            name = instance.property(1) or instance.cell.name
            found.append((str(name), instance.cell.cell_index(), instance.dbbox()))
    return sorted(found)


# The memories' GDS cells are empty, so their outlines come from the LEF size
# placed with each instance's transformation.
def macros(layout, top, sizes):
    empty = [cell.cell_index() for cell in layout.each_cell() if cell.is_empty()]
    if not empty:
        return []
    found = []
    missing = set()
    iterator = top.begin_instances_rec()
    iterator.targets = empty
    for _ in iterator.each():
        cell = iterator.inst_cell()
        if cell.name not in sizes:
            missing.add(cell.name)
            continue
        found.append((iterator.dtrans() * iterator.inst_dtrans()) * sizes[cell.name])
    if missing:
        fail(f"no LEF size for macro {', '.join(sorted(missing))}; give its LEF with --lef")
    return found


def straps(layout, top, layer_info, wide, skipped=()):
    shapes = top.begin_shapes_rec(layout.layer(layer_info))
    if skipped:
        shapes.unselect_cells(list(skipped))
    region = db.Region(shapes)
    region.merged_semantics = False
    threshold = int(round(STRAP_WIDTH / layout.dbu))
    return region.with_bbox_min(threshold, None, not wide)


# ============================================================================
# Drawing
# ============================================================================

# The kit's asap7.lyp colours are pale tints that vanish on a white
# background, so the picture keeps its own. Dither 0 is solid, 1 hollow.
# The M8 straps cover four fifths of the die, so only their edges are drawn.
#                   fill       frame      dither  width
STYLES = {
    "M1":          ("#e4d4c4", "#e4d4c4", 0,      1),
    "M2":          ("#d0d0e4", "#d0d0e4", 0,      1),
    "M3":          ("#c4dcc4", "#c4dcc4", 0,      1),
    "M4":          ("#dcc8dc", "#dcc8dc", 0,      1),
    "M5":          ("#b8cce4", "#b8cce4", 0,      1),
    "M6":          ("#e4c0b8", "#e4c0b8", 0,      1),
    "grid M5":     ("#4a7cc0", "#4a7cc0", 0,      1),
    "grid M6":     ("#cc6a66", "#cc6a66", 0,      1),
    "signal M7":   ("#cc3300", "#cc3300", 0,      1),
    "power M8":    ("#000000", "#b4c6e0", 1,      1),
    "power M9":    ("#f0ecf6", "#d6cce6", 0,      1),
    "macro":       ("#fff4c8", "#fff4c8", 0,      1),
    "macro edge":  ("#000000", "#6b5a00", 1,      1),
    "partition":   ("#000000", "#202020", 1,      2),
    "label":       ("#101010", "#101010", 0,      1),
    "island":      ("#00a000", "#007000", 0,      2),
    "used island": ("#e00000", "#900000", 0,      2),
}

# Spare islands are marked by squares of this size, centred on each island
ISLAND_MARK_UM = 4.0

# Largest distance of a used island's place from the island listed (um)
PLACE_MATCH_UM = 0.01


def read_places(path):
    if not os.path.isfile(path):
        fail(f"island list {path} not found")
    places = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip():
                continue
            try:
                x, y = (float(value) for value in line.split())
            except ValueError:
                fail(f"{path} line {number} is not 'x y': {line.strip()}")
            places.append((x, y))
    if not places:
        fail(f"{path} lists no island")
    return places


def boxes(layout, shapes):
    region = db.Region()
    for box in shapes:
        region.insert(box.to_itype(layout.dbu))
    return region


def add_style(view, name, index):
    fill, frame, dither, width = STYLES[name]
    properties = lay.LayerProperties()
    properties.name = name
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def blank(pixels):
    words = memoryview(pixels.to_bytes()).cast("I")
    return all(word & 0xFFFFFF == BACKGROUND for word in words)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Render a routed GDS into a small PNG.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=0)
    parser.add_argument("--top")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--islands", help="spare island places, 'x y' in um a line (scripts/spare_report.py)")
    parser.add_argument("--used", help="places of the islands with used spares, each one of --islands")
    arguments = parser.parse_args()

    # Island lists, read ahead of the layout
    places = read_places(arguments.islands) if arguments.islands else []
    used = read_places(arguments.used) if arguments.used else []
    if used and not places:
        fail("--used needs --islands")
    for x, y in used:
        if not any(abs(x - px) <= PLACE_MATCH_UM and abs(y - py) <= PLACE_MATCH_UM for px, py in places):
            fail(f"used island at {x:g} {y:g} um is not an island of {arguments.islands}")

    layers = read_layer_map(TECHNOLOGY)
    layout, top = load(arguments.gds, arguments.top)
    die_layer = layout.find_layer(layers["DIEAREA"])
    if die_layer is None or top.bbox_per_layer(die_layer).empty():
        fail(f"{top.name} in {arguments.gds} has no die area on layer {layers['DIEAREA']}")
    die = top.dbbox_per_layer(die_layer)

    # Macro sizes from the kit, then from --lef
    kit_lefs = [os.path.join(LEF_DIR, f"{cell.name}.lef") for cell in layout.each_cell()
                if cell.is_empty() and os.path.isfile(os.path.join(LEF_DIR, f"{cell.name}.lef"))]
    sizes = read_macro_sizes(kit_lefs + arguments.lef)

    blocks = partitions(layout, top, die_layer)
    outlines = macros(layout, top, sizes)

    # Layers drawn, lowest first
    macro_boxes = boxes(layout, outlines)
    if blocks:
        width = arguments.width or 800
        inside = {cell for _, cell, _ in blocks}
        channels = [(f"M{level}", straps(layout, top, layers[f"M{level}"], False, inside))
                    for level in range(1, 7)]
        power = [("power M9", straps(layout, top, layers["M9"], True)),
                 ("power M8", straps(layout, top, layers["M8"], True))]
        signals = [("signal M7", straps(layout, top, layers["M7"], False))]
        metals = power + channels + signals
        stack = power + channels + [("macro", macro_boxes)] + signals + \
                [("partition", boxes(layout, [box for _, _, box in blocks]))]
    else:
        width = arguments.width or 500
        routing = [(f"M{level}", straps(layout, top, layers[f"M{level}"], False))
                   for level in range(1, 7)]
        grid = [("grid M5", straps(layout, top, layers["M5"], True)),
                ("grid M6", straps(layout, top, layers["M6"], True))]
        metals = routing + grid
        stack = routing + [("macro", macro_boxes)] + grid + [("macro edge", macro_boxes)]

    if sum(region.count() for _, region in metals) == 0:
        names = ", ".join(name for name, _ in metals)
        fail(f"no shapes on the layers drawn ({names}) in {top.name}; the image would be empty")

    # Drawn shapes and labels into the top cell
    indexes = []
    for name, region in stack:
        index = layout.layer(db.LayerInfo(name))
        top.shapes(index).insert(region)
        indexes.append((name, index))

    half = max(ISLAND_MARK_UM, die.width() / 80) / 2
    for name, marked in (("island", places), ("used island", used)):
        if not marked:
            continue
        marks = boxes(layout, [db.DBox(x - half, y - half, x + half, y + half) for x, y in marked])
        index = layout.layer(db.LayerInfo(name))
        top.shapes(index).insert(marks)
        indexes.append((name, index))

    label = layout.layer(db.LayerInfo("label"))
    for name, _, box in blocks:
        text = db.DText(name, db.DTrans(box.center()))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(label).insert(text)
    indexes.append(("label", label))

    # View and image
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("drawing-workers", "2")
    view.set_config("text-visible", "true")
    view.set_config("text-color", STYLES["label"][0])
    view.set_config("text-font", "2")
    view.set_config("default-text-size", f"{die.width() / 40:.3f}")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, index in indexes:
        add_style(view, name, index)

    height = max(1, round(width * die.height() / die.width()))
    pixels = view.get_pixels_with_options(width, height, 1, 1, 0, die)
    if blank(pixels):
        fail(f"image of {top.name} came out blank")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    pixels.write_png(arguments.out)
    print(f"gds_png: {arguments.out} {width}x{height}, {os.path.getsize(arguments.out)} bytes")


if __name__ == "__main__":
    main()
