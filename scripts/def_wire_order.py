#!/usr/bin/env python3
# ============================================================================
# def_wire_order.py : routed wiring of named nets in a joined order
# ============================================================================

# A DEF reader joins a new path of a net's wiring to the paths before it
# where it starts at one of their points on its layer. The router writes a
# net's paths by layer, so the sign-off extraction can leave a routed branch
# apart from the rest although its metal touches. This script writes the
# named nets' paths again, each one after a path that it starts from where
# there is one, and a segment from its other end where only that end is
# reached. The shapes stay as they are. A via joins at its point on either
# of its layers. A net whose paths cannot all be joined so is an open, and
# the step stops on it rather than write it.

import argparse
import re
import sys

VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def parse_path(text):
    """Layer, points and the rest of one path statement, or None."""
    match = re.match(r"(\S+)\s+(.*)$", text.strip(), re.S)
    layer, rest = match.group(1), match.group(2)
    if re.match(r"(TAPER|TAPERRULE|STYLE|MASK|VIRTUAL)\b", rest):
        return None
    points = []
    position = 0
    while True:
        found = POINT.match(rest, position)
        if not found:
            break
        x, y = found.group(1), found.group(2)
        if points:
            x = points[-1][0] if x == "*" else x
            y = points[-1][1] if y == "*" else y
        elif "*" in (x, y):
            return None
        points.append((x, y))
        position = found.end()
        while position < len(rest) and rest[position] == " ":
            position += 1
    tail = rest[position:].strip()
    via = None
    if tail and not tail.startswith("RECT"):
        via = tail.split()[0]
        if via.split("_")[0] not in VIA_LAYERS or len(points) != 1:
            return None
    elif tail.startswith("RECT") and len(points) != 1:
        return None
    return {"layer": layer, "points": points, "tail": tail, "via": via}


def reached(path, point=None):
    """Points on layers that a path reaches, or that one of its points reaches."""
    points = path["points"] if point is None else [point]
    found = {(path["layer"], each) for each in points}
    if path["via"]:
        for layer in VIA_LAYERS[path["via"].split("_")[0]]:
            found.add((layer, path["points"][0]))
    return found


def write_path(path, points):
    text = path["layer"] + " " + " ".join(f"( {x} {y} )" for x, y in points)
    return text + (" " + path["tail"] if path["tail"] else "")


def order_net(block):
    head, _, wiring = block.partition("+ ROUTED ")
    wiring, end = wiring.rstrip(), ""
    if wiring.endswith(";"):
        wiring, end = wiring[:-1].rstrip(), " ;"
    extra = re.search(r"\s\+\s(?!ROUTED)", wiring)
    if extra:
        return None
    texts = re.split(r"\s+NEW\s+", wiring)
    paths = [parse_path(text) for text in texts]
    if any(path is None for path in paths):
        return None
    done = set()
    left = list(range(len(paths)))
    lines = []
    apart = []
    moved = False
    while left:
        chosen, points = left[0], paths[left[0]]["points"]
        for index in left:
            path = paths[index]
            if reached(path, path["points"][0]) & done:
                chosen, points = index, path["points"]
                break
            if len(path["points"]) > 1 and reached(path, path["points"][-1]) & done:
                chosen, points = index, list(reversed(path["points"]))
                break
        else:
            if done:
                apart.append(chosen)
        moved |= chosen != left[0] or points is not paths[chosen]["points"]
        left.remove(chosen)
        done |= reached(paths[chosen])
        lines.append(write_path(paths[chosen], points))
    if apart:
        return apart
    if not moved:
        return block
    return head + "+ ROUTED " + "\n      NEW ".join(lines) + end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, rewritten in place")
    parser.add_argument("--nets", nargs="+", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    start = text.index("\nNETS ")
    stop = text.index("\nEND NETS", start)
    blocks = re.split(r"(?=\n    - )", text[start:stop])
    wanted = set(args.nets)
    changed = 0
    for number, block in enumerate(blocks):
        match = re.match(r"\n    - (\S+) ", block)
        if not match or match.group(1) not in wanted:
            continue
        wanted.discard(match.group(1))
        ordered = order_net(block)
        if ordered is None:
            sys.exit(f"def_wire_order: the wiring of {match.group(1)} has a form that this script does not read")
        if isinstance(ordered, list):
            sys.exit(f"def_wire_order: {match.group(1)} is open, since {len(ordered)} of its paths neither start nor "
                     f"end at a point of the others")
        if ordered != block:
            blocks[number] = ordered
            changed += 1
    if wanted:
        sys.exit(f"def_wire_order: no routed net named {' '.join(sorted(wanted))}")
    with open(args.def_file, "w") as out:
        out.write(text[:start] + "".join(blocks) + text[stop:])
    print(f"def_wire_order: {changed} of {len(args.nets)} nets written in a joined order")


if __name__ == "__main__":
    main()
