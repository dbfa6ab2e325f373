# ============================================================================
# stream_gds.py : DEF to GDS with library and block layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

BLACK_BOXES = ("fakeram7_64x256", "fakeram_256x128", "fakeregfile_64x64")
VIA_PREFIX = "VIA_"
BOUNDARY = db.LayerInfo(100, 0)
ROUTE_WORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP"}


def fail(message):
    sys.exit(f"stream_gds: {message}")


def run_time_tech(template, lef_files, def_dir, lyt_path):
    # KLayout resolves the .lyt's LEF paths from the DEF's folder, and a LEF
    # it cannot find only costs a warning and every via named in it.
    with open(template) as handle:
        text = handle.read()
    entries = "".join(
        f"<lef-files>{os.path.relpath(os.path.realpath(lef), os.path.realpath(def_dir))}</lef-files>"
        for lef in lef_files)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", lambda match: entries, text, flags=re.S)
    if count != 1:
        fail(f"{template} holds {count} lef-files entries, expected 1")
    with open(lyt_path, "w") as handle:
        handle.write(text)
    tech = db.Technology()
    tech.load(lyt_path)
    return tech


def lef_contents(lef_files):
    vias, sizes = set(), {}
    for lef in lef_files:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    vias.add(words[1])
                elif len(words) == 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return vias, sizes


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r"[()]|[^\s()]+")
NAME = re.compile(r"[A-Za-z_]")


def via_names(line):
    # The via placements in one line of routing. A via follows a point, or
    # another via (a stack at one point, as the database writes wires that
    # have been ordered for extraction), each with an optional orientation
    # or mask; anything in parentheses is a point or a connection.
    names, after, depth = [], None, 0
    tokens = TOKEN.findall(line)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "(":
            depth += 1
            continue
        if token == ")":
            depth -= 1
            if depth == 0:
                after = "point"
            continue
        if depth:
            continue
        if after in ("point", "via") and token == "MASK" and index < len(tokens):
            index += 1
            continue
        if after == "via" and token in ORIENTS:
            continue
        if after in ("point", "via") and NAME.match(token) and token not in ROUTE_WORDS:
            names.append(token)
            after = "via"
            continue
        after = None
    return names


def def_contents(def_path, lef_vias):
    # Design name, generated vias and the number of via placements in routing
    design, vias, placements = None, set(), 0
    section, statement = None, []
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] in ("VIAS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and words[0] == "-":
                vias.add(words[1])
            elif section in ("NETS", "SPECIALNETS"):
                # A route can run on over several lines, and a line can
                # begin with a via, so each statement is read whole
                statement.append(line)
                if ";" not in line:
                    continue
                for name in via_names(" ".join(statement)):
                    if name not in vias and name not in lef_vias:
                        fail(f"{def_path}: via {name} is neither in the DEF nor in a LEF")
                    placements += 1
                statement = []
    if design is None:
        fail(f"{def_path} names no design")
    return design, placements


def cell_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = region
    return shapes


def same_layout(layout_a, cell_a, layout_b, cell_b):
    shapes_a = cell_shapes(layout_a, cell_a)
    shapes_b = cell_shapes(layout_b, cell_b)
    if shapes_a.keys() != shapes_b.keys():
        return False
    if layout_a.dbu != layout_b.dbu:
        return False
    return all((region ^ shapes_b[key]).count() == 0 for key, region in shapes_a.items())


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell library layouts")
    parser.add_argument("--block-gds", nargs="*", default=[], help="hardened block layouts")
    parser.add_argument("--black-box", nargs="*", default=list(BLACK_BOXES))
    parser.add_argument("--lyt", default=os.path.join(platform, "KLayout", "asap7.lyt"))
    args = parser.parse_args()

    for path in [args.def_path, args.lyt] + args.lef + args.gds + args.block_gds:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    out_dir = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(out_dir, exist_ok=True)

    lef_vias, macro_sizes = lef_contents(args.lef)
    design, def_vias = def_contents(args.def_path, lef_vias)

    # ------------------------------------------------------------------------
    # DEF
    # ------------------------------------------------------------------------
    lyt_path = os.path.join(out_dir, f"{design}.lyt")
    tech = run_time_tech(args.lyt, args.lef, os.path.dirname(os.path.abspath(args.def_path)), lyt_path)
    layout = db.Layout()
    layout.read(args.def_path, tech.load_layout_options)
    top = layout.cell(design)
    if top is None:
        fail(f"no cell {design} after reading {args.def_path}")

    # Every placed master is left as an empty ghost, so that a layout read
    # below replaces it. LEF geometry must never stand in for a cell layout.
    masters = {}
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith(VIA_PREFIX):
            masters[cell.name] = cell.cell_index()
    for index in masters.values():
        cell = layout.cell(index)
        cell.clear()
        cell.ghost_cell = True

    # The fake SRAMs have no layout. Their cells hold only the LEF outline on
    # the boundary layer, which keeps their size in the stream.
    boundary = layout.layer(BOUNDARY)
    for name in args.black_box:
        if name not in masters:
            continue
        if name not in macro_sizes:
            fail(f"black box {name} has no SIZE in the LEF files")
        width, height = macro_sizes[name]
        cell = layout.cell(masters[name])
        cell.ghost_cell = False
        cell.shapes(boundary).insert(db.DBox(0, 0, width, height))

    # ------------------------------------------------------------------------
    # Library and block layouts
    # ------------------------------------------------------------------------
    for path in args.gds:
        layout.read(path)

    # A block's layout carries its own copies of library cells and vias.
    # Those already present are kept after a check that both are the same.
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.block_gds:
        block = db.Layout()
        block.read(path)
        block_top = block.top_cell()
        if block_top.name not in masters:
            fail(f"{path} holds {block_top.name}, which the DEF does not place")
        for cell in block.each_cell():
            if cell.name == block_top.name:
                continue
            existing = layout.cell(cell.name)
            if existing is None or existing.is_ghost_cell():
                continue
            if not same_layout(layout, existing, block, cell):
                fail(f"{path}: cell {cell.name} differs from the one already merged")
        layout.read(path, skip)
        if layout.cell(block_top.name).is_empty():
            fail(f"{block_top.name} is still empty after reading {path}")

    # Library cells that nothing places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------
    missing = []
    cells = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        cells += 1
        if cell.name in args.black_box:
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            missing.append(cell.name)
    if missing:
        fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")

    gds_vias = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith(VIA_PREFIX):
            gds_vias += instance.size()
    if gds_vias == 0:
        fail("no vias in the layout")
    if gds_vias != def_vias:
        fail(f"{def_vias} vias in the DEF but {gds_vias} in the layout")

    black_boxes = {}
    for instance in top.each_inst():
        if instance.cell.name in args.black_box:
            black_boxes[instance.cell.name] = black_boxes.get(instance.cell.name, 0) + 1

    # No time stamps, so that an unchanged layout streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    placed = sum(1 for instance in top.each_inst() if not instance.cell.name.startswith(VIA_PREFIX))
    print(f"stream_gds: {design} to {args.out}")
    print(f"  instances       {placed:9d}")
    print(f"  cells           {cells:9d}")
    print(f"  vias            {gds_vias:9d}")
    for name, count in sorted(black_boxes.items()):
        print(f"  black box       {count:9d}  {name}")


if __name__ == "__main__":
    main()
