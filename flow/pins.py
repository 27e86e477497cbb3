#!/usr/bin/env python3
# ============================================================================
# pins.py : port positions by interface and edge
# ============================================================================

import argparse
import json
import re
import sys

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Each group takes a segment of one edge. Ports keep the order of the patterns,
# and bits go up along the edge.

INTERFACES = [
    ("core clock",     "south", "corner",       "start",  [r"clk"]),
    ("key link",       "south", "west half",    "spread", [r"key_valid", r"key_ready", r"key_data\[\d+\]"]),
    ("verdict link",   "south", "east half",    "start",  [r"verdict_valid", r"verdict_data\[\d+\]"]),
    ("register port",  "east",  "below macros", "center", [r"reg_clk", r"reg_rst_n", r"reg_req", r"reg_write",
                                                           r"reg_addr\[\d+\]", r"reg_wdata\[\d+\]", r"reg_ack",
                                                           r"reg_rdata\[\d+\]"]),
    ("reset and test", "west",  "south half",   "center", [r"rst_n", r"test_mode", r"scan_en", r"scan_in\[\d+\]",
                                                           r"scan_out\[\d+\]"]),
]


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--vertical-layer", required=True, help="layer of pins on the north and south edges")
    parser.add_argument("--horizontal-layer", required=True, help="layer of pins on the east and west edges")
    parser.add_argument("--pitch", type=float, required=True, help="widest pin pitch in a group")
    parser.add_argument("--corner-gap", type=float, required=True)
    parser.add_argument("--south-split", type=float, default=None,
                        help="x at which the south edge's west and east parts meet; default its middle")
    parser.add_argument("--south-order", choices=("keys-verdicts", "verdicts-keys"), default="keys-verdicts",
                        help="which of the key and verdict groups takes the south edge's west part")
    parser.add_argument("--south-end", type=float, default=None,
                        help="east end of the south edge's east part; default the corner gap from the corner")
    parser.add_argument("--register-gap", type=float, default=None,
                        help="gap at both ends of the register port's segment; default the corner gap")
    parser.add_argument("--register-align", choices=("center", "spread"), default="center")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    die = plan["die"]
    core = plan["core"]
    column_bottom = min(macro["y"] for macro in plan["macros"])
    pitch_x, pitch_y = plan["track_pitch"]
    offset_x, offset_y = plan["track_offset"]
    gap = args.corner_gap
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2

    # Edge segments, as a range along the edge
    split_x = middle_x if args.south_split is None else args.south_split
    register_gap = gap if args.register_gap is None else args.register_gap
    segments = {
        "corner":       (die[0] + gap, die[0] + gap),
        "west half":    (die[0] + 2 * gap, split_x - gap),
        "east half":    (split_x + gap, die[2] - gap if args.south_end is None else args.south_end),
        "below macros": (core[1] + register_gap, column_bottom - register_gap),
        "south half":   (die[1] + gap, middle_y - gap),
    }

    ports = [port["name"] for port in plan["ports"]]
    taken = set()
    pins = []
    interfaces = INTERFACES
    if args.south_order == "verdicts-keys":
        swap = {"west half": "east half", "east half": "west half"}
        interfaces = [(name, edge, swap.get(segment, segment) if name in ("key link", "verdict link") else segment,
                       align, patterns) for name, edge, segment, align, patterns in INTERFACES]
    for interface, edge, segment, align, patterns in interfaces:
        members = []
        for pattern in patterns:
            found = sorted((p for p in ports if re.fullmatch(pattern, p) and p not in taken), key=bit_of)
            if not found:
                sys.exit(f"pins: no port of {interface} matches {pattern}")
            members.extend(found)
            taken.update(found)
        low, high = segments[segment]
        if interface == "register port":
            align = args.register_align
        count = len(members)
        step = min(args.pitch, (high - low) / max(count - 1, 1))
        if align == "spread":
            step = (high - low) / max(count - 1, 1)
        if count > 1 and step < (pitch_x if edge in ("south", "north") else pitch_y) * 4:
            sys.exit(f"pins: {count} ports of {interface} do not fit {segment} of the {edge} edge")
        span = step * (count - 1)
        start = low if align in ("start", "spread") else (low + high - span) / 2
        for index, name in enumerate(members):
            along = start + index * step
            if edge in ("south", "north"):
                x = offset_x + round((along - offset_x) / pitch_x) * pitch_x
                y = die[1] if edge == "south" else die[3]
                layer = args.vertical_layer
            else:
                y = offset_y + round((along - offset_y) / pitch_y) * pitch_y
                x = die[0] if edge == "west" else die[2]
                layer = args.horizontal_layer
            pins.append({"port": name, "interface": interface, "edge": edge, "layer": layer,
                         "x": round(x, 3), "y": round(y, 3)})

    missing = [p for p in ports if p not in taken]
    if missing:
        sys.exit(f"pins: {len(missing)} ports belong to no interface, such as {missing[0]}")

    with open(args.tcl, "w") as out:
        out.write("# Written by flow/pins.py from the floorplan\n")
        for pin in pins:
            out.write(f"place_pin -pin_name {{{pin['port']}}} -layer {pin['layer']} "
                      f"-location {{{pin['x']} {pin['y']}}} -force_to_die_boundary\n")
    with open(args.json, "w") as out:
        json.dump(pins, out, indent=1)
    for interface, edge, segment, _, _ in interfaces:
        count = sum(1 for pin in pins if pin["interface"] == interface)
        print(f"pins: {interface:15s} {count:4d} on the {edge} edge, {segment}")


if __name__ == "__main__":
    main()
