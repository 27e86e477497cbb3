#!/usr/bin/env python3
# ============================================================================
# mask_diff.py : layer by layer difference of two GDS files
# ============================================================================

import argparse
import fnmatch
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"mask_diff: {message}", file=sys.stderr)
    sys.exit(2)


def layer_names(path):
    """Names of the kit's layers by (layer, datatype), from its .lyp file."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")[:2]
        try:
            names[(int(layer), int(datatype))] = name
        except ValueError:
            continue
    if not names:
        fail(f"{path} names no layer")
    return names


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def texts(layout, top, index):
    if index is None:
        return set()
    found = set()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="GDS of the reference revision")
    parser.add_argument("second", help="GDS of the revision compared with it")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties file, for the layer names")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may differ, by name or layer/datatype; * and [] patterns are taken")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in microns")
    args = parser.parse_args()

    start = time.time()
    names = layer_names(args.lyp)
    first, first_top = read(args.first)
    second, second_top = read(args.second)
    if abs(first.dbu - second.dbu) > 1e-12:
        fail(f"database units differ: {first.dbu} and {second.dbu}")

    # ------------------------------------------------------------------------
    # Layers of either file
    # ------------------------------------------------------------------------

    layers = {}
    for which, layout in ((0, first), (1, second)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[which] = index

    # ------------------------------------------------------------------------
    # Difference of every layer, in tiles
    # ------------------------------------------------------------------------

    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = first.dbu
    processor.tile_size(args.tile, args.tile)
    empty = db.Layout()
    empty.dbu = first.dbu
    empty_top = empty.create_cell("EMPTY")
    empty_layer = empty.layer(0, 0)
    results = {}
    for number, (key, (first_index, second_index)) in enumerate(sorted(layers.items())):
        for name, layout, top, index in (("a", first, first_top, first_index),
                                         ("b", second, second_top, second_index)):
            if index is None:
                processor.input(f"{name}{number}", empty, empty_top.cell_index(), empty_layer)
            else:
                processor.input(f"{name}{number}", layout, top.cell_index(), index)
        results[key] = db.Region()
        processor.output(f"o{number}", results[key])
        processor.queue(f"_output(o{number}, (a{number} ^ b{number}) & _tile, true);")
    processor.execute("mask difference")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    # A label names the net that LVS extracts at its place, so a text added,
    # moved or renamed counts as a difference of its layer, as a polygon does.
    failed = 0
    for key in sorted(layers):
        first_index, second_index = layers[key]
        name = names.get(key, "(not in the kit's layer list)")
        area = results[key].merged().area() * first.dbu * first.dbu
        text_changes = len(texts(first, first_top, first_index) ^ texts(second, second_top, second_index))
        allowed = any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(f"{key[0]}/{key[1]}", pattern)
                      for pattern in args.allow)
        if area == 0 and text_changes == 0:
            verdict = "same"
        elif allowed:
            verdict = "ALLOWED"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:<8} {key[0]:>3}/{key[1]:<3} {name:<28} {area:14.4f} um2  {text_changes:6d} texts")

    seconds = time.time() - start
    if failed:
        print(f"FAIL  {failed} layers differ beyond the allowed list ({seconds:.0f} s)")
        sys.exit(1)
    print(f"PASS  {len(layers)} layers, differences only on allowed layers ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
