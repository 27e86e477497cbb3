#!/usr/bin/env python3
# ============================================================================
# fill_gds.py : fill shapes of the kit's generator on the block
# ============================================================================

import argparse
import pathlib
import re
import sys

import klayout.db as db

BOUNDARY = (189, 4)
EDGE_SEAL = (39, 0)
FILL_DATATYPE = 22

# Fill layers by GDS layer number, with the names of the technology LEF
FILL_LAYERS = {
    1: "Activ",
    5: "GatPoly",
    8: "Metal1",
    10: "Metal2",
    30: "Metal3",
    50: "Metal4",
    67: "Metal5",
    126: "TopMetal1",
    134: "TopMetal2",
}
CHIP_LAYERS = ["TopMetal2"]


def fail(message):
    print(f"fill_gds: {message}", file=sys.stderr)
    sys.exit(1)


def read_layout(path):
    if not pathlib.Path(path).is_file():
        fail(f"{path} does not exist")
    layout = db.Layout()
    layout.read(str(path))
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    return layout


def outline(layout):
    top = layout.top_cell()
    index = layout.find_layer(*BOUNDARY)
    boxes = [] if index is None else [shape.bbox() for shape in top.shapes(index).each()]
    if len(boxes) != 1:
        fail(f"the top cell has {len(boxes)} boundary shapes on {BOUNDARY[0]}/{BOUNDARY[1]}, not one")
    return boxes[0]


# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

# The kit's fill macros fill only the holes of the EdgeSeal layer, which a
# chip's seal ring draws. The copy gets a ring whose hole is exactly the
# block's outline, so the fill covers the block and nothing beyond it.
def seal(arguments):
    layout = read_layout(arguments.gds)
    top = layout.top_cell()
    index = layout.find_layer(*EDGE_SEAL)
    if index is not None and not db.Region(top.begin_shapes_rec(index)).is_empty():
        fail(f"{arguments.gds} already has shapes on EdgeSeal {EDGE_SEAL[0]}/{EDGE_SEAL[1]}")
    inner = outline(layout)
    width = int(round(arguments.ring_width / layout.dbu))
    ring = db.Polygon(inner.enlarged(width, width))
    ring.insert_hole(inner)
    top.shapes(layout.layer(*EDGE_SEAL)).insert(ring)
    layout.write(str(arguments.out))
    print(f"fill_gds: ring of {arguments.ring_width} um on EdgeSeal around {inner.to_dtype(layout.dbu)}")


# ----------------------------------------------------------------------------
# Metal fill spacing
# ----------------------------------------------------------------------------

# The metal fill macro keeps its square spacing of each layer in one table,
# and raises a spacing given in its dialog to the filler space rule's minimum.
# The copy gets the given spacing on every layer of that table, which must be
# no less than that minimum.
SPACING_TABLE = re.compile(r"distances = \{(.*?)\}", re.DOTALL)
SPACING_ENTRY = re.compile(r"'distance_(m[1-5])' => ([0-9.]+)")
SPACING_FLOOR = re.compile(r"if ([0-9.]+) > distances\['distance_(m[1-5])'\]")


def spacing(arguments):
    text = pathlib.Path(arguments.macro).read_text(encoding="utf-8")
    tables = list(SPACING_TABLE.finditer(text))
    if len(tables) != 1:
        fail(f"{arguments.macro} has {len(tables)} tables of fill spacings, not one")
    table = tables[0]
    entries = SPACING_ENTRY.findall(table.group(1))
    layers = [layer for layer, _ in entries]
    if sorted(layers) != [f"m{number}" for number in range(1, 6)]:
        fail(f"{arguments.macro} lists fill spacings for {', '.join(layers) or 'no layer'}, not m1 to m5 once each")
    floors = {layer: float(value) for value, layer in SPACING_FLOOR.findall(text)}
    for layer in layers:
        if layer not in floors:
            fail(f"{arguments.macro} gives no minimum fill spacing for {layer}")
        if arguments.spacing < floors[layer]:
            fail(f"a spacing of {arguments.spacing} um is below the {layer} minimum of {floors[layer]} um")
    edited = SPACING_ENTRY.sub(lambda match: f"'distance_{match.group(1)}' => {arguments.spacing}", table.group(1))
    pathlib.Path(arguments.out).write_text(text[:table.start(1)] + edited + text[table.end(1):], encoding="utf-8")
    for layer, value in entries:
        print(f"fill_gds: {layer} fill spacing {value} um changed to {arguments.spacing} um "
              f"(minimum {floors[layer]} um)")


# ----------------------------------------------------------------------------
# Fill of the block
# ----------------------------------------------------------------------------

def fill_regions(path, design_name, block_outline):
    layout = read_layout(path)
    top = layout.top_cell()
    if top.name != design_name:
        fail(f"{path} has top cell {top.name}, not {design_name}")
    # The rectangles are written in database units, which the extraction
    # reads as DEF units of 1000 per um.
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"{path} has a database unit of {layout.dbu} um, not 0.001")
    found = {}
    for number, name in FILL_LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        outside = region - db.Region(block_outline)
        if not outside.is_empty():
            fail(f"{path} has {outside.count()} {name} fill shapes outside the block's outline")
        found[name] = region
    return layout, found


def collect(arguments):
    layout = read_layout(arguments.gds)
    top = layout.top_cell()
    block_outline = outline(layout)

    # The regions refer to the layouts that they were read from, which must
    # therefore stay open until the end.
    regions = {}
    sources = []
    for path in arguments.filled:
        source, found = fill_regions(path, top.name, block_outline)
        sources.append(source)
        for name, region in found.items():
            if name in regions:
                fail(f"{name} fill comes from more than one fill run")
            regions[name] = region
    missing = [name for name in arguments.layers if name not in regions]
    if missing:
        fail(f"the fill runs gave no shapes on {', '.join(missing)}")

    # The fill macro for the top metals fills TopMetal2 as well. That layer
    # belongs to the chip, so its fill shapes are dropped here.
    dropped = {name: regions.pop(name).count() for name in CHIP_LAYERS if name in regions}
    unexpected = sorted(set(regions) - set(arguments.layers))
    if unexpected:
        fail(f"fill on layers that were not asked for: {', '.join(unexpected)}")

    fill_cell = layout.create_cell(f"{top.name}_FILL")
    area = block_outline.area() * layout.dbu ** 2
    lines = [f"Fill shapes of the kit's generator over the outline {block_outline.to_dtype(layout.dbu)}", ""]
    lines.append(f"{'Layer':<10} {'Shapes':>8} {'Area (um2)':>12} {'Share':>7}")
    with open(arguments.boxes, "w", encoding="utf-8") as boxes:
        for number, name in FILL_LAYERS.items():
            if name not in regions:
                continue
            region = regions[name]
            fill_cell.shapes(layout.layer(number, FILL_DATATYPE)).insert(region)
            for polygon in region.each():
                if not polygon.is_box():
                    fail(f"a {name} fill shape is not a rectangle: {polygon}")
                box = polygon.bbox()
                boxes.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            share = region.area() * layout.dbu ** 2 / area
            lines.append(f"{name:<10} {region.count():8d} {region.area() * layout.dbu ** 2:12.0f} {share:6.2%}")
    if arguments.out:
        top.insert(db.CellInstArray(fill_cell.cell_index(), db.Trans()))
        layout.write(str(arguments.out))

    lines.append("")
    for name, count in dropped.items():
        lines.append(f"{name}: {count} fill shapes of the generator dropped, because the layer is the chip's")
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n", encoding="utf-8")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Fill shapes of the kit's generator on the block")
    steps = parser.add_subparsers(dest="step", required=True)

    sealing = steps.add_parser("seal", help="copy of the GDS with a seal ring around the outline")
    sealing.add_argument("--gds", required=True)
    sealing.add_argument("--ring-width", type=float, default=10.0, help="width of the ring in um")
    sealing.add_argument("--out", required=True)

    spacing_step = steps.add_parser("spacing", help="copy of the metal fill macro with another fill spacing")
    spacing_step.add_argument("--macro", required=True)
    spacing_step.add_argument("--spacing", type=float, required=True, help="spacing of the fill squares in um")
    spacing_step.add_argument("--out", required=True)

    collecting = steps.add_parser("collect", help="the block's GDS with the fill of the given runs")
    collecting.add_argument("--gds", required=True, help="the unfilled GDS")
    collecting.add_argument("--filled", nargs="+", required=True, help="outputs of the fill generator")
    collecting.add_argument("--layers", nargs="+", required=True, help="layers that must have fill")
    collecting.add_argument("--out", help="filled GDS")
    collecting.add_argument("--boxes", required=True, help="fill rectangles, one a line, in database units")
    collecting.add_argument("--report", required=True)

    arguments = parser.parse_args()
    if arguments.step == "seal":
        seal(arguments)
    elif arguments.step == "spacing":
        spacing(arguments)
    else:
        collect(arguments)


if __name__ == "__main__":
    main()
