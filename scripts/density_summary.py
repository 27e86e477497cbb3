#!/usr/bin/env python3
# ============================================================================
# density_summary.py : table of the kit's density results
# ============================================================================

import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"density_summary: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        return pathlib.Path(path).read_text(encoding="utf-8", errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def only_file(folder, pattern):
    found = sorted(pathlib.Path(folder).glob(pattern))
    if len(found) != 1:
        fail(f"expected one {pattern} in {folder}, found {len(found)}")
    return found[0]


# Global density of each layer, from the table at the end of the rule log
def layer_densities(log):
    found = {}
    pattern = re.compile(r"^(\w+)\s+Density % =\s*([0-9.]+)%\s*\[(.*)\]\s*$")
    for line in log.splitlines():
        text = re.sub(r"^.*Memory Usage \(\d+K\) : ", "", line).strip()
        match = pattern.match(text)
        if not match:
            continue
        limits = dict(re.findall(r"(Min|Max) = ([0-9.]+)%", match.group(3)))
        found[match.group(1)] = (float(match.group(2)), limits.get("Min"), limits.get("Max"))
    missing = [layer for layer in LAYERS if layer not in found]
    if missing:
        fail(f"the rule log gives no density for {', '.join(missing)}")
    return found


# Markers of each rule, with the ratio and limit that each one carries
def markers(report_file):
    try:
        root = ElementTree.parse(report_file).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot parse {report_file}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report_file} has no item list")
    found = {}
    for item in items:
        rule = (item.findtext("category") or "").strip("'")
        values = " ".join(value.text or "" for value in item.iter("value"))
        ratio = re.search(r"ratio_percent\s*:\s*([0-9.]+)", values)
        limit = re.search(r"limit_percent\s*:\s*([0-9.]+) \((min|max)\)", values)
        window = "Local Density Window" in values
        if not rule or not ratio or not limit:
            fail(f"a marker of {report_file} has no rule, ratio or limit: {values[:120]}")
        found.setdefault(rule, []).append((float(ratio.group(1)), float(limit.group(1)), limit.group(2), window))
    return found


def main():
    parser = argparse.ArgumentParser(description="Table of the kit's density results")
    parser.add_argument("--log", required=True, help="output of the rule run, with its exit status line")
    parser.add_argument("--run-dir", required=True, help="folder that the rule run wrote")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    run_log = read_text(arguments.log)
    status = re.search(r"^density run exit status (\d+)$", run_log, re.MULTILINE)
    if not status:
        fail(f"{arguments.log} has no exit status line")
    status = int(status.group(1))
    if "Completed running Density checks." not in run_log:
        fail(f"the rule run did not complete (exit status {status})")
    rule_log = read_text(only_file(arguments.run_dir, "*_density.log"))
    report_file = only_file(arguments.run_dir, "*_density.lyrdb")

    densities = layer_densities(rule_log)
    found = markers(report_file)
    executed = re.findall(r"Executing rule (\S+)", rule_log)
    if not executed:
        fail("the rule log names no rule that ran")
    unknown = sorted(set(found) - set(executed))
    if unknown:
        fail(f"markers of rules that the log does not name: {', '.join(unknown)}")
    if (status == 1) != bool(found) or status not in (0, 1):
        fail(f"exit status {status} does not agree with {sum(map(len, found.values()))} markers")

    lines = ["Global density of each layer over the layout's extent", ""]
    lines.append(f"{'Layer':<10} {'Density':>8} {'Min':>7} {'Max':>7}  Result")
    for layer in LAYERS:
        density, low, high = densities[layer]
        result = "met"
        if low is not None and density < float(low):
            result = f"{float(low) - density:.2f} points below the minimum"
        elif high is not None and density > float(high):
            result = f"{density - float(high):.2f} points above the maximum"
        lines.append(f"{layer:<10} {density:7.2f}% {low or '.':>6}{'%' if low else ' '} "
                     f"{high or '.':>6}{'%' if high else ' '}  {result}")

    lines += ["", "Rules with markers", ""]
    lines.append(f"{'Rule':<8} {'Kind':<7} {'Limit':>10} {'Markers':>7} {'Worst':>8}  Gap")
    for rule in sorted(found):
        entries = found[rule]
        kind = "window" if entries[0][3] else "global"
        limit, side = entries[0][1], entries[0][2]
        worst = min(entry[0] for entry in entries) if side == "min" else max(entry[0] for entry in entries)
        gap = abs(limit - worst)
        lines.append(f"{rule:<8} {kind:<7} {side} {limit:5.1f}% {len(entries):7d} {worst:7.2f}%  {gap:.2f} points")

    met = [rule for rule in dict.fromkeys(executed) if rule not in found]
    lines += ["", f"Rules without markers: {', '.join(met)}"]
    lines.append(f"Rules run: {len(set(executed))}, with markers: {len(found)}, rule run exit status {status}")
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n", encoding="utf-8")


if __name__ == "__main__":
    main()
