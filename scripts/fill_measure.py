#!/usr/bin/env python3
# ============================================================================
# fill_measure.py : wire capacitance that the metal fill adds
# ============================================================================

import argparse
import math
import pathlib
import re
import sys

CLASSES = ["SIGNAL", "CLOCK"]
CLASS_NAMES = {"SIGNAL": "signal", "CLOCK": "clock"}
C_UNIT = re.compile(rb"^\*C_UNIT[ \t]+(\S+)[ \t]+(\S+)[ \t]*\r?$", re.MULTILINE)

# Checks of the func mode: setup at the slow corner, hold at both
TIMING_CHECKS = [("setup", "slow", "max"), ("hold", "slow", "min"), ("hold", "fast", "min")]


def fail(message):
    print(f"fill_measure: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        return pathlib.Path(path).read_text(encoding="utf-8", errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Names are compared without the escapes that SPEF and the timer add
def plain(name):
    return name.replace("\\", "")


# Total capacitance of every net in a SPEF file, in pF
def spef_totals(path):
    names = {}
    totals = {}
    unit = None
    section = None
    with open(path, encoding="utf-8", errors="replace") as spef:
        for line in spef:
            if re.match(r"^\*[A-Z_]+\s*$", line):
                section = line.strip()
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                factor = {"PF": 1.0, "FF": 1e-3}.get(scale.upper())
                if factor is None:
                    fail(f"{path} has a capacitance unit of {scale}")
                unit = float(value) * factor
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: cannot parse {line.strip()}")
                if unit is None:
                    fail(f"{path} has no C_UNIT before its first net")
                name = plain(names.get(fields[1], fields[1]))
                totals[name] = float(fields[2]) * unit
            elif section == "*NAME_MAP":
                match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if match:
                    names[match.group(1)] = match.group(2)
    if not totals:
        fail(f"{path} has no nets")
    return totals


# Classes of the layout's nets, SIGNAL or CLOCK; power and ground are left out
def net_classes(path):
    found = {}
    for line in read_text(path).splitlines():
        fields = line.split(maxsplit=1)
        if len(fields) != 2:
            fail(f"{path}: cannot parse '{line}'")
        name = plain(fields[1])
        if name in found:
            fail(f"{path}: {name} is listed twice once escapes are removed")
        if fields[0] in CLASSES:
            found[name] = fields[0]
        elif fields[0] not in ("POWER", "GROUND"):
            fail(f"{path}: {name} is a {fields[0]} net, which the measurement does not class")
    return found


def fill_counts(path):
    counts = {}
    for line in read_text(path).splitlines():
        layer = line.split(maxsplit=1)[0]
        counts[layer] = counts.get(layer, 0) + 1
    return counts


# Wires that the extractor took in, from its log
def extracted_wires(path):
    counts = set(re.findall(r"RCX-0442\] +\d+% of (\d+) wires extracted", read_text(path)))
    if len(counts) != 1:
        fail(f"{path} does not give one count of extracted wires")
    return int(counts.pop())


# Capacitance of each class by wire layer, in fF
def layer_table(path):
    table = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in CLASSES:
            fail(f"{path}: cannot parse '{line}'")
        table[(fields[0], fields[1])] = float(fields[2])
    return table


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# Capacitance unit of a SPEF header, in pF
def header_unit(path):
    with open(path, "rb") as spef:
        header = spef.read(4096)
    units = C_UNIT.findall(header)
    if len(units) != 1 or units[0][1].upper() != b"PF":
        fail(f"{path} has no single C_UNIT line in PF in its header")
    return float(units[0][0])


# ----------------------------------------------------------------------------
# Corner copies of the filled extraction
# ----------------------------------------------------------------------------

# Sign-off derives each corner's parasitics from its nominal extraction by
# the capacitance unit alone. The filled extraction gets the same ratio.
def scale(arguments):
    corner = header_unit(arguments.signoff_corner)
    nominal = header_unit(arguments.signoff_nominal)
    with open(arguments.nominal, "rb") as spef:
        text = spef.read()
    units = list(C_UNIT.finditer(text))
    if len(units) != 1:
        fail(f"{arguments.nominal} has {len(units)} C_UNIT lines, not one")
    unit = units[0]
    if float(unit.group(1)) != nominal or unit.group(2).upper() != b"PF":
        fail(f"{arguments.nominal} has a C_UNIT of {unit.group(1).decode()} {unit.group(2).decode()}, "
             f"sign-off's nominal extraction {nominal:g} PF")
    value = float(unit.group(1)) * corner / nominal
    with open(arguments.out, "wb") as copy:
        copy.write(text[:unit.start()])
        copy.write(b"*C_UNIT %s PF" % ("%.10g" % value).encode())
        copy.write(text[unit.end():])
    print(f"fill_measure: C_UNIT {nominal:g} PF to {value:.10g} PF, as sign-off's {arguments.signoff_corner}")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Worst slack and endpoint of a report of the timing script, whose lines
# hold tab-separated fields
def read_timing(path, sides):
    worst = {}
    paths = {side: [] for side in sides}
    unannotated = None
    ended = False
    for count, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        try:
            if ended:
                raise ValueError("text after the end line")
            if fields[0] == "annotation" and len(fields) == 3:
                unannotated = int(fields[1]) + int(fields[2])
            elif fields[0] == "clocks" and len(fields) >= 2:
                pass
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] in sides:
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "path" and len(fields) == 7 and fields[1] in sides:
                paths[fields[1]].append((float(fields[2]), fields[5]))
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            fail(f"{path} line {count} cannot be parsed ({error}): {line}")
    if not ended or unannotated is None:
        fail(f"{path} has no end line or no annotation line")
    if unannotated:
        fail(f"{path}: {unannotated} drivers have no parasitics or only some")
    found = {}
    for side in sides:
        if side not in worst or not paths[side]:
            fail(f"{path} has no worst {side} slack or no {side} path")
        slack, endpoint = min(paths[side])
        if abs(slack - worst[side]) > 0.0005:
            fail(f"{path}: the worst {side} slack {worst[side]:.4f} ns and the worst path {slack:.4f} ns disagree")
        found[side] = (worst[side], endpoint)
    return found


# Paths of the path list, each with its data nets, and the clock nets
def read_paths(path, classes):
    text = read_text(path).splitlines()
    if not text or not text[0].startswith("# "):
        fail(f"{path} has no heading line")
    paths = []
    clocks = set()
    for line in text[1:]:
        fields = line.split()
        if fields[:1] == ["path"] and len(fields) == 4:
            paths.append({"slack": float(fields[1]), "start": fields[2], "end": fields[3], "nets": []})
            continue
        if len(fields) != 3 or fields[0] not in ("data", "clock"):
            fail(f"{path}: cannot parse '{line}'")
        kind, net_class, name = fields[0], fields[1], plain(fields[2])
        expected = "SIGNAL" if kind == "data" else "CLOCK"
        if net_class != expected or classes.get(name) != expected:
            fail(f"{path}: {name}, a {kind} net, is not a {expected} net of the extracted layout")
        if kind == "clock":
            clocks.add(name)
        elif not paths:
            fail(f"{path}: data net {name} before the first path")
        else:
            paths[-1]["nets"].append(name)
    if not paths or any(not entry["nets"] for entry in paths):
        fail(f"{path} has no path or a path without data nets")
    return text[0][2:], paths, clocks


def report(arguments):
    work = pathlib.Path(arguments.work)
    classes = net_classes(arguments.classes)
    counts = fill_counts(arguments.boxes)
    cases = ["none", "all"] + arguments.layers
    added = {"none": 0, "all": sum(counts.get(layer, 0) for layer in arguments.layers)}
    added.update({layer: counts.get(layer, 0) for layer in arguments.layers})

    # Every fill rectangle must reach the extractor
    totals = {}
    wires = {}
    for case in cases:
        totals[case] = spef_totals(work / f"{case}.spef")
        wires[case] = extracted_wires(work / f"{case}.log")
        missing = sorted(set(classes) - set(totals[case]))
        if missing:
            fail(f"{case}.spef lacks {len(missing)} nets of the layout, such as {missing[0]}")
    for case in cases[1:]:
        if added[case] == 0:
            fail(f"the fill list has no rectangle for the {case} extraction")
        if wires[case] - wires["none"] != added[case]:
            fail(f"the {case} extraction took {wires[case] - wires['none']} wires more than the one without fill, "
                 f"not the {added[case]} fill rectangles")

    # The extraction without fill must be sign-off's nominal one, or the
    # timing with fill would differ from sign-off's by more than the fill.
    signoff = spef_totals(arguments.signoff_nominal)
    missing = sorted(set(classes) - set(signoff))
    if missing:
        fail(f"{arguments.signoff_nominal} lacks {len(missing)} nets of the layout, such as {missing[0]}")
    deviation, deviant = max((abs(totals["none"][name] - signoff[name]), name) for name in classes)
    if deviation > 1e-6 + 1e-4 * signoff[deviant]:
        fail(f"net {deviant} has {1000 * totals['none'][deviant]:.3f} fF in the extraction without fill, "
             f"{1000 * signoff[deviant]:.3f} fF in {arguments.signoff_nominal}")

    def class_sum(case, net_class):
        return sum(totals[case][name] for name, found in classes.items() if found == net_class)

    for case in cases[1:]:
        if class_sum(case, "SIGNAL") <= class_sum("none", "SIGNAL"):
            fail(f"the fill of the {case} extraction raised no signal capacitance")

    lines = [f"Wire capacitance with the metal fill of the kit's generator taken as grounded, layout",
             f"{arguments.layout}, {arguments.fill_label}", ""]
    lines.append("The extraction without fill agrees with sign-off's nominal parasitics net by net")
    lines.append(f"(largest difference {1000 * deviation:.4f} fF, net {deviant}).")
    lines.append("")
    lines.append("Every fill rectangle was added to the layout as ground wiring, and the extractor")
    lines.append("took in exactly that many more wires than without fill:")
    lines.append("")
    lines.append(f"{'Extraction':<12} {'Rectangles':>10} {'Wires':>9}")
    for case in cases:
        lines.append(f"{case:<12} {added[case]:10d} {wires[case]:9d}")

    # Totals
    lines += ["", "Total wire capacitance of each class, ground and coupling (pF):", ""]
    lines.append(f"{'Nets':<8} {'Count':>6} {'Without':>9} {'With':>9} {'Added':>8} {'Increase':>9}")
    for net_class in CLASSES:
        count = sum(1 for found in classes.values() if found == net_class)
        before, after = class_sum("none", net_class), class_sum("all", net_class)
        lines.append(f"{CLASS_NAMES[net_class]:<8} {count:6d} {before:9.3f} {after:9.3f} {after - before:8.3f} "
                     f"{100 * (after - before) / before:8.2f}%")

    # Fill of one layer alone
    lines += ["", "Increase caused by the fill of one layer alone, over the capacitance without fill:", ""]
    lines.append(f"{'Fill layer':<10} {'Rectangles':>10} {'Signal (pF)':>12} {'Signal':>8} {'Clock (pF)':>11} {'Clock':>8}")
    sums = {net_class: 0.0 for net_class in CLASSES}
    for case in arguments.layers + ["all"]:
        row = []
        for net_class in CLASSES:
            before = class_sum("none", net_class)
            rise = class_sum(case, net_class) - before
            if case != "all":
                sums[net_class] += rise
            row.append(f"{rise:12.3f} {100 * rise / before:7.2f}%")
        label = "all layers" if case == "all" else case
        lines.append(f"{label:<10} {added[case]:10d} {row[0]} {row[1][1:]}")
    row = [f"{sums[net_class]:12.3f} {100 * sums[net_class] / class_sum('none', net_class):7.2f}%"
           for net_class in CLASSES]
    lines.append(f"{'sum above':<10} {'':10} {row[0]} {row[1][1:]}")

    # Capacitance of the wires on each layer
    tables = {case: layer_table(work / f"{case}.layers") for case in ("none", "all")}
    for case in tables:
        for net_class in CLASSES:
            listed = sum(value for (found, _), value in tables[case].items() if found == net_class) / 1000
            total = class_sum(case, net_class)
            if abs(listed - total) > 1e-3 * total:
                fail(f"the {case} layer table gives {listed:.3f} pF of {CLASS_NAMES[net_class]} wires, "
                     f"the SPEF {total:.3f} pF")
    wire_layers = sorted({layer for table in tables.values() for (_, layer) in table},
                         key=lambda name: (name.startswith("via:"), name))
    lines += ["", "Capacitance of the wires on each layer without and with all fill (pF). A segment that",
              "the extractor ends on a via is counted under via: and the via's lower layer, because",
              "its wire layer is not recorded.", ""]
    lines.append(f"{'Wire layer':<13} {'Signal':>9} {'with fill':>9} {'Increase':>9}"
                 f" {'Clock':>8} {'with fill':>9} {'Increase':>9}")
    for layer in wire_layers:
        row = []
        for net_class in CLASSES:
            before = tables["none"].get((net_class, layer), 0.0) / 1000
            after = tables["all"].get((net_class, layer), 0.0) / 1000
            rise = f"{100 * (after - before) / before:8.2f}%" if before > 0 else f"{'.':>9}"
            row.append(f"{before:9.3f} {after:9.3f} {rise}")
        lines.append(f"{layer:<13} {row[0]} {row[1][1:]}")

    # Nets of the worst setup paths
    heading, paths, clock_nets = read_paths(arguments.paths, classes)

    def spread(names):
        rises = []
        zero = 0
        for name in names:
            before, after = totals["none"][name], totals["all"][name]
            if before <= 0:
                zero += 1
                continue
            rises.append((100 * (after - before) / before, name))
        if not rises:
            fail("a group of nets has no net with capacitance")
        values = [rise for rise, _ in rises]
        worst = max(rises)
        return len(rises), zero, sum(values) / len(values), percentile(values, 0.95), worst

    data_nets = sorted({name for entry in paths for name in entry["nets"]})
    lines += ["", f"Increase of each net's total wire capacitance ({heading},", "func mode, slow corner):", ""]
    lines.append(f"{'Nets':<27} {'Count':>6} {'Mean':>7} {'95th':>7} {'Largest':>8}  Net with the largest")
    groups = [
        ("signal, on the data paths", data_nets),
        ("clock, on the clock paths", sorted(clock_nets)),
        ("signal, all", [name for name, found in classes.items() if found == "SIGNAL"]),
        ("clock, all", [name for name, found in classes.items() if found == "CLOCK"]),
    ]
    notes = []
    for label, names in groups:
        count, zero, mean, high, (largest, name) = spread(names)
        lines.append(f"{label:<27} {count:6d} {mean:6.2f}% {high:6.2f}% {largest:7.2f}%  {name}")
        if zero:
            notes.append(f"{zero} {label} nets have no wire capacitance and are left out.")
    lines += [""] + notes if notes else []

    # Data path of each of the worst paths
    rises = []
    for entry in paths:
        before = sum(totals["none"][name] for name in entry["nets"])
        after = sum(totals["all"][name] for name in entry["nets"])
        if before <= 0:
            fail(f"the path from {entry['start']} to {entry['end']} has no wire capacitance")
        rises.append((100 * (after - before) / before, before, after, entry))
    values = [rise for rise, _, _, _ in rises]
    largest, before, after, entry = max(rises, key=lambda item: item[0])
    lines += ["", "Increase of the wire capacitance of each path's data nets together, from the output",
              f"of the launching register or macro, or the input port, to the endpoint ({len(paths)} paths):", ""]
    lines.append(f"{'Mean':>7} {'95th':>7} {'Largest':>8}")
    lines.append(f"{sum(values) / len(values):6.2f}% {percentile(values, 0.95):6.2f}% {largest:7.2f}%")
    # Worst paths and the paths past the allowance
    by_slack = sorted(rises, key=lambda item: item[3]["slack"])
    lines += ["", f"Data path increase of the worst paths, and of the paths past the allowance of "
              f"{arguments.allowance:g}%:", ""]
    lines.append(f"{'Paths':<34} {'Count':>5} {'Mean':>7} {'Largest':>8} {'Least slack':>12}")
    for label, group in (("the 20 worst", by_slack[:20]), ("the 100 worst", by_slack[:100]),
                         (f"past {arguments.allowance:g}%", [item for item in rises if item[0] > arguments.allowance])):
        if group:
            values = [rise for rise, _, _, _ in group]
            least = min(item[3]["slack"] for item in group)
            lines.append(f"{label:<34} {len(group):5d} {sum(values) / len(values):6.2f}% {max(values):7.2f}% "
                         f"{least:9.4f} ns")
        else:
            lines.append(f"{label:<34} {0:5d} {'.':>7} {'.':>8} {'.':>12}")

    lines += ["", "The path with the largest increase:", ""]
    lines.append(f"  startpoint   {entry['start']}")
    lines.append(f"  endpoint     {entry['end']}")
    lines.append(f"  slack        {entry['slack']:.4f} ns without fill")
    lines.append(f"  data nets    {len(entry['nets'])}")
    lines.append(f"  capacitance  {1000 * before:.2f} fF without fill, {1000 * after:.2f} fF with fill")

    # Timing with the filled extraction
    timing = pathlib.Path(arguments.timing)
    units = {corner: header_unit(timing / f"filled_{corner}.spef") for corner in ("slow", "fast")}
    signoff_units = {corner: header_unit(spef) for corner, spef in
                     (("slow", arguments.signoff_slow), ("fast", arguments.signoff_fast))}
    figures = {}
    for case in ("signoff", "filled"):
        for corner in ("slow", "fast"):
            sides = ["max", "min"] if corner == "slow" else ["min"]
            figures.update({(case, corner, side): value for side, value in
                            read_timing(timing / f"{case}_{corner}.txt", sides).items()})
    lines += ["", "Worst slack of the func mode, one corner to a session with that corner's Liberty",
              "alone. Without fill the timing reads sign-off's parasitics. With fill it reads the",
              "extraction with all fill, whose C_UNIT is scaled as in sign-off's files",
              f"(slow {signoff_units['slow']:g} PF, fast {signoff_units['fast']:g} PF; the copies: "
              f"slow {units['slow']:g} PF, fast {units['fast']:g} PF).", ""]
    lines.append(f"{'Check':<11} {'Without fill':>12} {'With fill':>10} {'Change':>8}  Worst endpoint without / with fill")
    for check, corner, side in TIMING_CHECKS:
        without, without_end = figures[("signoff", corner, side)]
        with_fill, with_end = figures[("filled", corner, side)]
        lines.append(f"{check + ' ' + corner:<11} {without:9.4f} ns {with_fill:7.4f} ns {with_fill - without:+8.4f}"
                     f"  {without_end} / {with_end}")

    # Fill shapes and density
    lines += ["", read_text(arguments.fill_report).rstrip(), "", "Density after fill, by the kit's density rules", ""]
    lines.append(read_text(arguments.density_report).rstrip())
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n", encoding="utf-8")
    print(f"fill_measure: wrote {arguments.report}")


def main():
    parser = argparse.ArgumentParser(description="Wire capacitance that the metal fill adds")
    steps = parser.add_subparsers(dest="step", required=True)

    scaling = steps.add_parser("scale", help="corner copy of the filled extraction")
    scaling.add_argument("--nominal", required=True, help="the filled extraction")
    scaling.add_argument("--signoff-corner", required=True, help="sign-off's parasitics of the corner")
    scaling.add_argument("--signoff-nominal", required=True, help="sign-off's nominal parasitics")
    scaling.add_argument("--out", required=True)

    reporting = steps.add_parser("report", help="report of the measurement")
    reporting.add_argument("--work", required=True, help="folder of the extractions")
    reporting.add_argument("--layers", nargs="+", required=True, help="fill layers, each extracted alone")
    reporting.add_argument("--classes", required=True)
    reporting.add_argument("--boxes", required=True)
    reporting.add_argument("--paths", required=True, help="nets of the worst setup paths")
    reporting.add_argument("--timing", required=True, help="folder of the timing reports")
    reporting.add_argument("--signoff-nominal", required=True)
    reporting.add_argument("--signoff-slow", required=True)
    reporting.add_argument("--signoff-fast", required=True)
    reporting.add_argument("--fill-report", required=True)
    reporting.add_argument("--density-report", required=True)
    reporting.add_argument("--layout", required=True)
    reporting.add_argument("--fill-label", required=True)
    reporting.add_argument("--allowance", type=float, required=True, help="fill allowance in percent")
    reporting.add_argument("--report", required=True)

    arguments = parser.parse_args()
    if arguments.step == "scale":
        scale(arguments)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
