#!/usr/bin/env python3
# ============================================================================
# splice_def.py : changed nets, wiring splice and held layers of a DEF
# ============================================================================

import argparse
import collections
import re
import sys


def fail(message):
    print(f"splice_def: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

ENTRY = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ELEMENT_START = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+")


class Def:
    """A DEF file kept as text, with the entries of NETS and SPECIALNETS by name."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.path = path
        self.nets = self.section("NETS")
        self.special = self.section("SPECIALNETS")
        self.vias = {}
        start = self.find("VIAS")
        if start is not None:
            for line in self.lines[start + 1:]:
                if line.startswith("END VIAS"):
                    break
                match = re.match(r"^\s*- (\S+).*\+ LAYERS (\S+) (\S+) (\S+)", line)
                if match:
                    self.vias[match.group(1)] = set(match.groups()[1:])

    def find(self, name):
        for index, line in enumerate(self.lines):
            if re.match(rf"^{name} \d+ ;", line):
                return index
        return None

    def section(self, name):
        start = self.find(name)
        if start is None:
            fail(f"{self.path} has no {name} section")
        entries = collections.OrderedDict()
        current = None
        index = start + 1
        while not self.lines[index].startswith(f"END {name}"):
            line = self.lines[index]
            match = ENTRY.match(line)
            if match and current is None:
                current = match.group(1)
                entries[current] = [index, index]
            if current is not None:
                entries[current][1] = index
                if line.rstrip().endswith(";"):
                    current = None
            index += 1
        setattr(self, f"{name.lower()}_span", (start, index))
        return collections.OrderedDict(
            (name, self.lines[first:last + 1]) for name, (first, last) in entries.items())


def connections(entry):
    head = " ".join(entry)
    head = head.split(" + ", 1)[0]
    return {f"{inst} {pin}" for inst, pin in CONNECTION.findall(head)}


def elements(entry):
    """Wiring elements of a NETS entry, one string each, with '*' resolved."""
    text = " ".join(line.strip() for line in entry)
    text = text.rstrip(";").strip()
    parts = re.split(r"\s(?=\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s)|\sNEW\s", " " + text)
    result = []
    for part in parts[1:] if parts else []:
        part = re.sub(r"^\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s+", "", part.strip())
        part = re.split(r"\s\+\s", part)[0].strip()
        if part:
            result.append(resolve(part))
    return result


def resolve(element):
    """Replaces the '*' of a point by the coordinate of the point before it."""
    points = []

    def point(match):
        values = match.group(1).split()
        if points:
            values = [points[-1][i] if value == "*" and i < 2 else value for i, value in enumerate(values)]
        points.append(values)
        return "( " + " ".join(values) + " )"

    return re.sub(r"\(\s*([-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?)\s*\)", point, element)


def special_elements(entry):
    text = " ".join(line.strip() for line in entry).rstrip(";")
    parts = re.split(r"\s(?=\+ (?:ROUTED|FIXED|COVER|SHIELD)\s)|\sNEW\s", " " + text)
    return [resolve(re.sub(r"^\+ \S+\s+", "", part.strip())) for part in parts[1:] if part.strip()]


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_tech(path):
    """Default widths and types of the layers, and the boxes of each via."""
    widths = {}
    types = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif keyword == "LAYER" and via is not None:
                via_layer = words[1]
            elif keyword == "RECT" and via is not None:
                values = [value for value in words[1:] if value.upper() != "MASK"]
                rect = tuple(int(round(float(value) * 1000)) for value in values[-4:])
                vias[via].append((via_layer, rect))
            elif keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif keyword == "TYPE" and layer is not None and via is None:
                types[layer] = words[1]
            elif keyword == "WIDTH" and layer is not None and via is None and layer not in widths:
                widths[layer] = int(round(float(words[1]) * 1000))
            elif keyword == "END" and len(words) == 2:
                if via is not None and words[1] == via:
                    via = None
                elif words[1] == layer:
                    layer = None
    return widths, types, vias


def element_layers(element, def_vias, tech_vias):
    words = element.split()
    layers = {words[0]}
    last = words[-1]
    if not last.endswith(")"):
        if last in def_vias:
            layers |= def_vias[last]
        elif last in tech_vias:
            layers |= {layer for layer, _ in tech_vias[last]}
        else:
            fail(f"via {last} is defined in neither the DEF nor the technology LEF")
    return layers


def element_shape(element, widths):
    """The rectangle of a segment or patch, or the name and origin of a via."""
    words = element.split()
    layer = words[0]
    points = [group.split() for group in re.findall(r"\(\s*([^()]*?)\s*\)", element)]
    if " RECT " in f" {element} ":
        x, y = map(int, points[0][:2])
        dx1, dy1, dx2, dy2 = map(int, points[1])
        return ("wire", layer, (x + dx1, y + dy1, x + dx2, y + dy2))
    if not words[-1].endswith(")"):
        if len(points) != 1:
            fail(f"segment and via in one element: {element}")
        return ("via", words[-1], tuple(map(int, points[0][:2])))
    half = widths[layer] // 2
    (x1, y1), (x2, y2) = (tuple(map(int, p[:2])) for p in points)
    ext1 = int(points[0][2]) if len(points[0]) > 2 else half
    ext2 = int(points[1][2]) if len(points[1]) > 2 else half
    if (x1, y1) > (x2, y2):
        x1, y1, x2, y2, ext1, ext2 = x2, y2, x1, y1, ext2, ext1
    if y1 == y2:
        return ("wire", layer, (x1 - ext1, y1 - half, x2 + ext2, y2 + half))
    return ("wire", layer, (x1 - half, y1 - ext1, x2 + half, y2 + ext2))


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def command_changes(args):
    base = Def(args.base)
    patched = Def(args.patched)
    lines = ["# change list of the patched layout against its base"]
    counts = collections.Counter()
    for name, entry in patched.nets.items():
        pins = connections(entry)
        if name not in base.nets:
            lines.append(f"new {name}")
            counts["new"] += 1
            continue
        before = connections(base.nets[name])
        for pin in sorted(pins - before):
            lines.append(f"gained {name} {pin}")
        for pin in sorted(before - pins):
            lines.append(f"lost {name} {pin}")
        if pins != before:
            counts["changed"] += 1
    for name in base.nets:
        if name not in patched.nets:
            fail(f"net {name} of the base is gone from the patched layout")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"splice_def: {counts['new']} new nets, {counts['changed']} existing nets with changed pins")


def element_metal(element, shape, tech_vias, types):
    """The (layer, rect) pairs of routing metal by which an element connects."""
    kind, name, where = shape
    if kind == "wire":
        return [(name, where)]
    if name not in tech_vias:
        fail(f"via {name} of {element} has no geometry in the technology LEF")
    x, y = where
    return [(layer, (x + x1, y + y1, x + x2, y + y2))
            for layer, (x1, y1, x2, y2) in tech_vias[name] if types.get(layer) == "ROUTING"]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def components(metals):
    """Groups of elements joined by touching metal on one layer."""
    parent = list(range(len(metals)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for i in range(len(metals)):
        for j in range(i + 1, len(metals)):
            if any(la == lb and touches(ra, rb) for la, ra in metals[i] for lb, rb in metals[j]):
                parent[root(i)] = root(j)
    groups = collections.defaultdict(list)
    for index in range(len(metals)):
        groups[root(index)].append(index)
    return list(groups.values())


def split_entry(entry):
    """Header lines and wiring elements of a NETS entry."""
    head = []
    for line in entry:
        if ELEMENT_START.match(line):
            break
        head.append(line)
    return head, elements(entry)


def held_part(layout, entry, held, tech_vias):
    head, parts = split_entry(entry)
    upper = [element for element in parts if element_layers(element, layout.vias, tech_vias) & held]
    lower = [element for element in parts if not element_layers(element, layout.vias, tech_vias) & held]
    return head, upper, lower


def read_cells(paths):
    """Size and pin boxes of each cell of the LEF files, in database units."""
    cells = {}
    cell = None
    pin = None
    layer = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0].upper()
                if keyword == "MACRO":
                    cell = {"size": (0, 0), "pins": collections.defaultdict(list)}
                    cells[words[1]] = cell
                elif cell is None:
                    continue
                elif keyword == "SIZE":
                    cell["size"] = (int(round(float(words[1]) * 1000)), int(round(float(words[3]) * 1000)))
                elif keyword == "PIN":
                    pin = words[1]
                elif keyword == "OBS":
                    pin = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and pin is not None:
                    values = [value for value in words[1:] if value.upper() != "MASK"][-4:]
                    cell["pins"][pin].append((layer, tuple(int(round(float(value) * 1000)) for value in values)))
                elif keyword == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    return cells


def place(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    else:
        fail(f"orientation {orient} is not handled")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


def read_placement(layout, cells):
    placed = {}
    start = layout.find("COMPONENTS")
    for line in layout.lines[start + 1:]:
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            placed[name] = (master, (int(x), int(y)), orient)
    ports = collections.defaultdict(list)
    start = layout.find("PINS")
    name = None
    boxes = []
    for line in layout.lines[start + 1:]:
        if line.startswith("END PINS"):
            break
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1)
            boxes = []
        match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            boxes.append((match.group(1), tuple(map(int, match.groups()[1:]))))
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match and name:
            if match.group(3) != "N":
                fail(f"pin {name} has orientation {match.group(3)}")
            x, y = int(match.group(1)), int(match.group(2))
            ports[name] = [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in boxes]
    return placed, ports


def connection_boxes(connection, placed, ports, cells):
    inst, pin = connection.split(" ", 1)
    if inst == "PIN":
        return ports.get(pin, [])
    master, origin, orient = placed[inst]
    cell = cells[master]
    return [(layer, place(rect, origin, orient, cell["size"])) for layer, rect in cell["pins"].get(pin, [])]


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return dx + dy


def command_hold(args):
    layout = Def(args.patched)
    widths, types, tech_vias = read_tech(args.tech_lef)
    cells = read_cells(args.lef)
    placed, ports = read_placement(layout, cells)
    held = set(args.layers)

    entries = []
    pins = []
    records = []
    for name, entry in layout.nets.items():
        head, upper, lower = held_part(layout, entry, held, tech_vias)
        if not upper:
            entries.append(entry)
            continue

        # Items below the held layers: the wiring, and the pads of held vias
        items = [element_metal(element, element_shape(element, widths), tech_vias, types) for element in lower]
        pads = []
        for element in upper:
            for layer, rect in element_metal(element, element_shape(element, widths), tech_vias, types):
                if layer not in held and (layer, rect) not in pads:
                    pads.append((layer, rect))
        items += [[pad] for pad in pads]
        groups = components(items)

        # Each pin joins the part whose metal it touches, or the nearest one
        text = " ".join(head)
        links = CONNECTION.findall(text.split(" + ", 1)[0])
        owner = {}
        for inst, pin in links:
            boxes = connection_boxes(f"{inst} {pin}", placed, ports, cells)
            best = None
            for number, group in enumerate(groups):
                for index in group:
                    for layer, rect in items[index]:
                        for pin_layer, pin_rect in boxes:
                            if layer == pin_layer:
                                gap = distance(rect, pin_rect)
                                if best is None or gap < best[0]:
                                    best = (gap, number)
            owner[(inst, pin)] = best[1] if best else 0

        # One net for each part. The part on the block's port keeps the name,
        # since the port names its net.
        ported = [where for (inst, pin), where in owner.items() if inst == "PIN"]
        if len(set(ported)) > 1:
            fail(f"the ports of {name} lie on different parts below the held layers")
        if ported and ported[0] != 0:
            first = ported[0]
            groups[0], groups[first] = groups[first], groups[0]
            owner = {key: {0: first, first: 0}.get(where, where) for key, where in owner.items()}

        use = re.search(r"\+ USE (\S+)", text)
        use = use.group(1) if use else "SIGNAL"
        tail = text.split(" + ", 1)[1] if " + " in text else ""
        part_names = []
        for number, group in enumerate(groups):
            part = name if number == 0 else f"{name}__held_part_{number}"
            part_names.append(part)
            linked = [f"( {inst} {pin} )" for (inst, pin), where in owner.items() if where == number]
            anchors = []
            for index in group:
                if index >= len(lower):
                    layer, (x1, y1, x2, y2) = items[index][0]
                    anchor = f"{name}__held_pad_{len(anchors)}_{number}"
                    pins.append(f"    - {anchor} + NET {part} + DIRECTION INPUT + USE {use}")
                    pins.append(f"      + PORT")
                    pins.append(f"        + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} )")
                    pins.append(f"        + FIXED ( 0 0 ) N ;")
                    anchors.append(f"( PIN {anchor} )")
            part_head = [f"    - {part} {' '.join(linked + anchors)}" + (f" + {tail}" if tail else "")]
            entries.append(splice_entry(part_head, [lower[index] for index in group if index < len(lower)]))
        records.append(f"held {name} {' '.join(part_names)}")

    start, end = layout.nets_span
    net_lines = [line for entry in entries for line in entry]
    output = layout.lines[:start] + [f"NETS {len(entries)} ;"] + net_lines + layout.lines[end:]
    pin_start = next(index for index, line in enumerate(output) if re.match(r"^PINS \d+ ;", line))
    pin_end = next(index for index, line in enumerate(output) if line.startswith("END PINS"))
    added = len([line for line in pins if line.startswith("    - ")])
    count = int(output[pin_start].split()[1]) + added
    output = output[:pin_start] + [f"PINS {count} ;"] + output[pin_start + 1:pin_end] + pins + output[pin_end:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    with open(args.list, "w") as handle:
        handle.write("\n".join(records) + "\n")
    parts = sum(len(record.split()) - 2 for record in records)
    print(f"splice_def: {len(records)} nets hold their {' '.join(args.layers)} wiring, cut into {parts} parts "
          f"below it with {added} fixed pins on the pads")


def command_splice(args):
    patched = Def(args.patched)
    routed = Def(args.routed)
    widths, types, tech_vias = read_tech(args.tech_lef)
    held = set(args.layers)
    parts = {}
    with open(args.held) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "held":
                parts[words[1]] = words[2:]

    output = []
    taken = 0
    used = set()
    for name, entry in patched.nets.items():
        head, upper, lower = held_part(patched, entry, held, tech_vias)
        new_lower = []
        for part in parts.get(name, [name]):
            if part not in routed.nets:
                fail(f"net {part} is not in {args.routed}")
            used.add(part)
            _, new_upper, part_lower = held_part(routed, routed.nets[part], held, tech_vias)
            if new_upper:
                fail(f"the route left {part} with wiring on {' '.join(args.layers)}")
            new_lower += part_lower
        pads = [metal for element in upper
                for metal in element_metal(element, element_shape(element, widths), tech_vias, types)
                if metal[0] not in held]
        new_lower = [element for element in new_lower if not inside_pad(element, pads, widths)]
        new_lower += pad_joints(upper, new_lower, held, patched.vias, tech_vias, widths, types)
        if collections.Counter(new_lower) != collections.Counter(lower):
            # The held wiring keeps its place at the end of the entry or
            # before the rest, so that its text stays as it was.
            ends_held = bool(upper) and elements(entry)[-1] in upper
            entry = splice_entry(head, new_lower + upper if ends_held else upper + new_lower)
            taken += 1
        output.extend(entry)
    extra = set(routed.nets) - used
    if extra:
        fail(f"{len(extra)} nets of {args.routed} are not in the patched layout: {sorted(extra)[:5]}")

    start, end = patched.nets_span
    lines = patched.lines[:start + 1] + output + patched.lines[end:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"splice_def: wiring of {taken} nets taken from the route")


def inside_pad(element, pads, widths):
    """True for a patch that the router drew within a held via's pad."""
    if " RECT " not in f" {element} ":
        return False
    _, layer, (x1, y1, x2, y2) = element_shape(element, widths)
    return any(layer == pad_layer and px1 <= x1 and py1 <= y1 and x2 <= px2 and y2 <= py2
               for pad_layer, (px1, py1, px2, py2) in pads)


def end_points(element, layer, def_vias, tech_vias):
    """Points at which an element can join wire on a layer."""
    words = element.split()
    points = [tuple(map(int, group.split()[:2])) for group in re.findall(r"\(\s*([^()]*?)\s*\)", element)]
    if " RECT " in f" {element} ":
        return []
    if not words[-1].endswith(")"):
        return points if layer in element_layers(element, def_vias, tech_vias) else []
    return points if words[0] == layer else []


def passes(element, layer, point):
    """True for a segment on a layer whose centre line runs through a point."""
    words = element.split()
    if words[0] != layer or not words[-1].endswith(")") or " RECT " in f" {element} ":
        return False
    points = [tuple(map(int, group.split()[:2])) for group in re.findall(r"\(\s*([^()]*?)\s*\)", element)]
    if len(points) != 2:
        return False
    (x1, y1), (x2, y2) = points
    return (min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)
            and (x1 == x2 == point[0] or y1 == y2 == point[1]))


def pad_joints(upper, lower, held, def_vias, tech_vias, widths, types):
    """Short wires from a routed end on a held via's pad to the via's centre.

    The router ends a wire anywhere on a pin, while a via of the wiring is
    joined at its centre, so such an end is drawn on to it inside the pad.
    """
    joints = []
    for element in upper:
        shape = element_shape(element, widths)
        if shape[0] != "via":
            continue
        origin = shape[2]
        for layer, rect in element_metal(element, shape, tech_vias, types):
            if layer in held:
                continue
            ends = [point for other in lower for point in end_points(other, layer, def_vias, tech_vias)]
            if origin in ends or any(passes(other, layer, origin) for other in lower):
                continue
            inside = [point for point in ends
                      if rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]]
            if not inside:
                continue
            x, y = min(inside, key=lambda point: abs(point[0] - origin[0]) + abs(point[1] - origin[1]))
            if x != origin[0]:
                joints.append(f"{layer} ( {x} {y} ) ( {origin[0]} {y} )")
            if y != origin[1]:
                joints.append(f"{layer} ( {origin[0]} {y} ) ( {origin[0]} {origin[1]} )")
    return joints


def splice_entry(head, kept):
    head = [line for line in head if line.strip() != ";"]
    head[-1] = head[-1].rstrip().rstrip(";").rstrip()
    lines = list(head)
    for index, element in enumerate(kept):
        lead = "+ ROUTED" if index == 0 else "NEW"
        lines.append(f"      {lead} {element}")
    lines[-1] += " ;"
    return lines


def command_compare(args):
    base = Def(args.base)
    revised = Def(args.revised)
    _, _, tech_vias = read_tech(args.tech_lef)
    held = set(args.layers)
    changed = set()
    if args.changes:
        with open(args.changes) as handle:
            changed = {line.split()[1] for line in handle if line.strip() and not line.startswith("#")}

    def held_shapes(definition, special):
        shapes = collections.Counter()
        entries = definition.special if special else definition.nets
        for name, entry in entries.items():
            parts = special_elements(entry) if special else elements(entry)
            for element in parts:
                layers = element_layers(element, definition.vias, tech_vias)
                for layer in layers & held:
                    shapes[(layer, name, element)] += 1
        return shapes

    status = 0
    before = held_shapes(base, False) + held_shapes(base, True)
    after = held_shapes(revised, False) + held_shapes(revised, True)
    for layer in args.layers:
        old = collections.Counter({key: count for key, count in before.items() if key[0] == layer})
        new = collections.Counter({key: count for key, count in after.items() if key[0] == layer})
        gone = old - new
        added = new - old
        verdict = "PASS" if not gone and not added else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict}  {layer:<10} {sum(old.values()):7d} shapes in the base, {sum(new.values()):7d} in the "
              f"revision, {sum(gone.values())} gone, {sum(added.values())} added")
        for key in list(gone)[:5] + list(added)[:5]:
            print(f"        {'gone ' if key in gone else 'added'} {key[1]}: {key[2]}")

    # Existing nets whose wiring moved below the held layers
    moved = []
    for name, entry in base.nets.items():
        if name in changed or name not in revised.nets:
            continue
        if collections.Counter(elements(entry)) != collections.Counter(elements(revised.nets[name])):
            moved.append(name)
    print(f"NOTE  wiring moved     {len(moved)} existing nets without pin changes, {len(changed)} changed nets")
    for name in moved[:args.list]:
        print(f"        {name}")
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    changes = commands.add_parser("changes", help="nets whose pins differ between two DEF files")
    changes.add_argument("--base", required=True)
    changes.add_argument("--patched", required=True)
    changes.add_argument("--out", required=True)

    hold = commands.add_parser("hold", help="held layers' wiring of signal nets into fixed pins")
    hold.add_argument("--patched", required=True)
    hold.add_argument("--tech-lef", required=True)
    hold.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    hold.add_argument("--layers", nargs="+", required=True)
    hold.add_argument("--out", required=True, help="DEF for the route")
    hold.add_argument("--list", required=True, help="list of the held nets")

    splice = commands.add_parser("splice", help="routed wiring into the patched DEF")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--routed", required=True, help="DEF written by the held route")
    splice.add_argument("--held", required=True, help="list of the held nets and their parts")
    splice.add_argument("--tech-lef", required=True)
    splice.add_argument("--layers", nargs="+", required=True)
    splice.add_argument("--out", required=True)

    compare = commands.add_parser("compare", help="held layers shape by shape, and moved nets")
    compare.add_argument("--base", required=True)
    compare.add_argument("--revised", required=True)
    compare.add_argument("--tech-lef", required=True)
    compare.add_argument("--layers", nargs="+", required=True)
    compare.add_argument("--changes", help="change list, whose nets are not counted as moved")
    compare.add_argument("--list", type=int, default=20, help="moved nets to list")

    args = parser.parse_args()
    {"changes": command_changes, "hold": command_hold, "splice": command_splice,
     "compare": command_compare}[args.command](args)


if __name__ == "__main__":
    main()
