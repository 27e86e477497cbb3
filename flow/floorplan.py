#!/usr/bin/env python3
# ============================================================================
# floorplan.py : die, macro columns and channels from the netlist
# ============================================================================

import argparse
import json
import math
import re
import sys


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Sizes and classes of the cells, and the placement site
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1) if kind else "CORE"}
        for name, body in re.findall(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
    return masters, sites


# Ports, instances and connections of a flat netlist
def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not body:
        sys.exit(f"floorplan: module {top} not found in {path}")

    ports = []
    instances = {}
    aliases = []
    connection = re.compile(r"\.([\w$]+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")
    for statement in body.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            decl = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in [n.strip() for n in decl.group(5).split(",") if n.strip()]:
                if decl.group(2):
                    high, low = int(decl.group(3)), int(decl.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append({"name": f"{name}[{bit}]", "direction": decl.group(1)})
                else:
                    ports.append({"name": name, "direction": decl.group(1)})
            continue
        if words[0] == "assign":
            left, right = statement.split("=", 1)
            aliases.append((left.replace("assign", "").strip(), right.strip()))
            continue
        if words[0] in ("wire", "reg", "module", "supply0", "supply1"):
            continue
        inst = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not inst:
            continue
        name = inst.group(2).lstrip("\\")
        pins = {}
        for pin, net in connection.findall(inst.group(3)):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\")
        instances[name] = {"master": inst.group(1), "pins": pins}
    return ports, instances, aliases


# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------

def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def um(value):
    return round(value, 3)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ipsg")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--macro-master", required=True)
    parser.add_argument("--macro-names", required=True, help="regular expression with groups way and word")
    parser.add_argument("--utilization", type=float, required=True, help="percent")
    parser.add_argument("--die-aspect", type=float, required=True, help="die width over height")
    parser.add_argument("--die-size", type=float, nargs=2, help="die width and height of a fixed outline")
    parser.add_argument("--macro-columns", choices=("two", "east"), default="two",
                        help="two columns with the logic between them, or one column at the east edge")
    parser.add_argument("--mouth-width", type=float, default=0.0,
                        help="width of each mouth's fence; 0 for half the central column")
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--track-pitch-x", type=float, required=True)
    parser.add_argument("--track-pitch-y", type=float, required=True)
    parser.add_argument("--channel-layers", type=int, required=True, help="horizontal layers free in a channel")
    parser.add_argument("--channel-track-share", type=float, required=True)
    parser.add_argument("--channel-scan-nets", type=int, required=True)
    parser.add_argument("--pin-halo", type=float, required=True)
    parser.add_argument("--macro-halo", type=float, required=True)
    parser.add_argument("--back-gap", type=float, required=True)
    parser.add_argument("--central-min", type=float, required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    masters, sites = read_lef(args.lef)
    site_width, row_height = sites[args.site]
    ports, instances, aliases = read_netlist(args.netlist, args.top)

    # Areas
    cell_area = 0.0
    macros = []
    for name, inst in instances.items():
        master = masters.get(inst["master"])
        if master is None:
            sys.exit(f"floorplan: no LEF view of {inst['master']} ({name})")
        if inst["master"] == args.macro_master:
            macros.append(name)
        elif master["class"] == "BLOCK":
            sys.exit(f"floorplan: block {name} of {inst['master']} has no place in the floorplan")
        else:
            cell_area += master["width"] * master["height"]
    macro_width = masters[args.macro_master]["width"]
    macro_height = masters[args.macro_master]["height"]
    macro_area = len(macros) * macro_width * macro_height

    # Macros by way and word
    pattern = re.compile(args.macro_names)
    by_way = {}
    for name in macros:
        match = pattern.search(name)
        if not match:
            sys.exit(f"floorplan: macro {name} does not name its way and word")
        by_way.setdefault(int(match.group("way")), {})[int(match.group("word"))] = name
    if sorted(by_way) != [0, 1, 2, 3] or any(sorted(words) != [0, 1] for words in by_way.values()):
        sys.exit(f"floorplan: expected ways 0 to 3 with words 0 and 1, found {by_way}")

    # Nets at each channel mouth
    # A net crosses the mouth when it joins a cell of the way to a cell or port outside it.
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)
    port_nets = {find(p["name"]) for p in ports}
    mouth_nets = {}
    for way, words in by_way.items():
        paths = [words[0].split("."), words[1].split(".")]
        common = []
        for a, b in zip(*paths):
            if a != b:
                break
            common.append(a)
        prefix = ".".join(common) + "."
        inside, outside = set(), set(port_nets)
        for name, inst in instances.items():
            target = inside if name.startswith(prefix) else outside
            target.update(find(net) for net in inst["pins"].values())
        crossing = {net for net in inside & outside if "'" not in net}
        mouth_nets[way] = {"prefix": prefix, "nets": len(crossing)}

    # Channel height
    nets = max(entry["nets"] for entry in mouth_nets.values()) + args.channel_scan_nets
    tracks = nets / args.channel_track_share
    channel = snap_up(tracks * args.track_pitch_y / args.channel_layers, row_height)

    # Die and core
    target_core = (cell_area + macro_area) / (args.utilization / 100.0)
    margin_x = snap_up(args.core_margin, site_width)
    margin_y = snap_up(args.core_margin, row_height)
    if args.die_size:
        # A fixed outline: the core starts at the margins and takes whole
        # rows and sites that keep the margin at the north and east edges.
        die_width, die_height = args.die_size
        rows = int(math.floor(round((die_height - margin_y - args.core_margin) / row_height, 6)))
        core_height = rows * row_height
    else:
        aspect = args.die_aspect
        b = 2 * aspect * margin_y + 2 * margin_x
        c = 4 * margin_x * margin_y - target_core
        die_height = (b + math.sqrt(b * b - 4 * aspect * c)) / (2 * aspect)
        rows = round((die_height - 2 * margin_y) / row_height)
        core_height = rows * row_height
        die_height = core_height + 2 * margin_y
        die_width = round(aspect * die_height, 2)
    site_count = int(snap_down(die_width - 2 * margin_x, site_width) / site_width + 1e-6)
    core_width = site_count * site_width
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)

    # Macro columns
    # Two columns: h0 ways fill the west column and h1 ways the east one,
    # first way on top. One column: every way at the east edge, way 0 on top.
    if args.macro_columns == "two":
        columns = {0: core[0], 1: core[0], 2: core[2] - macro_width, 3: core[2] - macro_width}
        levels = {way: way % 2 for way in range(4)}
    else:
        columns = {way: core[2] - macro_width for way in range(4)}
        levels = {way: way for way in range(4)}
    placed = []
    channels = []
    blockages = []
    column_bottom = core[3]
    for way in range(4):
        x = columns[way]
        level = levels[way]
        word0_y = core[3] - macro_height - level * (2 * macro_height + channel + args.back_gap)
        word1_y = word0_y - channel - macro_height
        column_bottom = min(column_bottom, word1_y)
        placed.append({"name": by_way[way][0], "way": way, "word": 0, "x": um(x), "y": um(word0_y),
                       "orient": "R0", "pins": "south"})
        placed.append({"name": by_way[way][1], "way": way, "word": 1, "x": um(x), "y": um(word1_y),
                       "orient": "MX", "pins": "north"})
        mouth_x = x + macro_width if x == core[0] else x
        channels.append({"way": way, "x0": um(x), "x1": um(x + macro_width),
                         "y0": um(word1_y + macro_height), "y1": um(word0_y), "height": um(channel),
                         "mouth_x": um(mouth_x), "nets": mouth_nets[way]["nets"],
                         "hierarchy": mouth_nets[way]["prefix"]})
        blockages.append([um(x), um(word0_y - args.pin_halo), um(x + macro_width), um(word0_y)])
        blockages.append([um(x), um(word1_y + macro_height), um(x + macro_width),
                          um(word1_y + macro_height + args.pin_halo)])

    if args.macro_columns == "two":
        central = (core[0] + macro_width, column_bottom, core[2] - macro_width, core[3])
    else:
        central = (core[0], column_bottom, core[2] - macro_width, core[3])
    lower_band = (core[0], core[1], core[2], column_bottom)
    if central[2] - central[0] < args.central_min:
        sys.exit(f"floorplan: central column {central[2] - central[0]:.1f} um is under {args.central_min} um")
    if column_bottom - core[1] < 10 * row_height:
        sys.exit("floorplan: the macro columns leave no lower band")

    # Fence of each compare stage beside its mouth
    middle = (central[0] + central[2]) / 2
    mouths = []
    for entry in channels:
        if args.mouth_width > 0:
            if entry["mouth_x"] <= central[0]:
                x0, x1 = central[0], central[0] + args.mouth_width
            else:
                x0, x1 = central[2] - args.mouth_width, central[2]
        else:
            x0, x1 = (central[0], middle) if entry["mouth_x"] < middle else (middle, central[2])
        block = entry["hierarchy"].rstrip(".").rsplit(".", 1)[0] + "."
        mouths.append({"way": entry["way"], "hierarchy": block,
                       "box": [um(x0), entry["y0"], um(x1), entry["y1"]]})

    result = {
        "die": [0.0, 0.0, um(die_width), um(die_height)],
        "core": [um(v) for v in core],
        "die_aspect": round(die_width / die_height, 4),
        "rows": rows,
        "sites": site_count,
        "site": args.site,
        "row_height": row_height,
        "site_width": site_width,
        "track_pitch": [args.track_pitch_x, args.track_pitch_y],
        "track_offset": [um(core[0] % args.track_pitch_x), um(core[1] % args.track_pitch_y)],
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "utilization": round(utilization, 3),
        "utilization_target": args.utilization,
        "macro_master": args.macro_master,
        "macro_size": [macro_width, macro_height],
        "macro_halo": args.macro_halo,
        "pin_halo": args.pin_halo,
        "macros": placed,
        "channel": {"height": um(channel), "nets": nets, "scan_nets": args.channel_scan_nets,
                    "track_share": args.channel_track_share, "layers": args.channel_layers,
                    "track_pitch": args.track_pitch_y,
                    "tracks": int(channel / args.track_pitch_y) * args.channel_layers},
        "channels": channels,
        "blockages": blockages,
        "central_column": [um(v) for v in central],
        "lower_band": [um(v) for v in lower_band],
        "macro_columns": args.macro_columns,
        "mouths": mouths,
        "ports": ports,
        "instances": len(instances),
    }
    with open(args.json, "w") as out:
        json.dump(result, out, indent=1)

    with open(args.tcl, "w") as out:
        out.write("# Written by flow/floorplan.py from the synthesized netlist\n")
        out.write(f"set fp_die       {{{' '.join(str(v) for v in result['die'])}}}\n")
        out.write(f"set fp_core      {{{' '.join(str(v) for v in result['core'])}}}\n")
        out.write(f"set fp_site      {args.site}\n")
        out.write(f"set fp_track_offset {{{' '.join(str(v) for v in result['track_offset'])}}}\n")
        out.write(f"set fp_macro_halo {args.macro_halo}\n")
        out.write("set fp_macros {\n")
        for macro in placed:
            out.write(f"    {{{{{macro['name']}}} {macro['x']} {macro['y']} {macro['orient']}}}\n")
        out.write("}\n")
        out.write("set fp_channels {\n")
        for entry in channels:
            out.write(f"    {{{entry['x0']} {um(entry['y0'] + args.pin_halo)} {entry['x1']} "
                      f"{um(entry['y1'] - args.pin_halo)}}}\n")
        out.write("}\n")
        out.write("set fp_mouth_regions {\n")
        for mouth in mouths:
            x0, y0, x1, y1 = mouth["box"]
            out.write(f"    {{{mouth['way']} {{{mouth['hierarchy']}}} {x0} {y0} {x1} {y1}}}\n")
        out.write("}\n")
        out.write("set fp_blockages {\n")
        for box in blockages:
            out.write(f"    {{{' '.join(str(v) for v in box)}}}\n")
        out.write("}\n")

    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um, "
          f"utilization {utilization:.2f}%")
    for way in range(4):
        print(f"floorplan: way {way} mouth {mouth_nets[way]['nets']} nets ({mouth_nets[way]['prefix']})")
    print(f"floorplan: channel {channel:.2f} um for {nets} nets at {args.channel_track_share:.0%} "
          f"of {args.channel_layers} layers")
    print(f"floorplan: central column {central[2] - central[0]:.2f} um, lower band {column_bottom - core[1]:.2f} um")


if __name__ == "__main__":
    main()
