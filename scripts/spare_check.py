#!/usr/bin/env python3
# ============================================================================
# spare_check.py : spare cells of a layout against their plan
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, core_of, read_def, read_lef  # noqa: E402

SPARE_NAME = re.compile(r"^(?P<group>[a-z]+\d*)_(?P<role>[a-z]+?)(?P<index>\d+)$")
TIE_ROLES = {"tielow": "low", "tiehigh": "high"}


def counts(text):
    mix = {}
    for item in text:
        role, count = item.split("=")
        mix[role] = int(count)
    return mix


def mix_text(mix):
    return ", ".join(f"{role} {count}" for role, count in mix.items())


def lef_classes(paths):
    classes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            classes[name] = " ".join(kind.group(1).split()) if kind else "CORE"
    return classes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="layout under sign-off")
    parser.add_argument("--chains", required=True, help="chain list written by the flow")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--cells", nargs="+", required=True, help="ROLE=CELL for every role")
    parser.add_argument("--clusters", type=int, required=True, help="number of clusters")
    parser.add_argument("--cluster-mix", nargs="+", required=True, help="ROLE=COUNT of one cluster")
    parser.add_argument("--bank", nargs="+", action="append", default=[], help="NAME ROLE=COUNT ...")
    parser.add_argument("--tie-low", required=True, help="tie cell and pin, CELL/PIN")
    parser.add_argument("--tie-high", required=True, help="tie cell and pin, CELL/PIN")
    parser.add_argument("--fanout", type=int, required=True, help="fanout limit of a tie net")
    parser.add_argument("--reach", type=float, required=True, help="um along routable paths")
    parser.add_argument("--halo", type=float, required=True, help="macro halo, um")
    parser.add_argument("--grid", type=float, default=2.0, help="step of the reach search, um")
    parser.add_argument("--area-limit", type=float, required=True, help="percent of the core")
    parser.add_argument("--clock", required=True, help="clock port of the spare flops")
    parser.add_argument("--chain-count", type=int, required=True, help="chains 0 to N-1 are on the clock")
    parser.add_argument("--buffers", default="sg13g2_buf_*")
    parser.add_argument("--inverters", default="sg13g2_inv_*")
    parser.add_argument("--not-logic", nargs="+", default=["sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_tie*"],
                        help="cells that need no spare in reach, besides fill and tap classes")
    args = parser.parse_args()

    report = Report()
    masters = read_lef(args.lef)
    classes = lef_classes(args.lef)
    layout = read_def(args.layout)
    components = layout["components"]
    nets = layout["nets"]
    cells = dict(item.split("=") for item in args.cells)
    cluster_mix = counts(args.cluster_mix)
    banks = {bank[0]: counts(bank[1:]) for bank in args.bank}
    tie_cells = {"low": args.tie_low.split("/"), "high": args.tie_high.split("/")}

    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def pins_of(inst, direction):
        master = masters.get(components[inst]["master"], {"pins": {}})
        return [pin for pin, (way, use) in master["pins"].items()
                if way == direction and use not in ("POWER", "GROUND")]

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and pin in pins_of(inst, "OUTPUT"):
                return inst, pin
        return None

    # Spare cells by group and role
    groups = defaultdict(lambda: defaultdict(list))
    unnamed = []
    for name in components:
        if name.startswith(args.prefix):
            match = SPARE_NAME.match(name[len(args.prefix):])
            if match:
                groups[match.group("group")][match.group("role")].append(name)
            else:
                unnamed.append(name)

    # ------------------------------------------------------------------------
    # Count and mix
    # ------------------------------------------------------------------------

    def mix_faults(group, expected):
        faults = []
        roles = groups.get(group, {})
        for role, count in expected.items():
            found = roles.get(role, [])
            if len(found) != count:
                faults.append(f"{group} has {len(found)} {role}, not {count}")
            wrong = [name for name in found if components[name]["master"] != cells.get(role)]
            if wrong:
                faults.append(f"{wrong[0]} is {components[wrong[0]]['master']}, not {cells.get(role)}")
        extra = sorted(set(roles) - set(expected) - set(TIE_ROLES))
        if extra:
            faults.append(f"{group} holds cells of no role of its mix: {', '.join(extra)}")
        return faults

    clusters = sorted((name for name in groups if re.fullmatch(r"cluster\d+", name)), key=lambda n: int(n[7:]))
    faults = []
    if len(clusters) != args.clusters:
        faults.append(f"{len(clusters)} clusters, not {args.clusters}")
    for group in clusters:
        faults += mix_faults(group, cluster_mix)
    if unnamed:
        faults.append(f"{len(unnamed)} spare cells without group and role, such as {unnamed[0]}")
    report.check("spare clusters", not faults, "; ".join(faults[:3]) or
                 f"{len(clusters)} clusters, each of {mix_text(cluster_mix)}")

    faults = []
    for bank, mix in banks.items():
        if bank not in groups:
            faults.append(f"no bank {bank}")
        else:
            faults += mix_faults(bank, mix)
    stray = sorted(set(groups) - set(clusters) - set(banks))
    if stray:
        faults.append(f"spare groups outside the plan: {', '.join(stray)}")
    report.check("spare banks", not faults, "; ".join(faults[:3]) or
                 "; ".join(f"{bank} {sum(mix.values())} cells" for bank, mix in banks.items()))

    # ------------------------------------------------------------------------
    # Ties and open outputs
    # ------------------------------------------------------------------------

    def tie_level(net):
        source = driver(net)
        if source is None:
            return None
        for level, (cell, pin) in tie_cells.items():
            if components[source[0]]["master"] == cell and source[1] == pin:
                return level
        return None

    tie_faults = []
    input_faults = []
    output_faults = []
    tied_inputs = 0
    for group, roles in groups.items():
        loads = {"low": 0, "high": 0}
        for role, names in roles.items():
            if role in TIE_ROLES:
                continue
            for name in names:
                inputs = pins_of(name, "INPUT")
                if role == "flop":
                    wanted = {"D": "low", "RESET_B": "high"}
                else:
                    wanted = {pin: "low" for pin in inputs}
                for pin, level in wanted.items():
                    net = pin_net.get((name, pin))
                    found = tie_level(net) if net else None
                    if found != level:
                        input_faults.append(f"{name}/{pin} is {'on ' + net if net else 'open'}, not tied {level}")
                    else:
                        tied_inputs += 1
                        loads[level] += 1
                if role != "flop":
                    for pin in pins_of(name, "OUTPUT"):
                        net = pin_net.get((name, pin))
                        if net and len(nets[net]) > 1:
                            output_faults.append(f"{name}/{pin} drives {net}")
        for level, role in (("low", "tielow"), ("high", "tiehigh")):
            ties = roles.get(role, [])
            needed = math.ceil(loads[level] / args.fanout)
            if len(ties) != needed:
                tie_faults.append(f"{group} has {len(ties)} {role}, {needed} for {loads[level]} loads")
            for tie in ties:
                cell, pin = tie_cells[level]
                if components[tie]["master"] != cell:
                    tie_faults.append(f"{tie} is {components[tie]['master']}, not {cell}")
                    continue
                net = pin_net.get((tie, pin))
                fanout = len(nets.get(net, [])) - 1 if net else 0
                if fanout < 1 or fanout > args.fanout:
                    tie_faults.append(f"{tie} drives {fanout} loads (limit {args.fanout})")
    report.check("spare ties", not tie_faults, "; ".join(tie_faults[:3]) or
                 f"every tie net of 1 to {args.fanout} loads, as many ties as the limit needs")
    report.check("spare inputs tied", not input_faults, "; ".join(input_faults[:3]) or
                 f"{tied_inputs} inputs tied, flop D low and reset high")
    report.check("spare outputs open", not output_faults, "; ".join(output_faults[:3]) or
                 "no spare gate output drives a net")

    # ------------------------------------------------------------------------
    # Clock and scan
    # ------------------------------------------------------------------------

    # Back from the clock pin through buffers and inverters to a port
    def clock_source(name):
        net = pin_net.get((name, "CLK"))
        inversions = 0
        for _ in range(256):
            if net is None:
                return None, "an open clock pin"
            ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
            if ports:
                if inversions % 2:
                    return None, f"an inverted {ports[0]}"
                return ports[0], ""
            source = driver(net)
            if source is None:
                return None, f"{net}, which has no driver"
            master = components[source[0]]["master"]
            if fnmatch.fnmatch(master, args.inverters):
                inversions += 1
            elif not fnmatch.fnmatch(master, args.buffers):
                return None, f"{net}, driven by {source[0]} ({master})"
            inputs = pins_of(source[0], "INPUT")
            net = pin_net.get((source[0], inputs[0])) if len(inputs) == 1 else None
        return None, "a clock path of more than 256 cells"

    flops = sorted(name for roles in groups.values() for name in roles.get("flop", []))
    faults = []
    for name in flops:
        port, reason = clock_source(name)
        if port != args.clock:
            faults.append(f"{name} is clocked from {reason or port}, not from {args.clock} through buffers")
    report.check("spare clocks", bool(flops) and not faults, "; ".join(faults[:3]) or
                 f"{len(flops)} flops on ungated {args.clock} leaves")

    chain_of = {}
    for line in open(args.chains):
        if line.startswith("#") or not line.strip():
            continue
        index, clock, position, name = line.split()[:4]
        chain_of[name.replace("\\", "")] = (int(index), clock)
    faults = []
    for name in flops:
        if name not in chain_of:
            faults.append(f"{name} is in no chain")
            continue
        index, clock = chain_of[name]
        if index >= args.chain_count or clock != args.clock:
            faults.append(f"{name} is in chain {index} of {clock}")
        scan_in = pin_net.get((name, "SCD"))
        if scan_in is None or scan_in == pin_net.get((name, "Q")) or driver(scan_in) is None and \
                not any(inst == "PIN" for inst, _ in nets.get(scan_in, [])):
            faults.append(f"{name} has no scan input from its chain")
    report.check("spare scan", bool(flops) and not faults, "; ".join(faults[:3]) or
                 f"{len(flops)} flops in chains 0 to {args.chain_count - 1} of {args.clock}")

    # ------------------------------------------------------------------------
    # Area and reach
    # ------------------------------------------------------------------------

    def size(name):
        master = masters[components[name]["master"]]
        return master["width"], master["height"]

    core = core_of(layout)
    row_height = min(m["height"] for m in masters.values() if m["class"] == "CORE")
    core = (core[0], core[1], core[2], core[3] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    spare_names = [name for roles in groups.values() for names in roles.values() for name in names]
    spare_area = sum(w * h for w, h in map(size, spare_names))
    share = 100.0 * spare_area / core_area
    report.check("spare area", share < args.area_limit,
                 f"{len(spare_names)} cells, {spare_area:.0f} um2, {share:.2f}% of the core "
                 f"(limit {args.area_limit}%)")

    # Routable distance on a grid, around the macros and their halos, from
    # the centre of every group that holds the whole mix of a cluster
    step = args.grid
    columns = int(math.ceil((core[2] - core[0]) / step)) + 1
    rows = int(math.ceil((core[3] - core[1]) / step)) + 1
    blocked = bytearray(columns * rows)
    for name, comp in components.items():
        master = masters.get(comp["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        width, height = (master["width"], master["height"]) if comp["orient"] in ("N", "S", "FN", "FS") \
            else (master["height"], master["width"])
        i0 = max(0, int(math.floor((comp["x"] - args.halo - core[0]) / step)) + 1)
        i1 = min(columns - 1, int(math.ceil((comp["x"] + width + args.halo - core[0]) / step)) - 1)
        j0 = max(0, int(math.floor((comp["y"] - args.halo - core[1]) / step)) + 1)
        j1 = min(rows - 1, int(math.ceil((comp["y"] + height + args.halo - core[1]) / step)) - 1)
        for j in range(j0, j1 + 1):
            blocked[j * columns + i0:j * columns + i1 + 1] = b"\x01" * (i1 - i0 + 1)

    def node(x, y):
        i = min(columns - 1, max(0, int(round((x - core[0]) / step))))
        j = min(rows - 1, max(0, int(round((y - core[1]) / step))))
        return j * columns + i

    def center(name):
        width, height = size(name)
        comp = components[name]
        return comp["x"] + width / 2.0, comp["y"] + height / 2.0

    whole = [group for group, roles in groups.items()
             if all(len(roles.get(role, [])) >= count for role, count in cluster_mix.items())]
    distance = [-1] * (columns * rows)
    nearest = [-1] * (columns * rows)
    queue = deque()
    for number, group in enumerate(whole):
        members = [name for role, names in groups[group].items() for name in names]
        points = [center(name) for name in members]
        start = node(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        if blocked[start] or distance[start] >= 0:
            continue
        distance[start] = 0
        nearest[start] = number
        queue.append(start)
    while queue:
        current = queue.popleft()
        j, i = divmod(current, columns)
        for nxt, ok in ((current - 1, i > 0), (current + 1, i < columns - 1),
                        (current - columns, j > 0), (current + columns, j < rows - 1)):
            if ok and not blocked[nxt] and distance[nxt] < 0:
                distance[nxt] = distance[current] + 1
                nearest[nxt] = nearest[current]
                queue.append(nxt)

    spare_set = set(spare_names)
    skip = [pattern for pattern in args.not_logic]
    worst = (0.0, None, None)
    beyond = []
    logic = 0
    for name, comp in components.items():
        master = comp["master"]
        if name in spare_set or master not in masters or masters[master]["class"] == "BLOCK":
            continue
        if classes.get(master, "CORE") in ("CORE SPACER", "CORE WELLTAP") or \
                any(fnmatch.fnmatch(master, pattern) for pattern in skip):
            continue
        logic += 1
        place = node(*center(name))
        steps = distance[place]
        if steps < 0:
            beyond.append((float("inf"), name, None))
            continue
        length = steps * step
        if length > worst[0]:
            worst = (length, name, whole[nearest[place]])
        if length > args.reach:
            beyond.append((length, name, whole[nearest[place]]))
    if not whole:
        report.check("spare reach", False, "no group holds the whole mix of a cluster")
    elif beyond:
        beyond.sort(reverse=True)
        length, name, group = beyond[0]
        where = f"{length:.0f} um from {group}" if group else "cut off from every group"
        report.check("spare reach", False, f"{len(beyond)} of {logic} logic cells beyond {args.reach:.0f} um, "
                     f"such as {name} at {where}")
    else:
        report.check("spare reach", True, f"{logic} logic cells within {args.reach:.0f} um of one of {len(whole)} "
                     f"groups, at most {worst[0]:.0f} um ({worst[1]} to {worst[2]})")

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
