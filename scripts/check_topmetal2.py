"""Usage: $PYTHON_EXE scripts/check_topmetal2.py GDS TOP_CELL [SEARCH_UM]

The block draws nothing on TopMetal2, so every shape on its GDS layer, of any datatype and in
any cell under TOP_CELL, is a miss. TM2.bR is measured as well: lines closer than 5 um where
one is wider than 5 um and they run side by side for over 50 um. Pairs up to SEARCH_UM apart
(default 10) are measured, so the smallest spacing is given even when it meets the rule.
Misses give exit status 1, and a check that cannot run gives 2.
"""

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_TECH = "ihp-sg13g2/libs.tech/klayout/tech"
LAYER_PROPERTIES = "sg13g2.lyp"
DRC_LAYERS = "drc/rule_decks/layers_def.drc"

BR_SPACE = 5.0
BR_WIDTH = 5.0
BR_RUN = 50.0

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


def cannot_run(text):
    print("ERROR " + text)
    print("TOPMETAL2 ERROR check did not run")
    sys.exit(2)


def kit_file(relative):
    root = os.environ.get("PDK_ROOT")
    if not root:
        cannot_run("PDK_ROOT is not set, so the kit's layer map cannot be read")
    path = os.path.join(root, KIT_TECH, relative)
    if not os.path.isfile(path):
        cannot_run(f"no kit file {path}")
    return path


# layer map
def read_layer_properties():
    path = kit_file(LAYER_PROPERTIES)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        cannot_run(f"cannot parse {path}: {error}")
    layers = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        found = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if name and found:
            layers[name] = (int(found.group(1)), int(found.group(2)))
    topmetal2 = {name.split(".", 1)[1]: source for name, source in layers.items()
                 if name.startswith("TopMetal2.")}
    if "drawing" not in topmetal2:
        cannot_run(f"no TopMetal2.drawing in {path}")
    numbers = {number for number, _ in topmetal2.values()}
    if len(numbers) != 1:
        cannot_run(f"TopMetal2 entries in {path} use more than one layer number: {sorted(numbers)}")
    if "IND.drawing" not in layers:
        cannot_run(f"no IND.drawing in {path}")
    print(f"layer map {path}")
    return numbers.pop(), {datatype: purpose for purpose, (_, datatype) in topmetal2.items()}, layers["IND.drawing"]


# the kit's DRC deck must read TopMetal2 from the same layer
def confirm_drc_layer(drawing):
    path = kit_file(DRC_LAYERS)
    with open(path) as deck:
        found = re.search(r"^topmetal2_drw\s*=\s*get_polygons\((\d+),\s*(\d+)\)", deck.read(), re.M)
    if not found:
        cannot_run(f"no topmetal2_drw in {path}")
    if (int(found.group(1)), int(found.group(2))) != drawing:
        cannot_run(f"{path} reads TopMetal2 from {found.group(1)}/{found.group(2)}, "
                   f"the layer properties from {drawing[0]}/{drawing[1]}")


def load(path, top_name):
    if not os.path.isfile(path):
        cannot_run(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_run(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        cannot_run(f"no cell {top_name} in {path}")
    return layout, top


def shape_text(shape):
    if shape.is_text():
        return f"text '{shape.text_string}' at {shape.text_dpos}"
    kind = "box" if shape.is_box() else "path" if shape.is_path() else "polygon"
    return f"{kind} {shape.dbbox()}"


def placements(top):
    counts = {top.cell_index(): 1}
    layout = top.layout()
    for cell_index in layout.each_cell_top_down():
        if cell_index not in counts:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[cell_index] * instance.size()
    return counts


def count_shapes(layout, top, number, purposes):
    indices = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
    counts = placements(top)
    cells = [top.cell_index()] + list(top.called_cells())
    ghosts = [layout.cell(index).name for index in cells if layout.cell(index).is_ghost_cell()]
    for name in ghosts:
        miss(f"cell {name} is referenced but not defined in the GDS, so its TopMetal2 cannot be seen")
    empty = sorted(layout.cell(index).name for index in cells
                   if layout.cell(index).is_empty() and not layout.cell(index).is_ghost_cell())
    if empty:
        print(f"note: {len(empty)} cells under the top are empty: {' '.join(empty)}")
    drawn = 0
    placed = 0
    shape_cells = set()
    for cell_index in cells:
        cell = layout.cell(cell_index)
        for layer_index in indices:
            info = layout.get_info(layer_index)
            purpose = purposes.get(info.datatype, "not in the layer properties")
            for shape in cell.shapes(layer_index).each():
                drawn += 1
                placed += counts.get(cell_index, 0)
                shape_cells.add(cell.name)
                miss(f"TopMetal2 {info.layer}/{info.datatype} ({purpose}) {shape_text(shape)} "
                     f"in cell {cell.name}, placed {counts.get(cell_index, 0)} times")
    return drawn, placed, len(shape_cells)


# TM2.bR
def measure_wide_spacing(layout, top, drawing, inductor, search):
    scale = layout.dbu
    lines = db.Region(top.begin_shapes_rec(layout.layer(*drawing)))
    inductors = db.Region(top.begin_shapes_rec(layout.layer(*inductor)))
    if not inductors.is_empty():
        print(f"note: TM2.bR is not measured inside {inductors.count()} IND shapes, as the kit's rule says")
    lines = (lines - inductors).merged()

    half = int(round(BR_WIDTH / 2 / scale))
    wide = lines.sized(-half).sized(half)

    # The kit's deck measures with shielding on, and there the edge of the full layer that lies on
    # a wide line's own edge hides the line, so two wide lines never pair up (two 6 um lines 3 um
    # apart over 60 um pass its TM2.bR). Shielding is off here, and a pair with TopMetal2 between
    # its edges is dropped.
    pairs = lines.separation_check(
        wide, int(round(search / scale)), False, db.Metrics.Projection, None,
        int(round(BR_RUN / scale)) + 1, None, False)

    seen = {}
    for pair in pairs.each():
        if (db.Region(pair.polygon(0)) & lines).area() > 0:
            continue
        edges = [pair.first, pair.second]
        ends = tuple(sorted(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])) for edge in edges))
        seen.setdefault(ends, pair)

    limit = int(round(BR_SPACE / scale))
    smallest = None
    violations = 0
    for pair in seen.values():
        distance = pair.distance()
        if smallest is None or distance < smallest:
            smallest = distance
        if distance < limit:
            violations += 1
            box = pair.bbox().to_dtype(scale)
            miss(f"TM2.bR lines {distance * scale:.3f} um apart, under {BR_SPACE} um, "
                 f"facing over {min(pair.first.length(), pair.second.length()) * scale:.3f} um at {box}")
    print(f"TM2.bR: {lines.count()} merged TopMetal2 shapes, {wide.count()} wider than {BR_WIDTH} um, "
          f"{len(seen)} pairs within {search} um over a run of more than {BR_RUN} um")
    return violations, None if smallest is None else smallest * scale


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        sys.exit(2)
    path, top_name = sys.argv[1], sys.argv[2]
    search = float(sys.argv[3]) if len(sys.argv) == 4 else 2 * BR_SPACE

    number, purposes, inductor = read_layer_properties()
    drawing_datatype = next(datatype for datatype, purpose in purposes.items() if purpose == "drawing")
    drawing = (number, drawing_datatype)
    confirm_drc_layer(drawing)
    print(f"TopMetal2 is GDS layer {number}, datatypes "
          + ", ".join(f"{datatype} {purpose}" for datatype, purpose in sorted(purposes.items()))
          + ", and every datatype of the layer is counted")

    layout, top = load(path, top_name)
    print(f"read {path}, top cell {top_name}, {len(top.called_cells())} cells below it")

    drawn, placed, cells = count_shapes(layout, top, number, purposes)
    violations, smallest = measure_wide_spacing(layout, top, drawing, inductor, search)

    spacing = "none" if smallest is None else f"{smallest:.3f}"
    verdict = "FAIL" if misses else "PASS"
    print(f"TOPMETAL2 {verdict} top={top_name} shapes={drawn} placed={placed} cells={cells} "
          f"tm2_br_violations={violations} tm2_br_min_spacing_um={spacing} tm2_br_search_um={search:g}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
