#!/usr/bin/env python3
# ============================================================================
# abstract_compare.py : block abstract against a reference and a pin plan
# ============================================================================

import argparse
import json
import sys


class Failure(Exception):
    pass


def read_lef(path):
    """Header and pins {name: (direction, use, [(layer, x0, y0, x1, y1)])} of the one macro, in database units."""
    units = None
    macro = None
    header = {"CLASS": None, "FOREIGN": None, "ORIGIN": None, "SIZE": None}
    pins = {}
    obstructions = []
    pin = None
    layer = None
    state = "library"

    def point(number, words):
        if units is None:
            raise Failure(f"{path}:{number}: a shape comes before the database units")
        return tuple(round(float(word) * units) for word in words)

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if state == "library" and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS"):
                continue
            elif state == "library" and keyword == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
            elif state == "library" and words[:2] == ["END", "UNITS"]:
                continue
            elif state == "library" and keyword == "MACRO" and macro is None:
                macro = words[1]
                state = "macro"
            elif state == "library" and words[:2] == ["END", "LIBRARY"]:
                state = "end"
            elif state == "macro" and keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                header[keyword] = " ".join(words[1:])
            elif state == "macro" and keyword == "ORIGIN":
                header["ORIGIN"] = point(number, words[1:3])
            elif state == "macro" and keyword == "SIZE" and words[2] == "BY":
                header["SIZE"] = point(number, (words[1], words[3]))
            elif state == "macro" and keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    raise Failure(f"{path}:{number}: pin {pin} is listed twice")
                pins[pin] = [None, None, []]
                state = "pin"
            elif state == "macro" and keyword == "OBS":
                state = "obs"
            elif state == "macro" and words == ["END", macro]:
                state = "library"
            elif state == "pin" and keyword == "DIRECTION":
                pins[pin][0] = words[1]
            elif state == "pin" and keyword == "USE":
                pins[pin][1] = words[1]
            # Antenna figures follow the cells behind each pin, so they may
            # differ between two builds of the same footprint.
            elif state == "pin" and (keyword == "SHAPE" or keyword.startswith("ANTENNA")):
                continue
            elif state == "pin" and keyword == "PORT":
                state = "port"
            elif state == "pin" and words == ["END", pin]:
                state = "macro"
            elif state in ("port", "obs") and keyword == "LAYER":
                layer = words[1]
            elif state in ("port", "obs") and keyword == "RECT" and len(words) == 5:
                shape = (layer, *point(number, words[1:5]))
                (pins[pin][2] if state == "port" else obstructions).append(shape)
            elif state in ("port", "obs") and words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                raise Failure(f"{path}:{number}: line can't be read: {line.strip()[:60]}")
    if state != "end" or macro is None or header["SIZE"] is None:
        raise Failure(f"{path} ends before END LIBRARY or has no macro size")
    bare = [name for name, (direction, use, shapes) in pins.items() if direction is None or not shapes]
    if bare:
        raise Failure(f"{path}: {len(bare)} pins have no direction or no shape, such as {bare[0]}")
    for name in pins:
        pins[name][2].sort()
    header["ORIGIN"] = header["ORIGIN"] or (0, 0)
    return {"units": units, "macro": macro, **header, "pins": pins, "obstructions": sorted(obstructions)}


def microns(shape, units):
    layer, *corners = shape
    return f"{layer} {' '.join(f'{value / units:g}' for value in corners)}"


def compare(lef, reference, reference_label):
    faults = []
    units = reference["units"]
    if lef["units"] != units:
        faults.append(f"database units {lef['units']} against {units} in the {reference_label} abstract")
        return faults
    for key in ("macro", "CLASS", "FOREIGN", "ORIGIN", "SIZE"):
        if lef[key] != reference[key]:
            faults.append(f"{key.lower()} {lef[key]} against {reference[key]} in the {reference_label} abstract")

    pins, reference_pins = lef["pins"], reference["pins"]
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    if missing:
        faults.append(f"{len(missing)} pins of the {reference_label} abstract are missing, such as {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins are not in the {reference_label} abstract, such as {extra[0]}")

    turned = []
    moved = []
    for name in sorted(set(pins) & set(reference_pins)):
        direction, use, shapes = pins[name]
        reference_direction, reference_use, reference_shapes = reference_pins[name]
        if (direction, use) != (reference_direction, reference_use):
            turned.append(f"{name} {direction} {use} against {reference_direction} {reference_use}")
        if shapes != reference_shapes:
            only = [shape for shape in shapes if shape not in reference_shapes]
            reference_only = [shape for shape in reference_shapes if shape not in shapes]
            shape = microns(only[0], units) if only else "no further shape"
            reference_shape = microns(reference_only[0], units) if reference_only else "none"
            moved.append(f"{name} has {shape} where the {reference_label} abstract has {reference_shape}")
    if turned:
        faults.append(f"{len(turned)} pins differ in direction or use, such as {turned[0]}")
    if moved:
        faults.append(f"{len(moved)} pins differ in layer or place, such as {moved[0]}")

    if lef["obstructions"] != reference["obstructions"]:
        layers = sorted({shape[0] for shape in lef["obstructions"]})
        reference_layers = sorted({shape[0] for shape in reference["obstructions"]})
        faults.append(f"obstructions differ: {len(lef['obstructions'])} shapes on {', '.join(layers)} against "
                      f"{len(reference['obstructions'])} on {', '.join(reference_layers)}")
    return faults


# Die edges
EDGES = ("south", "east", "north", "west")


def read_plan(path):
    """Edge and layer of each signal pin {name: (edge, layer)} from a pin plan."""
    with open(path) as handle:
        entries = json.load(handle)
    if not isinstance(entries, list) or not entries:
        raise Failure(f"{path} lists no pins")
    plan = {}
    for entry in entries:
        try:
            name, edge, layer = entry["port"], entry["edge"], entry["layer"]
        except (KeyError, TypeError):
            raise Failure(f"{path}: an entry lacks its port, edge or layer: {str(entry)[:60]}")
        if edge not in EDGES:
            raise Failure(f"{path}: pin {name} has no known edge ({edge})")
        if name in plan:
            raise Failure(f"{path}: pin {name} is listed twice")
        plan[name] = (edge, layer)
    return plan


def read_outline(path):
    """Width and height in um of the die that a floorplan plan gives."""
    with open(path) as handle:
        plan = json.load(handle)
    try:
        left, bottom, right, top = (float(value) for value in plan["die"])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{path} gives no die as four numbers")
    if right <= left or top <= bottom:
        raise Failure(f"{path} gives an empty die {plan['die']}")
    return right - left, top - bottom


def edge_of(shapes, size):
    """Die edge that a pin's shapes reach, or None where they reach none or more than one."""
    width, height = size
    left = min(shape[1] for shape in shapes)
    bottom = min(shape[2] for shape in shapes)
    right = max(shape[3] for shape in shapes)
    top = max(shape[4] for shape in shapes)
    reached = [edge for edge, reach in zip(EDGES, (bottom <= 0, right >= width, top >= height, left <= 0)) if reach]
    return reached[0] if len(reached) == 1 else None


def layers_of(shapes):
    return sorted({shape[0] for shape in shapes})


def compare_plan(lef, reference, reference_label, plan, outline):
    """Faults of a derivative's abstract against the reference's pins and its own plan and outline.

    Pin names, directions and uses follow the reference. A signal pin keeps
    the reference's layer where the plan leaves it on the reference's edge,
    and takes the plan's layer where the plan puts it on another edge.
    """
    faults = []
    units = reference["units"]
    if lef["units"] != units:
        faults.append(f"database units {lef['units']} against {units} in the {reference_label} abstract")
        return faults, []
    for key in ("macro", "CLASS", "FOREIGN", "ORIGIN"):
        if lef[key] != reference[key]:
            faults.append(f"{key.lower()} {lef[key]} against {reference[key]} in the {reference_label} abstract")
    size = tuple(round(value * units) for value in outline)
    if lef["SIZE"] != size:
        faults.append(f"size {lef['SIZE'][0] / units:g} x {lef['SIZE'][1] / units:g} um against the outline "
                      f"{outline[0]:g} x {outline[1]:g} um")

    pins, reference_pins = lef["pins"], reference["pins"]
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    if missing:
        faults.append(f"{len(missing)} pins of the {reference_label} abstract are missing, such as {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins are not in the {reference_label} abstract, such as {extra[0]}")

    signal = {name for name, (_, use, _) in pins.items() if use not in ("POWER", "GROUND")}
    unplanned = sorted(signal - set(plan))
    unbuilt = sorted(set(plan) - signal)
    if unplanned:
        faults.append(f"{len(unplanned)} signal pins are not in the plan, such as {unplanned[0]}")
    if unbuilt:
        faults.append(f"{len(unbuilt)} pins of the plan are not signal pins of the abstract, such as {unbuilt[0]}")

    turned = []
    layered = []
    off_edge = []
    changed = []
    for name in sorted(set(pins) & set(reference_pins)):
        direction, use, shapes = pins[name]
        reference_direction, reference_use, reference_shapes = reference_pins[name]
        if (direction, use) != (reference_direction, reference_use):
            turned.append(f"{name} {direction} {use} against {reference_direction} {reference_use}")
        expected = layers_of(reference_shapes)
        rule = f"as in the {reference_label} abstract"
        if name in plan:
            edge = edge_of(shapes, lef["SIZE"])
            planned_edge, planned_layer = plan[name]
            reference_edge = edge_of(reference_shapes, reference["SIZE"])
            if edge != planned_edge:
                off_edge.append(f"{name} on {'the ' + edge if edge else 'no single'} edge where the plan has "
                                f"the {planned_edge} edge")
            if planned_edge != reference_edge:
                changed.append(name)
                expected = [planned_layer]
                rule = "as the plan gives it on another edge"
        if layers_of(shapes) != expected:
            layered.append(f"{name} on {', '.join(layers_of(shapes))} where {', '.join(expected)} is expected, "
                           f"{rule}")
    if turned:
        faults.append(f"{len(turned)} pins differ in direction or use, such as {turned[0]}")
    if layered:
        faults.append(f"{len(layered)} pins differ in layer, such as {layered[0]}")
    if off_edge:
        faults.append(f"{len(off_edge)} pins lie on another edge than the plan gives, such as {off_edge[0]}")
    return faults, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True, help="abstract whose footprint or pins the LEF must keep")
    parser.add_argument("--reference-label", required=True)
    parser.add_argument("--plan", help="pin plan of a derivative with an outline and pin edges of its own")
    outline = parser.add_mutually_exclusive_group()
    outline.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                         help="the derivative's outline in um")
    outline.add_argument("--floorplan", help="floorplan plan whose die gives the derivative's outline")
    args = parser.parse_args()
    if bool(args.plan) != bool(args.outline or args.floorplan):
        parser.error("--plan goes with --outline or --floorplan")

    try:
        lef = read_lef(args.lef)
        reference = read_lef(args.reference)
        if args.floorplan:
            args.outline = read_outline(args.floorplan)
        if args.plan:
            plan = read_plan(args.plan)
            faults, changed = compare_plan(lef, reference, args.reference_label, plan, args.outline)
        else:
            faults = compare(lef, reference, args.reference_label)
    except (OSError, Failure, IndexError, KeyError, ValueError) as error:
        print(f"  {error}")
        print(f"FAIL  abstract {args.label}: the check could not run")
        sys.exit(1)

    for fault in faults:
        print(f"  {fault}")
    if faults:
        against = f"the {args.reference_label} abstract and the plan" if args.plan else \
            f"the {args.reference_label} abstract"
        print(f"FAIL  abstract {args.label}: {len(faults)} faults against {against}")
        sys.exit(1)

    units = lef["units"]
    signal = [name for name, (_, use, _) in lef["pins"].items() if use not in ("POWER", "GROUND")]
    shapes = sum(len(pin[2]) for pin in lef["pins"].values())
    layers = sorted({shape[0] for pin in lef["pins"].values() for shape in pin[2]})
    blocked = sorted({shape[0] for shape in lef["obstructions"]})
    width, height = (value / units for value in lef["SIZE"])
    left, bottom = (value / units for value in lef["ORIGIN"])
    print(f"  macro {lef['macro']}, {width:g} x {height:g} um, origin {left:g} {bottom:g}")
    print(f"  {len(signal)} signal and {len(lef['pins']) - len(signal)} supply pins, {shapes} shapes "
          f"on {', '.join(layers)}")
    print(f"  obstructions on {', '.join(blocked) or 'no layer'}")
    if not args.plan:
        print(f"PASS  abstract {args.label}: outline, pin names, directions, layers and places and the "
              f"obstructions equal the {args.reference_label} abstract")
        return

    edges = {edge: 0 for edge in EDGES}
    for name in signal:
        edges[plan[name][0]] += 1
    print(f"  pins by edge: {', '.join(f'{edge} {count}' for edge, count in edges.items())}, as the plan gives")
    if changed:
        print(f"  {len(changed)} pins on another edge than in the {args.reference_label} abstract, such as "
              f"{changed[0]}, take the plan's layer")
    else:
        print(f"  no pin changes edge against the {args.reference_label} abstract, so every pin keeps its layer")
    print(f"PASS  abstract {args.label}: outline {args.outline[0]:g} x {args.outline[1]:g} um and pin edges as "
          f"planned, pin names, directions and layers as the {args.reference_label} abstract")


if __name__ == "__main__":
    main()
