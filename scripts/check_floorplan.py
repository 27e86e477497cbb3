#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION = 52.0              # percent of the core, cells and macros
UTILIZATION_TOLERANCE = 1.0     # percentage points
DIE_ASPECT = 1.4                # width over height
DIE_ASPECT_TOLERANCE = 0.005
CHANNEL_TRACK_SHARE = 0.60      # largest share of Metal3 and Metal5 tracks for the mouth nets
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_SIGNAL_LAYER = "Metal5"
STRAP_LAYERS = {"Metal5", "TopMetal1"}
RAIL_LAYER = "Metal1"
CORE_CHAINS = 8
CHAIN_CLOCKS = {index: "clk" for index in range(CORE_CHAINS)}
CHAIN_CLOCKS[CORE_CHAINS] = "reg_clk"

# Ports by interface: edge, and where along it
INTERFACES = [
    ("core clock",     r"clk",                                   "south", "southwest corner"),
    ("key link",       r"key_.*",                                "south", "west half"),
    ("verdict link",   r"verdict_.*",                            "south", "east half"),
    ("register port",  r"reg_.*",                                "east",  "below the macros"),
    ("reset and test", r"rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "west", "south half"),
]

# Tall and 2,048-binding arrangements: ports by interface, edge and layer
EDGE_INTERFACES = [
    ("core clock",     r"clk",                                   "south", "Metal2"),
    ("verdict link",   r"verdict_.*",                            "south", "Metal2"),
    ("key link",       r"key_.*",                                "south", "Metal2"),
    ("register port",  r"reg_.*",                                "east",  "Metal3"),
    ("reset and test", r"rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "west", "Metal3"),
]
# Macros of the single column from north to south
TALL_COLUMN_ORDER = [(way, word) for way in range(4) for word in range(2)]
DIE_SIZE_TOLERANCE = 0.005      # um
CLOCK_CORNER_SHARE = 0.05       # of the die width, from the southwest corner
# Detailed placement, repair and the clock tree move flops after the chains
# are stitched, so a chain may end a little farther from its pin than the
# flop that is nearest in the final layout.
CHAIN_END_SLACK = 10.0          # um


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1) if kind else "CORE", "pins": pins,
                             "spacer": bool(re.search(r"^\s*CLASS\s+CORE\s+SPACER\b", body, re.M))}
    return masters


def section(text, name):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)",
                                               text).groups()]
    rows = []
    for x, y, count_x, step_x in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+"
                                            r"STEP\s+(\d+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count_x) * float(step_x)) / units))
    steps = re.findall(r"^ROW\s.*?\bSTEP\s+(\d+)", text, re.M)
    site_width = float(steps[0]) / units if steps else 0.0
    tracks = re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M)
    components = {}
    for block in re.split(r"\n\s*-\s+", section(text, "COMPONENTS"))[1:]:
        name, master = block.split()[:2]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", block)
        status, x, y, orient = place.groups() if place else ("UNPLACED", "0", "0", "N")
        components[name.replace("\\", "")] = {"master": master, "status": status, "x": float(x) / units,
                                             "y": float(y) / units, "orient": orient}
    pins = {}
    pin_statements = {}
    for block in re.split(r"\n\s*-\s+", section(text, "PINS"))[1:]:
        name = block.split()[0]
        pin_statements[name] = " ".join(block.replace(";", " ").split())
        layer = re.search(r"LAYER\s+(\S+)", block)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        use = re.search(r"USE\s+(\w+)", block)
        if place:
            pins[name] = {"layer": layer.group(1) if layer else "", "x": float(place.group(1)) / units,
                          "y": float(place.group(2)) / units, "use": use.group(1) if use else "SIGNAL"}
    nets = {}
    for block in re.split(r"\n\s*-\s+", section(text, "NETS"))[1:]:
        name = block.split()[0]
        connections = block.split(" + ")[0]
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    wires = []
    for block in re.split(r"\n\s*-\s+", section(text, "SPECIALNETS"))[1:]:
        net = block.split()[0]
        for layer, width, shape, body in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s*(?:\+\s+SHAPE\s+(\w+))?\s*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                block):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", body)
            if len(points) < 2:
                continue
            (x0, y0), (x1, y1) = points[0], points[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            wires.append({"net": net, "layer": layer, "shape": shape or "", "width": float(width) / units,
                          "box": (min(float(x0), float(x1)) / units, min(float(y0), float(y1)) / units,
                                  max(float(x0), float(x1)) / units, max(float(y0), float(y1)) / units)})
    blockages = []
    for x0, y0, x1, y1 in re.findall(r"PLACEMENT[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)",
                                     section(text, "BLOCKAGES")):
        blockages.append(tuple(float(v) / units for v in (x0, y0, x1, y1)))
    supply = {}
    for block in re.split(r"\n\s*-\s+", section(text, "SPECIALNETS"))[1:]:
        supply[block.split()[0]] = sorted(" ".join(part.split()) for part in re.split(r"\+\s+ROUTED|\bNEW\b", block)[1:])
    return {"die": die, "rows": rows, "site_width": site_width, "tracks": tracks, "components": components,
            "pins": pins, "pin_statements": pin_statements, "nets": nets, "wires": wires, "blockages": blockages,
            "supply": supply}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def inside(box, outer, slack=0.001):
    return box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and \
        box[2] <= outer[2] + slack and box[3] <= outer[3] + slack


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_of(layout):
    rows = layout["rows"]
    if not rows:
        return None
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows))


def check_floorplan(report, floorplan, masters, settings, with_setting=True):
    core = core_of(floorplan)
    row_height = min(m["height"] for m in masters.values() if m["class"] == "CORE")
    if core is None:
        report.check("floorplan rows", False, "the floorplan has no rows")
        return
    core = (core[0], core[1], core[2], core[3] + row_height)
    area = 0.0
    for name, comp in floorplan["components"].items():
        master = masters.get(comp["master"])
        if master is None:
            report.check("floorplan cells", False, f"{name} has an unknown master {comp['master']}")
            return
        area += master["width"] * master["height"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    report.check("utilization at floorplan", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% of {core_area:.0f} um2 (target {UTILIZATION}% within {UTILIZATION_TOLERANCE})")
    if with_setting:
        setting = float(settings.get("CORE_UTILIZATION", "nan"))
        report.check("utilization setting", setting == UTILIZATION, f"CORE_UTILIZATION = {setting}")


def check_die(report, layout, settings):
    die = layout["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check("die aspect", abs(aspect - DIE_ASPECT) <= DIE_ASPECT_TOLERANCE,
                 f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.4f} (target {DIE_ASPECT})")
    setting = float(settings.get("DIE_ASPECT", "nan"))
    report.check("die aspect setting", setting == DIE_ASPECT, f"DIE_ASPECT = {setting}")


# Macros by way and word, or the first name that gives neither
def find_macros(layout, masters, settings):
    pattern = re.compile(settings["MACRO_NAMES"])
    macros = {}
    for name, comp in layout["components"].items():
        master = masters.get(comp["master"])
        if master and master["class"] == "BLOCK":
            match = pattern.search(name)
            if not match:
                return None, name
            width, height = master["width"], master["height"]
            macros[(int(match.group("way")), int(match.group("word")))] = dict(
                comp, name=name, box=(comp["x"], comp["y"], comp["x"] + width, comp["y"] + height))
    return macros, None


def check_macros(report, layout, masters, settings, plan_nets):
    core = core_of(layout)
    macros, unnamed = find_macros(layout, masters, settings)
    if unnamed:
        report.check("macro names", False, f"{unnamed} names no way and word")
        return None
    expected = {(way, word) for way in range(4) for word in range(2)}
    report.check("macros", set(macros) == expected, f"{len(macros)} macros, ways and words {sorted(macros)}")
    if set(macros) != expected:
        return None
    row_height = min(m["height"] for m in masters.values() if m["class"] == "CORE")
    core = (core[0], core[1], core[2], core[3] + row_height)
    top = max(m["box"][3] for m in macros.values())

    # Orientation, pins facing the channel
    wrong = [f"way {w} word {d} is {m['orient']}" for (w, d), m in macros.items()
             if m["orient"] != ("N" if d == 0 else "FS")]
    report.check("macro orientation", not wrong, "; ".join(wrong) or "word 0 R0 (pins south), word 1 MX (pins north)")

    # Columns, flush with the north and side edges
    faults = []
    for (way, word), macro in macros.items():
        if macro["status"] not in ("FIXED", "FIRM"):
            faults.append(f"way {way} word {word} is not fixed")
        if way < 2 and abs(macro["box"][0] - core[0]) > 0.01:
            faults.append(f"way {way} word {word} is off the west edge")
        if way >= 2 and abs(macro["box"][2] - core[2]) > 0.01:
            faults.append(f"way {way} word {word} is off the east edge")
        if not inside(macro["box"], core):
            faults.append(f"way {way} word {word} leaves the core")
    for column in ((0, 1), (2, 3)):
        column_top = max(macros[(w, d)]["box"][3] for w in column for d in range(2))
        if abs(column_top - core[3]) > 0.01 or macros[(column[0], 0)]["box"][3] != column_top:
            faults.append(f"the column of ways {column} is not flush with the north edge under way {column[0]}")
    names = list(macros.values())
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlap(a["box"], b["box"]):
                faults.append(f"{a['name']} overlaps {b['name']}")
    report.check("macro columns", not faults, "; ".join(faults) or
                 f"h0 ways west, h1 ways east, flush north at {top:.2f} um")

    # Channels between the words of each way
    channels = {}
    faults = []
    for way in range(4):
        word0, word1 = macros[(way, 0)], macros[(way, 1)]
        height = word0["box"][1] - word1["box"][3]
        if height <= 0:
            faults.append(f"way {way}: word 0 is not above word 1")
        channels[way] = (word0["box"][0], word1["box"][3], word0["box"][2], word0["box"][1])
        if plan_nets:
            pitch = float(settings["TRACK_PITCH_Y"])
            share = plan_nets / (2 * height / pitch) if height > 0 else 99
            if share > CHANNEL_TRACK_SHARE:
                faults.append(f"way {way}: {plan_nets} mouth nets take {share:.0%} of the tracks")
    central = macros[(2, 0)]["box"][0] - macros[(0, 0)]["box"][2]
    minimum = float(settings.get("CENTRAL_COLUMN_MIN", "0"))
    if central < minimum:
        faults.append(f"central column {central:.1f} um under {minimum} um")
    detail = ", ".join(f"way {w} {c[3] - c[1]:.2f} um" for w, c in channels.items())
    report.check("channels", not faults, "; ".join(faults) or f"{detail}; central column {central:.2f} um")
    return macros


def check_keepouts(report, layout, masters, settings, macros):
    halo = float(settings["MACRO_PIN_HALO"])
    side = float(settings["MACRO_HALO"])
    faults = []
    strips = []
    for (way, word), macro in macros.items():
        box = macro["box"]
        strip = (box[0], box[1] - halo, box[2], box[1]) if word == 0 else (box[0], box[3], box[2], box[3] + halo)
        strips.append(strip)
        if not any(inside(strip, blockage) for blockage in layout["blockages"]):
            faults.append(f"way {way} word {word} has no keep-out of {halo} um on its pin edge")
    crowded = []
    for name, comp in layout["components"].items():
        master = masters.get(comp["master"])
        if master is None or master["class"] == "BLOCK":
            continue
        box = (comp["x"], comp["y"], comp["x"] + master["width"], comp["y"] + master["height"])
        for macro in macros.values():
            grown = (macro["box"][0] - side, macro["box"][1] - side, macro["box"][2] + side, macro["box"][3] + side)
            if overlap(box, grown):
                crowded.append(name)
        for strip in strips:
            if overlap(box, strip):
                crowded.append(name)
    if crowded:
        faults.append(f"{len(crowded)} cells inside keep-outs, such as {crowded[0]}")
    report.check("macro keep-outs", not faults, "; ".join(faults) or
                 f"{halo} um on every pin edge, {side} um all round, no cell inside")


def check_pins(report, layout, macros):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    lowest_macro = min(m["box"][1] for m in macros.values()) if macros else die[3]
    edges = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edges[name] = min(distances, key=distances.get)
    faults = []
    counted = set()
    for interface, pattern, edge, where in INTERFACES:
        members = [name for name in edges if re.fullmatch(pattern, name)]
        counted.update(members)
        if not members:
            faults.append(f"{interface}: no port")
        for name in members:
            pin = layout["pins"][name]
            along_ok = {
                "southwest corner": pin["x"] < die[0] + 0.05 * width,
                "west half": pin["x"] < die[0] + width / 2,
                "east half": pin["x"] > die[0] + width / 2,
                "below the macros": pin["y"] < lowest_macro,
                "south half": pin["y"] < die[1] + height / 2,
            }[where]
            if edges[name] != edge or not along_ok:
                faults.append(f"{name} lies on the {edges[name]} edge at ({pin['x']:.1f}, {pin['y']:.1f}), "
                              f"not the {edge} edge, {where}")
    stray = sorted(set(edges) - counted)
    if stray:
        faults.append(f"{len(stray)} ports belong to no interface, such as {stray[0]}")
    report.check("pin sides", not faults, "; ".join(faults[:3]) + (f" (and {len(faults) - 3} more)"
                                                                  if len(faults) > 3 else "")
                 or f"{len(edges)} ports on their interfaces' edges")


def check_layers(report, layout, settings, macros):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    ok = low in SIGNAL_LAYERS and high == TOP_SIGNAL_LAYER and \
        SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    report.check("routing layers", ok, f"signals on {low} to {high} (allowed {SIGNAL_LAYERS[0]} to {TOP_SIGNAL_LAYER})")

    faults = []
    boxes = [m["box"] for m in macros.values()] if macros else []
    layers = defaultdict(int)
    for wire in layout["wires"]:
        layers[wire["layer"]] += 1
        if wire["layer"] == RAIL_LAYER and wire["shape"] == "FOLLOWPIN" or wire["shape"] == "DRCFILL":
            continue
        if wire["layer"] not in STRAP_LAYERS:
            faults.append(f"{wire['net']} strap on {wire['layer']}")
        elif wire["layer"] == "Metal5" and not any(inside(wire["box"], box, wire["width"]) for box in boxes):
            faults.append(f"{wire['net']} Metal5 strap off the macros at {wire['box'][:2]}")
    if not layout["wires"]:
        faults.append("no supply wires")
    summary = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    report.check("power layers", not faults, "; ".join(sorted(set(faults))[:3]) or
                 f"rails on Metal1, straps on Metal5 over the macros and TopMetal1 ({summary})")

    pitch_x, pitch_y = float(settings["TRACK_PITCH_X"]), float(settings["TRACK_PITCH_Y"])
    wrong = []
    for axis, start, step, layer in layout["tracks"]:
        if layer in SIGNAL_LAYERS:
            want = pitch_x if axis == "X" else pitch_y
            if abs(int(step) / 1000.0 - want) > 1e-6:
                wrong.append(f"{layer} {axis} {int(step) / 1000.0}")
    report.check("tracks", not wrong and layout["tracks"], ", ".join(wrong) or
                 f"Metal1 to Metal5 at {pitch_x} um in x and {pitch_y} um in y")


def check_chains(report, layout, masters, settings, chain_file):
    components = layout["components"]
    nets = layout["nets"]
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        master = masters.get(components[inst]["master"], {"pins": {}})
        return master["pins"].get(pin, ("INPUT", "SIGNAL"))[0]

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                return inst
        return None

    # Clock of a register, back through gates, buffers and inverters
    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for i, pin in nets.get(net, []) if i == "PIN"]
            if ports:
                return ports[0]
            source = driver(net)
            if source is None:
                return None
            net = pin_net.get((source, "CLK"), pin_net.get((source, "A")))
        return None

    flops = {name for name, comp in components.items()
             if "D" in masters.get(comp["master"], {"pins": {}})["pins"]
             and "CLK" in masters[comp["master"]]["pins"]}
    plain = sorted(name for name in flops if "SCD" not in masters[components[name]["master"]]["pins"])
    report.check("scan flops", not plain, f"{len(plain)} flops without scan, such as {plain[0]}" if plain
                 else f"all {len(flops)} flops are scan flops")

    # Cells with one signal input and one output pass a chain on
    def repeater(inst):
        pins = masters.get(components[inst]["master"], {"pins": {}})["pins"]
        signal = [(pin, info[0]) for pin, info in pins.items() if info[1] not in ("POWER", "GROUND")]
        return len(signal) == 2 and sorted(d for _, d in signal) == ["INPUT", "OUTPUT"]

    # Scan inputs and ports that a net reaches, through repeaters
    def reached(net):
        found, ports, todo, seen = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SCD":
                    found.append(inst)
                elif inst not in flops and direction(inst, pin) == "INPUT" and repeater(inst):
                    out = [p for p, info in masters[components[inst]["master"]]["pins"].items()
                           if info[0] == "OUTPUT"]
                    todo.append(pin_net.get((inst, out[0])))
        return found, ports

    # Walk each chain from its scan input to its scan output
    chains = {}
    faults = []
    sync = settings.get("SCAN_SYNC_FIRST_STAGE", "*.stage1*").replace(".", r"\.").replace("*", ".*")
    for index in sorted(CHAIN_CLOCKS):
        net = f"{settings['SCAN_IN_PORT']}[{index}]"
        target = f"{settings['SCAN_OUT_PORT']}[{index}]"
        members = []
        ended = False
        for _ in range(len(flops) + 1):
            found, ports = reached(net)
            if target in ports:
                ended = not found
                break
            if len(found) != 1:
                break
            members.append(found[0])
            net = pin_net.get((found[0], "Q"))
        chains[index] = members
        if not ended:
            faults.append(f"chain {index} does not reach {target}")
        clocks = {clock_of(flop) for flop in members}
        if not members:
            faults.append(f"chain {index} holds no flop")
        elif clocks != {CHAIN_CLOCKS[index]}:
            faults.append(f"chain {index} holds flops of {sorted(str(c) for c in clocks)}, "
                          f"not only {CHAIN_CLOCKS[index]}")
        if members and re.fullmatch(sync, members[-1]):
            faults.append(f"chain {index} ends on the synchronizer stage {members[-1]}")
    stitched = [flop for members in chains.values() for flop in members]
    if len(stitched) != len(set(stitched)):
        faults.append("a flop stands in two chains")
    missing = flops - set(stitched)
    if missing:
        faults.append(f"{len(missing)} flops are in no chain, such as {sorted(missing)[0]}")
    lengths = ", ".join(str(len(chains[i])) for i in sorted(chains))
    report.check("scan chains", not faults, "; ".join(faults[:3]) or
                 f"{len(chains)} chains of {lengths} flops, 0 to {CORE_CHAINS - 1} on clk, {CORE_CHAINS} on reg_clk")

    # The chain list written by the flow
    listed = defaultdict(list)
    for line in open(chain_file):
        if line.startswith("#") or not line.strip():
            continue
        index, clock, position, name = line.split()[:4]
        listed[int(index)].append(name.replace("\\", ""))
    same = all(listed.get(i) == chains[i] for i in chains) and set(listed) == set(chains)
    report.check("chain list", same, "matches the layout" if same else "differs from the layout")
    return chains


# ----------------------------------------------------------------------------
# Tall arrangement
# ----------------------------------------------------------------------------

def core_box(layout, masters):
    core = core_of(layout)
    if core is None:
        return None
    row_height = min(m["height"] for m in masters.values() if m["class"] == "CORE")
    return (core[0], core[1], core[2], core[3] + row_height)


def check_outline(report, layout, masters, settings, die_size, macros):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ok = abs(width - die_size[0]) <= DIE_SIZE_TOLERANCE and abs(height - die_size[1]) <= DIE_SIZE_TOLERANCE
    report.check("die size", ok, f"{width:.2f} x {height:.2f} um (target {die_size[0]:.2f} x {die_size[1]:.2f})")

    core = core_box(layout, masters)
    if core is None:
        report.check("core margins", False, "the layout has no rows")
        report.check("rows", False, "the layout has no rows")
        return

    # Margins snap up to whole sites and rows
    row_height = min(m["height"] for m in masters.values() if m["class"] == "CORE")
    margin = float(settings["CORE_MARGIN"])
    margins = {"west": core[0] - die[0], "south": core[1] - die[1], "east": die[2] - core[2],
               "north": die[3] - core[3]}
    wrong = [f"{edge} {value:.2f} um" for edge, value in margins.items()
             if not margin - 0.001 <= value < margin + row_height]
    listed = ", ".join(f"{edge} {value:.2f}" for edge, value in margins.items())
    report.check("core margins", not wrong,
                 f"margins {', '.join(wrong)} outside {margin} to {margin + row_height:.2f} um" if wrong else
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, margins {listed} um")

    # Rows fill the core between the macro halos, one row height apart, with
    # their ends snapped to whole sites
    rows = layout["rows"]
    halo = float(settings["MACRO_HALO"])
    site = layout["site_width"]
    grown = [(m["box"][0] - halo, m["box"][1] - halo, m["box"][2] + halo, m["box"][3] + halo)
             for m in macros.values()]
    faults = []
    short = 0
    for x, y, end in rows:
        spans = []
        free = core[0]
        for box in sorted(box for box in grown if box[1] < y + row_height and y < box[3]):
            if box[0] > free:
                spans.append((free, box[0]))
            free = max(free, box[2])
        if free < core[2]:
            spans.append((free, core[2]))
        if len(spans) != 1:
            faults.append(f"the macro halos leave {len(spans)} spans at y = {y:.2f} um, not one")
            continue
        first, limit = spans[0]
        if not first - 0.001 <= x < first + site - 0.001 or not limit - site - 0.001 < end <= limit + 0.001:
            faults.append(f"the row at y = {y:.2f} um runs from {x:.2f} to {end:.2f} um, "
                          f"not from {first:.2f} to {limit:.2f} um")
        short += end < core[2] - 0.001
    heights = sorted({row[1] for row in rows})
    steps = {round(upper - lower, 3) for lower, upper in zip(heights, heights[1:])}
    if len(heights) != len(rows):
        faults.append(f"{len(rows) - len(heights)} rows share a height with another")
    if steps - {round(row_height, 3)}:
        faults.append(f"rows stand {sorted(steps)} um apart, not {row_height} um")
    report.check("rows", not faults, "; ".join(faults[:3]) or
                 f"{len(rows)} rows {row_height} um apart, {short} of them ending at the macro halos")


def check_macro_column(report, layout, masters, settings, plan_nets):
    core = core_box(layout, masters)
    macros, unnamed = find_macros(layout, masters, settings)
    if unnamed:
        report.check("macro names", False, f"{unnamed} names no way and word")
        return None
    expected = set(TALL_COLUMN_ORDER)
    report.check("macros", set(macros) == expected, f"{len(macros)} macros, ways and words {sorted(macros)}")
    if set(macros) != expected or core is None:
        return None

    # Orientation, pins facing the channel
    wrong = [f"way {w} word {d} is {m['orient']}" for (w, d), m in macros.items()
             if m["orient"] != ("N" if d == 0 else "FS")]
    report.check("macro orientation", not wrong, "; ".join(wrong) or "word 0 R0 (pins south), word 1 MX (pins north)")

    # One column, flush with the north and east edges, way 0 on top
    faults = []
    for (way, word), macro in macros.items():
        if macro["status"] not in ("FIXED", "FIRM"):
            faults.append(f"way {way} word {word} is not fixed")
        if abs(macro["box"][2] - core[2]) > 0.01:
            faults.append(f"way {way} word {word} is off the east edge by {core[2] - macro['box'][2]:.2f} um")
        if not inside(macro["box"], core):
            faults.append(f"way {way} word {word} leaves the core")
    top = macros[TALL_COLUMN_ORDER[0]]["box"][3]
    if abs(top - core[3]) > 0.01:
        faults.append(f"way 0 word 0 ends at {top:.2f} um, not at the north edge")
    back_gap = float(settings["MACRO_BACK_GAP"])
    for upper, lower in zip(TALL_COLUMN_ORDER, TALL_COLUMN_ORDER[1:]):
        above, below = macros[upper]["box"], macros[lower]["box"]
        if below[3] > above[1] + 0.001:
            faults.append(f"way {lower[0]} word {lower[1]} is not below way {upper[0]} word {upper[1]}")
        elif lower[0] != upper[0] and abs(above[1] - below[3] - back_gap) > 0.01:
            faults.append(f"ways {upper[0]} and {lower[0]} stand {above[1] - below[3]:.2f} um apart, "
                          f"not {back_gap} um")
    names = list(macros.values())
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlap(a["box"], b["box"]):
                faults.append(f"{a['name']} overlaps {b['name']}")
    report.check("macro column", not faults, "; ".join(faults[:3]) or
                 f"ways 0 to 3 from the north, flush east at {core[2]:.2f} um and north at {top:.2f} um, "
                 f"{back_gap} um back to back")

    # Channels between the words of each way, and the logic column west of them
    faults = []
    heights = {}
    for way in range(4):
        height = macros[(way, 0)]["box"][1] - macros[(way, 1)]["box"][3]
        heights[way] = height
        if height <= 0:
            faults.append(f"way {way}: word 0 is not above word 1")
        elif plan_nets:
            share = plan_nets / (2 * height / float(settings["TRACK_PITCH_Y"]))
            if share > CHANNEL_TRACK_SHARE:
                faults.append(f"way {way}: {plan_nets} mouth nets take {share:.0%} of the tracks")
    column = min(m["box"][0] for m in macros.values()) - core[0]
    minimum = float(settings.get("CENTRAL_COLUMN_MIN", "0"))
    if column < minimum:
        faults.append(f"logic column {column:.1f} um under {minimum} um")
    detail = ", ".join(f"way {w} {h:.2f} um" for w, h in heights.items())
    report.check("channels", not faults, "; ".join(faults) or f"{detail}; logic column {column:.2f} um")
    return macros


# The south edge holds the verdict group west of the key group in the tall
# arrangement and east of it in the 2,048-binding one, where the verdict
# group also lies within the central column's span.
def check_edge_pins(report, layout, masters, macros, verdicts_first=True, verdict_span=None):
    die = layout["die"]
    core = core_box(layout, masters) or die
    foot = min(m["box"][1] for m in macros.values()) if macros else core[1]
    edges = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edges[name] = min(distances, key=distances.get)

    faults = []
    layers = []
    groups = {}
    for interface, pattern, edge, layer in EDGE_INTERFACES:
        members = [name for name in edges if re.fullmatch(pattern, name)]
        groups[interface] = members
        if not members:
            faults.append(f"{interface}: no port")
        for name in members:
            pin = layout["pins"][name]
            if edges[name] != edge:
                faults.append(f"{name} lies on the {edges[name]} edge at ({pin['x']:.1f}, {pin['y']:.1f}), "
                              f"not the {edge} edge")
            if pin["layer"] != layer:
                layers.append(f"{name} on {pin['layer'] or 'no layer'}, not {layer}")

    # Places along the edges
    for name in groups["core clock"]:
        if layout["pins"][name]["x"] > die[0] + CLOCK_CORNER_SHARE * (die[2] - die[0]):
            faults.append(f"{name} at x = {layout['pins'][name]['x']:.1f} um, away from the southwest corner")
    verdicts = [layout["pins"][name]["x"] for name in groups["verdict link"]]
    keys = [layout["pins"][name]["x"] for name in groups["key link"]]
    if verdicts_first and verdicts and keys and max(verdicts) >= min(keys):
        faults.append(f"verdict pins reach x = {max(verdicts):.1f} um, east of the first key pin at "
                      f"{min(keys):.1f} um")
    if not verdicts_first and verdicts and keys and max(keys) >= min(verdicts):
        faults.append(f"key pins reach x = {max(keys):.1f} um, east of the first verdict pin at "
                      f"{min(verdicts):.1f} um")
    if verdict_span:
        for name in groups["verdict link"]:
            x = layout["pins"][name]["x"]
            if not verdict_span[0] <= x <= verdict_span[1]:
                faults.append(f"{name} at x = {x:.1f} um, outside the central column's "
                              f"{verdict_span[0]:.2f} to {verdict_span[1]:.2f} um")
    for name in groups["register port"]:
        y = layout["pins"][name]["y"]
        if not core[1] <= y <= foot:
            faults.append(f"{name} at y = {y:.1f} um, outside {core[1]:.2f} to {foot:.2f} um")

    grouped = {name for members in groups.values() for name in members}
    stray = sorted(set(edges) - grouped)
    if stray:
        faults.append(f"{len(stray)} ports belong to no interface, such as {stray[0]}")
    if verdicts_first:
        order = "verdicts west of keys"
    else:
        order = "keys west of verdicts"
    if verdict_span:
        order += ", verdicts under the central column"
    report.check("pin sides", not faults, "; ".join(faults[:3]) + (f" (and {len(faults) - 3} more)"
                                                                  if len(faults) > 3 else "")
                 or f"{len(edges)} ports on their interfaces' edges, {order}, register port below the macros")
    report.check("pin layers", not layers, "; ".join(layers[:3]) + (f" (and {len(layers) - 3} more)"
                                                                    if len(layers) > 3 else "")
                 or "south edge on Metal2, east and west edges on Metal3")
    north = sorted(name for name, edge in edges.items() if edge == "north")
    more = f" and {len(north) - 3} more" if len(north) > 3 else ""
    report.check("north edge", not north, ", ".join(north[:3]) + more if north else "no port")


def check_chain_ends(report, layout, masters, settings, chains):
    components = layout["components"]

    def distance(name, pin):
        comp = components[name]
        master = masters[comp["master"]]
        return abs(comp["x"] + master["width"] / 2 - pin["x"]) + abs(comp["y"] + master["height"] / 2 - pin["y"])

    spare = settings.get("SPARE_PREFIX", "spare_")
    sync = settings.get("SCAN_SYNC_FIRST_STAGE", "*.stage1*").replace(".", r"\.").replace("*", ".*")
    taken = set()
    faults = []
    worst = 0.0
    for index in range(CORE_CHAINS):
        members = chains.get(index, [])
        pin = layout["pins"].get(f"{settings['SCAN_OUT_PORT']}[{index}]")
        if not members or pin is None:
            faults.append(f"chain {index} has no flop or no output pin")
            continue
        last = members[-1]
        free = [flop for chain in range(CORE_CHAINS) for flop in chains.get(chain, [])
                if flop not in taken and not flop.startswith(spare) and not re.fullmatch(sync, flop)]
        if not free:
            faults.append(f"chain {index} finds no flop that may end it")
            continue
        nearest = min(free, key=lambda flop: distance(flop, pin))
        excess = distance(last, pin) - distance(nearest, pin)
        worst = max(worst, excess)
        if last.startswith(spare) or re.fullmatch(sync, last):
            faults.append(f"chain {index} ends on {last}, which may not end a chain")
        elif excess > CHAIN_END_SLACK:
            faults.append(f"chain {index} ends {distance(last, pin):.1f} um from its pin, "
                          f"{excess:.1f} um farther than {nearest}")
        taken.add(last)
    report.check("chain ends", not faults, "; ".join(faults[:3]) or
                 f"chains 0 to {CORE_CHAINS - 1} end at most {worst:.1f} um farther from their pins "
                 f"than the nearest flop (slack {CHAIN_END_SLACK} um)")


# Standard cell area over the region, fill cells left out
def check_density(report, layout, masters, plan, limit, column="logic column"):
    unknown = sorted({comp["master"] for comp in layout["components"].values() if comp["master"] not in masters})
    for name, key in (("lower band", "lower_band"), (column, "central_column")):
        region = plan.get(key)
        if unknown or not region:
            report.check(f"{name} density", False,
                         f"unknown masters such as {unknown[0]}" if unknown else f"the plan gives no {key}")
            continue
        area = 0.0
        for comp in layout["components"].values():
            master = masters[comp["master"]]
            if master["class"] == "BLOCK" or master["spacer"]:
                continue
            width = min(comp["x"] + master["width"], region[2]) - max(comp["x"], region[0])
            height = min(comp["y"] + master["height"], region[3]) - max(comp["y"], region[1])
            if width > 0 and height > 0:
                area += width * height
        region_area = (region[2] - region[0]) * (region[3] - region[1])
        density = 100.0 * area / region_area
        report.check(f"{name} density", density <= limit,
                     f"{density:.1f}%, {area:.0f} of {region_area:.0f} um2 (limit {limit:g}%)")


def check_tall(report, floorplan, placed, masters, settings, plan, args):
    check_floorplan(report, floorplan, masters, settings, with_setting=False)
    check_outline(report, placed, masters, settings, args.die_size, find_macros(placed, masters, settings)[0] or {})
    macros = check_macro_column(report, placed, masters, settings, plan["channel"]["nets"])
    if macros:
        check_keepouts(report, placed, masters, settings, macros)
    check_edge_pins(report, placed, masters, macros or {})
    check_layers(report, placed, settings, macros)
    chains = check_chains(report, placed, masters, settings, args.chains)
    check_chain_ends(report, placed, masters, settings, chains)
    check_density(report, placed, masters, plan, args.density_limit)


# ----------------------------------------------------------------------------
# 2,048-binding arrangement
# ----------------------------------------------------------------------------

# Ways of each column from north to south
COLUMNS_2K = {"west": (0, 1), "east": (2, 3)}


def check_2k_macros(report, layout, masters, settings, plan, macros):
    core = core_box(layout, masters)
    master = settings["MACRO_MASTER"]
    wrong = sorted(m["name"] for m in macros.values() if m["master"] != master)
    size = masters.get(master)
    detail = f"{len(macros)} x {master}, {size['width']:.2f} x {size['height']:.2f} um" if size else \
        f"{master} is in no LEF file"
    report.check("macro master", not wrong and size is not None,
                 f"{len(wrong)} macros of another master, such as {wrong[0]}" if wrong else detail)

    # Each column from north to south: word 0, channel, word 1, back gap
    back_gap = float(settings["MACRO_BACK_GAP"])
    faults = []
    for ways in COLUMNS_2K.values():
        order = [(way, word) for way in ways for word in range(2)]
        for upper, lower in zip(order, order[1:]):
            above, below = macros[upper]["box"], macros[lower]["box"]
            if below[3] > above[1] + 0.001:
                faults.append(f"way {lower[0]} word {lower[1]} is not below way {upper[0]} word {upper[1]}")
            elif lower[0] != upper[0] and abs(above[1] - below[3] - back_gap) > 0.01:
                faults.append(f"ways {upper[0]} and {lower[0]} stand {above[1] - below[3]:.2f} um apart, "
                              f"not {back_gap} um")
    report.check("macro order", not faults, "; ".join(faults[:3]) or
                 f"ways 0 and 1 west and ways 2 and 3 east from the north, {back_gap} um back to back")

    # The plan's regions against the columns' inner edges and foot
    west = max(macros[(way, word)]["box"][2] for way in COLUMNS_2K["west"] for word in range(2))
    east = min(macros[(way, word)]["box"][0] for way in COLUMNS_2K["east"] for word in range(2))
    foot = min(m["box"][1] for m in macros.values())
    expected = {"central_column": (west, foot, east, core[3]), "lower_band": (core[0], core[1], core[2], foot)}
    faults = []
    for key, box in expected.items():
        region = plan.get(key)
        if not region:
            faults.append(f"the plan gives no {key}")
        elif any(abs(a - b) > 0.01 for a, b in zip(region, box)):
            faults.append(f"the plan's {key} is ({', '.join(f'{v:.2f}' for v in region)}), "
                          f"not ({', '.join(f'{v:.2f}' for v in box)})")
    column, band = expected["central_column"], expected["lower_band"]
    report.check("regions", not faults, "; ".join(faults) or
                 f"central column {column[2] - column[0]:.2f} x {column[3] - column[1]:.2f} um, "
                 f"lower band {band[2] - band[0]:.2f} x {band[3] - band[1]:.2f} um, as in the plan")
    return column


# The outline comes from the plan, which sizes it from the netlist
def check_2k(report, floorplan, placed, masters, settings, plan, args):
    check_floorplan(report, floorplan, masters, settings)
    die = plan.get("die") or [0.0, 0.0, 0.0, 0.0]
    check_outline(report, placed, masters, settings, (die[2] - die[0], die[3] - die[1]),
                  find_macros(placed, masters, settings)[0] or {})
    check_die(report, placed, settings)
    macros = check_macros(report, placed, masters, settings, plan["channel"]["nets"])
    column = None
    if macros:
        column = check_2k_macros(report, placed, masters, settings, plan, macros)
        check_keepouts(report, placed, masters, settings, macros)
    region = column or plan.get("central_column")
    check_edge_pins(report, placed, masters, macros or {}, verdicts_first=False,
                    verdict_span=(region[0], region[2]) if region else None)
    check_layers(report, placed, settings, macros)
    chains = check_chains(report, placed, masters, settings, args.chains)
    check_chain_ends(report, placed, masters, settings, chains)
    check_density(report, placed, masters, plan, args.density_limit, column="central column")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check_base_macros(report, layout, base, masters):
    def macros_of(design):
        return {name: (comp["x"], comp["y"], comp["orient"], comp["status"])
                for name, comp in design["components"].items()
                if masters.get(comp["master"], {}).get("class") == "BLOCK"}
    revised = macros_of(layout)
    held = macros_of(base)
    moved = [name for name in sorted(set(revised) | set(held)) if revised.get(name) != held.get(name)]
    report.check("macros as in base", bool(held) and not moved,
                 ", ".join(moved) or f"{len(held)} macros at the base layout's places and orientations")


# A layout that takes the base layout's place in the chip keeps its outline,
# rows, pins and supply grid exactly.
def check_base_footprint(report, layout, base):
    same = layout["die"] == base["die"] and sorted(layout["rows"]) == sorted(base["rows"])
    report.check("outline as in base", same,
                 f"die {layout['die'][2] - layout['die'][0]:.2f} x {layout['die'][3] - layout['die'][1]:.2f} um, "
                 f"{len(base['rows'])} rows" if same else
                 f"die {layout['die']} and {len(layout['rows'])} rows against {base['die']} and {len(base['rows'])}")
    revised, held = layout["pin_statements"], base["pin_statements"]
    differing = [name for name in sorted(set(revised) | set(held)) if revised.get(name) != held.get(name)]
    report.check("pins as in base", bool(held) and not differing,
                 f"{len(differing)} pins differ in name, layer, shape or place, such as {differing[0]}"
                 if differing else f"{len(held)} pins with the base layout's layers, shapes and places")
    changed = [name for name in sorted(set(layout["supply"]) | set(base["supply"]))
               if layout["supply"].get(name) != base["supply"].get(name)]
    shapes = sum(len(wiring) for wiring in base["supply"].values())
    report.check("grid as in base", bool(base["supply"]) and not changed,
                 ", ".join(changed) + " differ" if changed else
                 f"{len(base['supply'])} special nets, {shapes} shapes as in the base layout")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed and stitched layout")
    parser.add_argument("--floorplan-def", required=True, help="layout as the floorplan left it")
    parser.add_argument("--chains", required=True, help="chain list written by the flow")
    parser.add_argument("--settings", required=True, help="the flow's make file")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting that the layout took in place of the make file's")
    parser.add_argument("--plan", help="floorplan numbers, for the channel's net count")
    parser.add_argument("--base-def", help="signed-off layout that a revised layout keeps the macros of")
    parser.add_argument("--footprint", action="store_true",
                        help="hold the outline, rows, pins and grid to the base layout too")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--arrangement", choices=("base", "tall", "2k"), default="base",
                        help="targets of the base block's two macro columns, of the tall derivative's one "
                             "or of the 2,048-binding derivative's two")
    parser.add_argument("--die-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="outline of the tall arrangement, um")
    parser.add_argument("--density-limit", type=float,
                        help="highest placed density of the lower band and the logic or central column, "
                             "percent")
    args = parser.parse_args()
    if args.arrangement == "tall" and (not args.die_size or args.density_limit is None or not args.plan):
        parser.error("the tall arrangement needs --die-size, --density-limit and --plan")
    if args.arrangement == "2k" and (args.density_limit is None or not args.plan):
        parser.error("the 2k arrangement needs --density-limit and --plan")

    settings = read_settings(args.settings)
    for item in args.set:
        name, _, value = item.partition("=")
        if name not in settings:
            sys.exit(f"check_floorplan: --set names {name}, which the make file does not set")
        settings[name] = value
    masters = read_lef(args.lef)
    plan = {}
    plan_nets = 0
    if args.plan:
        import json
        plan = json.load(open(args.plan))
        plan_nets = plan["channel"]["nets"]
    report = Report()
    floorplan = read_def(args.floorplan_def)
    placed = read_def(args.placed)

    if args.arrangement == "tall":
        check_tall(report, floorplan, placed, masters, settings, plan, args)
    elif args.arrangement == "2k":
        check_2k(report, floorplan, placed, masters, settings, plan, args)
    else:
        check_floorplan(report, floorplan, masters, settings)
        check_die(report, placed, settings)
        macros = check_macros(report, placed, masters, settings, plan_nets)
        if macros:
            check_keepouts(report, placed, masters, settings, macros)
        check_pins(report, placed, macros or {})
        check_layers(report, placed, settings, macros)
        check_chains(report, placed, masters, settings, args.chains)
    if args.base_def:
        base = read_def(args.base_def)
        check_base_macros(report, placed, base, masters)
        if args.footprint:
            check_base_footprint(report, placed, base)
    elif args.footprint:
        report.check("footprint", False, "--footprint needs a base layout (--base-def)")

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
