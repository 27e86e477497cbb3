#!/usr/bin/env python3
# ============================================================================
# pin_order.py : signal pin order by edge from a DEF
# ============================================================================

import argparse
import re
import sys

EDGES = ["south", "east", "north", "west"]


def fail(message):
    print(f"pin_order: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or pin section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    records = re.findall(r"^\s*- (\S+) (.*?);\s*$", section.group(2), re.M | re.S)
    if len(records) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and holds {len(records)}")
    for name, body in records:
        if "+ SPECIAL" in body or re.search(r"\+ USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if not layer or not place:
            fail(f"pin {name} has no shape or no location")
        x = int(place.group(1)) / scale
        y = int(place.group(2)) / scale
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        pins.append({"name": name, "layer": layer.group(1), "x": x, "y": y,
                     "direction": direction.group(1).lower() if direction else "."})
    return die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    x0, y0, x1, y1 = die

    # Each pin belongs to the die edge that it lies nearest.
    by_edge = {edge: [] for edge in EDGES}
    for pin in pins:
        distances = {"south": pin["y"] - y0, "east": x1 - pin["x"], "north": y1 - pin["y"], "west": pin["x"] - x0}
        by_edge[min(distances, key=distances.get)].append(pin)

    lines = [f"# Signal pins of the routed layout, written by scripts/pin_order.py from {args.def_file.split('/')[-1]}",
             "# South and north edges run west to east, east and west edges south to north.",
             "# Positions are pin centres in um from the die origin. The supplies are the TopMetal1 straps.",
             f"# Die {x1 - x0:.2f} x {y1 - y0:.2f} um",
             f"{'edge':<6} {'order':>5}  {'pin':<20} {'direction':<9} {'layer':<7} {'x':>9} {'y':>9}"]
    for edge in EDGES:
        along = "x" if edge in ("south", "north") else "y"
        for order, pin in enumerate(sorted(by_edge[edge], key=lambda pin: pin[along]), start=1):
            lines.append(f"{edge:<6} {order:>5}  {pin['name']:<20} {pin['direction']:<9} {pin['layer']:<7} "
                         f"{pin['x']:9.3f} {pin['y']:9.3f}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{len(by_edge[edge])} {edge}" for edge in EDGES)
    print(f"pin_order: {args.out}: {len(pins)} signal pins ({counts})")


if __name__ == "__main__":
    main()
