#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : routed DEF and library GDS into one GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--pin-datatype", type=int, required=True, help="datatype of the layer map's pin shapes")
    parser.add_argument("--metal-datatype", type=int, required=True, help="datatype of drawn metal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    # ------------------------------------------------------------------------
    # Routed design
    # ------------------------------------------------------------------------

    # The LEF files and the layer map are given by absolute path, because the
    # technology file would look for them beside the DEF and drop the vias
    # with no more than a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # Cells are left empty here and take their drawn layout from the GDS files.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the DEF gives {len(tops)} top cells")
    top = tops[0]

    # ------------------------------------------------------------------------
    # Cell and macro layouts
    # ------------------------------------------------------------------------

    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    used = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        used += 1
        if cell.is_ghost_cell() or cell.is_empty():
            if allowed is None or not allowed.fullmatch(cell.name):
                missing.append(cell.name)
    if missing:
        fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")


    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    # Each pin shape of the top cell is drawn in metal as well, so that the
    # chip's wires can end on it.
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != args.pin_datatype:
            continue
        pins = db.Region(top.shapes(layer_index))
        if pins.is_empty():
            continue
        metal_index = layout.layer(info.layer, args.metal_datatype)
        bare = pins - db.Region(top.shapes(metal_index))
        for polygon in bare.each():
            top.shapes(metal_index).insert(polygon)
            copied += 1

    via_cells = sum(1 for index in top.called_cells() if layout.cell(index).name.startswith("VIA"))
    if via_cells == 0:
        fail("the routed design has no vias")

    # Library cells that the design does not use are left out.
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge_gds: {args.out}: top cell {top.name}, {used} cells below it, {via_cells} via cells, "
          f"{copied} pin shapes drawn in metal")


if __name__ == "__main__":
    main()
