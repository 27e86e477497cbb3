#!/usr/bin/env python3
# ============================================================================
# gds_pins.py : hand-off GDS against the hand-off LEF
# ============================================================================

import argparse
import sys

import klayout.db as db


class Failure(Exception):
    pass


def read_lef(path):
    """Macro name, origin, size and pins {name: [(layer, x0, y0, x1, y1)]} of the one macro."""
    macro = None
    origin = (0.0, 0.0)
    size = None
    pins = {}
    pin = None
    layer = None
    state = "header"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if state == "header" and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE"):
                continue
            elif state == "header" and words[:2] == ["END", "UNITS"]:
                continue
            elif state == "header" and keyword == "MACRO":
                macro = words[1]
                state = "macro"
            elif state == "macro" and keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            elif state == "macro" and keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif state == "macro" and keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif state == "macro" and keyword == "PIN":
                pin = words[1]
                pins[pin] = []
                state = "pin"
            elif state == "macro" and keyword == "OBS":
                state = "obs"
            elif state == "macro" and words[:2] == ["END", macro]:
                state = "library"
            elif state == "pin" and (keyword in ("DIRECTION", "USE", "SHAPE") or keyword.startswith("ANTENNA")):
                continue
            elif state == "pin" and keyword == "PORT":
                state = "port"
            elif state == "pin" and words[:2] == ["END", pin]:
                state = "macro"
            elif state in ("port", "obs") and keyword == "LAYER":
                layer = words[1]
            elif state == "port" and keyword == "RECT":
                pins[pin].append((layer, *[float(word) for word in words[1:5]]))
            elif state == "obs" and keyword in ("RECT", "POLYGON"):
                continue
            elif state in ("port", "obs") and words == ["END"]:
                state = "pin" if state == "port" else "macro"
            elif state == "library" and words[:2] == ["END", "LIBRARY"]:
                state = "end"
            else:
                raise Failure(f"{path}:{number}: line can't be read: {line.strip()[:60]}")
    if state != "end" or size is None:
        raise Failure(f"{path} ends before END LIBRARY or has no size")
    empty = [name for name, shapes in pins.items() if not shapes]
    if empty:
        raise Failure(f"{len(empty)} LEF pins have no shape, such as {empty[0]}")
    return macro, origin, size, pins


def read_map(path):
    """GDS layer and datatype of each metal's pin shapes and pin labels."""
    shapes = {}
    labels = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, layer, datatype = words
            if name == "NAME" and purposes.endswith("/PIN"):
                labels[purposes[:-4]] = (int(layer), int(datatype))
            elif set(purposes.split(",")) == {"PIN", "LEFPIN"}:
                shapes[name] = (int(layer), int(datatype))
    if not shapes or not labels:
        raise Failure(f"{path} maps no pin shapes or no pin labels")
    return shapes, labels


def check(args):
    macro, origin, size, pins = read_lef(args.lef)
    pin_layers, label_layers = read_map(args.map)

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"the GDS has {len(tops)} top cells")
    top = tops[0]
    faults = []
    if top.name != macro:
        faults.append(f"top cell {top.name} against LEF macro {macro}")

    # Size
    box = top.dbbox()
    expected = db.DBox(origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])
    tolerance = layout.dbu / 2
    if any(abs(a - b) > tolerance for a, b in zip((box.left, box.bottom, box.right, box.top),
                                                  (expected.left, expected.bottom, expected.right, expected.top))):
        faults.append(f"extent {box} against the LEF's {expected}")

    # Labels of the top cell, by name
    found = {}
    for metal, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.text.to_dtype(layout.dbu)
                found.setdefault(text.string, []).append((metal, text.x, text.y))

    unlabelled = []
    misplaced = []
    uncovered = []
    for name, rects in pins.items():
        labels = found.get(name, [])
        if not labels:
            unlabelled.append(name)
        elif not any(metal == layer and x0 <= x <= x1 and y0 <= y <= y1
                     for metal, x, y in labels for layer, x0, y0, x1, y1 in rects):
            misplaced.append(name)
        for layer, x0, y0, x1, y1 in rects:
            if layer not in pin_layers:
                raise Failure(f"pin {name} lies on {layer}, which the layer map lacks")
            index = layout.find_layer(*pin_layers[layer])
            drawn = db.Region(top.shapes(index)) if index is not None else db.Region()
            wanted = db.Region(db.Box(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)))
            if not (wanted - drawn).is_empty():
                uncovered.append(name)
                break
    extra = sorted(set(found) - set(pins))

    for names, what in ((unlabelled, "LEF pins have no label in the GDS"),
                        (misplaced, "labels lie outside their LEF pin or on another layer"),
                        (uncovered, "LEF pins are not covered by pin shapes in the GDS"),
                        (extra, "GDS labels name no LEF pin")):
        if names:
            faults.append(f"{len(names)} {what}, such as {names[0]}")
    return macro, size, len(pins), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--map", required=True, help="the kit's stream layer map")
    args = parser.parse_args()

    try:
        macro, size, count, faults = check(args)
    except (OSError, RuntimeError, Failure, IndexError, ValueError) as error:
        print(f"  {error}")
        print(f"FAIL  gds {args.label}: the check could not run")
        sys.exit(1)

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL  gds {args.label}: {len(faults)} faults")
        sys.exit(1)
    print(f"PASS  gds {args.label}: top cell {macro}, {size[0]:g} x {size[1]:g} um, "
          f"{count} pins labelled and drawn as in the LEF")


if __name__ == "__main__":
    main()
