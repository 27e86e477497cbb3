#!/usr/bin/env python3
# ============================================================================
# fill_check.py : timing and clock limits with added wire capacitance
# ============================================================================

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import time

# Sign-off's names of the parasitics, which the clock report reads too
SPEF_NAMES = {"slow": "slow_1p08V_125C.spef", "fast": "fast_1p32V_m40C.spef"}

# Setup at the slow corner, hold at both
SESSIONS = [("slow", ["max", "min"]), ("fast", ["min"])]
CHECK_NAMES = {"max": "setup", "min": "hold"}
CLOCK_CORNERS = ["slow", "fast"]

C_UNIT = re.compile(rb"^\*C_UNIT[ \t]+(\S+)[ \t]+(\S+)[ \t]*\r?$", re.MULTILINE)


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"{text} is no finite number")
    return value


# ----------------------------------------------------------------------------
# Scaled parasitics
# ----------------------------------------------------------------------------

# The capacitance unit of the header scales every ground and coupling
# capacitance of every net alike, and nothing else changes.
def scale_spef(source, copy, percent):
    with open(source, "rb") as handle:
        text = handle.read()
    units = list(C_UNIT.finditer(text))
    if len(units) != 1:
        raise ValueError(f"{source} has {len(units)} C_UNIT lines, not one")
    unit = units[0]
    old = number(unit.group(1).decode())
    new = old * (1.0 + percent / 100.0)
    with open(copy, "wb") as handle:
        handle.write(text[:unit.start()])
        handle.write(b"*C_UNIT %s %s" % (("%.10g" % new).encode(), unit.group(2)))
        handle.write(text[unit.end():])
    return old, new, unit.group(2).decode()


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Outcome of a command (None when it ends with 0) and its run time
def run(command, log, environment, timeout):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout).returncode
            outcome = None if status == 0 else f"exit status {status}"
        except subprocess.TimeoutExpired:
            outcome = f"a time-out after {timeout} s"
    return outcome, time.monotonic() - start


# The scaled copies are deleted whatever happens to the runs.
def measure(args, folder, units, times):
    spefs = {corner: os.path.join(args.parasitics, name) for corner, name in SPEF_NAMES.items()}
    inputs = [args.layout] + list(spefs.values()) + [sdc for mode, sdc in args.sdc] \
        + args.slow_libraries + args.fast_libraries
    missing = [path for path in inputs if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        raise ValueError("missing or empty: " + " ".join(missing))
    if args.allowance < 0:
        raise ValueError(f"the allowance of {args.allowance:g}% must be 0 or more")
    os.symlink(os.path.abspath(args.layout), os.path.join(folder, "layout", os.path.basename(args.layout)))

    environment = dict(os.environ)
    sessions = {}
    try:
        for corner, source in spefs.items():
            units[corner] = scale_spef(source, os.path.join(folder, SPEF_NAMES[corner]), args.allowance)

        # One session for each mode and corner
        for mode, sdc in args.sdc:
            for corner, sides in SESSIONS:
                label = f"{mode}_{corner}"
                report = os.path.join(folder, f"timing_{label}.txt")
                log = os.path.join(folder, f"timing_{label}.log")
                libraries = args.slow_libraries if corner == "slow" else args.fast_libraries
                environment.update({
                    "FILL_DATABASE": os.path.abspath(args.layout),
                    "FILL_SPEF": os.path.join(folder, SPEF_NAMES[corner]),
                    "FILL_LIB_FILES": " ".join(libraries),
                    "FILL_SDC": os.path.abspath(sdc),
                    "FILL_SIDES": " ".join(sides),
                    "FILL_PATH_COUNT": str(args.group_paths),
                    "FILL_REPORT": report,
                })
                outcome, seconds = run(args.timer, log, environment, args.timeout)
                times.append((f"timing {mode} {corner}", seconds))
                sessions[(mode, corner)] = (outcome, report, log, sides)

        # Both corners in the one session of the clock report
        clock_log = os.path.join(folder, "clock.log")
        clock_outcome, seconds = run(args.clock, clock_log, dict(os.environ), args.timeout)
        times.append(("clock", seconds))
    finally:
        for name in SPEF_NAMES.values():
            path = os.path.join(folder, name)
            if os.path.exists(path):
                os.remove(path)
    return sessions, clock_outcome, clock_log


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Fields of the timing script's lines, which are tab-separated
def read_timing(report, sides):
    if not os.path.isfile(report):
        raise ValueError(f"no report {report}")
    figures = {"worst": {}, "paths": {side: [] for side in sides}}
    ended = False
    with open(report) as handle:
        for count, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            tag = fields[0]
            try:
                if ended:
                    raise ValueError("text after the end line")
                if tag == "annotation" and len(fields) == 3:
                    figures["unannotated"] = int(fields[1]) + int(fields[2])
                elif tag == "clocks" and len(fields) >= 2:
                    figures["clocks"] = fields[1:]
                elif tag == "worst" and len(fields) == 3 and fields[1] in sides:
                    figures["worst"][fields[1]] = number(fields[2])
                elif tag == "path" and len(fields) == 7 and fields[1] in sides:
                    side, slack, group, clock, endpoint, startpoint = fields[1:]
                    figures["paths"][side].append((number(slack), endpoint, clock, group, startpoint))
                elif tag == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError("unknown line")
            except ValueError as error:
                raise ValueError(f"{report} line {count} cannot be parsed ({error}): {line.strip()}")
    if not ended:
        raise ValueError(f"{report} has no end line")
    for key in ("unannotated", "clocks"):
        if key not in figures:
            raise ValueError(f"{report} has no {key} line")
    for side in sides:
        if side not in figures["worst"]:
            raise ValueError(f"{report} has no worst {side} slack")
    return figures


# Result, worst slack and endpoint, reasons, worst endpoints and the worst
# path of each path group and capture clock, at ports and at cell pins apart
def judge_timing(figures, side, path_count):
    paths = sorted(figures["paths"][side])
    reasons = []
    if figures["unannotated"] > 0:
        reasons.append(f"{figures['unannotated']} drivers have no parasitics or only some")
    if not paths:
        return "FAIL", None, "", reasons + ["no path found"], [], {}
    worst = figures["worst"][side]
    if abs(worst - paths[0][0]) > 0.0005:
        reasons.append(f"the worst slack {worst:.4f} ns and the worst path {paths[0][0]:.4f} ns disagree")
    by_group = {}
    for path in paths:
        kind = "pin" if "/" in path[1] else "port"
        by_group.setdefault((path[3], path[2], kind), path)
    captured = {clock for group, clock, kind in by_group}
    for clock in figures["clocks"]:
        if clock not in captured:
            reasons.append(f"no {CHECK_NAMES[side]} path is captured by {clock}")
    listed = []
    for path in paths:
        if path[1] not in [other[1] for other in listed]:
            listed.append(path)
    result = "FAIL" if reasons or worst < 0 else "PASS"
    return result, worst, paths[0][1], reasons, listed[:path_count], by_group


def judge_sessions(args, sessions, item, notes):
    for mode, _ in args.sdc:
        for corner, sides in SESSIONS:
            outcome, report, log, _ = sessions[(mode, corner)]
            problem = None
            if outcome:
                problem = f"the session ended with {outcome}, see {log}"
            else:
                try:
                    figures = read_timing(report, sides)
                except ValueError as error:
                    problem = str(error)
            for side in sides:
                name = f"{CHECK_NAMES[side]} {mode} {corner}"
                if problem:
                    item(name, "FAIL", None, "", [problem])
                    continue
                result, worst, endpoint, reasons, listed, by_group = judge_timing(figures, side, args.path_count)
                item(name, result, worst, endpoint, reasons, listed)
                for (group, clock, kind), path in sorted(by_group.items()):
                    notes.append((name, group, clock, kind, path[0], path[1]))


# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The clock report's lines for scripts, and its statement of the parasitics
def read_clock(report, folder):
    if not os.path.isfile(report):
        raise ValueError(f"no report {report}")
    with open(report) as handle:
        text = handle.read()
    if f"read from {folder}." not in text:
        raise ValueError(f"{report} was not timed with the parasitics of {folder}")
    figures = {"fails": [], "latest": {}}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) < 3 or fields[0] != "CLOCK":
            continue
        try:
            if fields[1] == "result" and len(fields) == 3:
                figures["result"] = fields[2]
            elif fields[1] == "fail":
                figures["fails"].append(" ".join(fields[2:]))
            elif len(fields) == 4 and fields[2] in ("insertion_max_ns", "skew_ns"):
                figures[(fields[1], fields[2])] = number(fields[3])
            elif len(fields) == 5 and re.fullmatch(r"latest_\d+_ns", fields[2]):
                figures["latest"].setdefault(fields[1], []).append((number(fields[3]), fields[4]))
        except ValueError as error:
            raise ValueError(f"{report} cannot be parsed ({error}): {line}")
    if figures.get("result") not in ("pass", "FAIL"):
        raise ValueError(f"{report} has no result line")
    return figures


def judge_clock(args, folder, clock_outcome, clock_log, item):
    report = os.path.join(folder, "layout", "reports", "clock.rpt")
    try:
        clock = read_clock(report, folder)
    except ValueError as error:
        ending = f" (the run ended with {clock_outcome}, see {clock_log})" if clock_outcome else ""
        for corner in CLOCK_CORNERS:
            item(f"clock clk {corner}", "FAIL", None, "", [str(error) + ending])
        return

    # A fault of the report names its corner, or else concerns the sinks or
    # the tree and counts at both corners.
    general = [fail for fail in clock["fails"] if fail.split()[0] not in CLOCK_CORNERS]
    if clock_outcome and clock["result"] == "pass":
        general.append(f"the clock report ended with {clock_outcome} but gives pass, see {clock_log}")
    reasons = {}
    details = {}
    for corner in CLOCK_CORNERS:
        reasons[corner] = general + [fail for fail in clock["fails"] if fail.split()[0] == corner]
        insertion = clock.get((corner, "insertion_max_ns"))
        skew = clock.get((corner, "skew_ns"))
        details[corner] = ""
        if insertion is None or skew is None:
            reasons[corner].append(f"no figures for the {corner} corner in {report}")
            continue
        if insertion > args.insertion_limit and not any("insertion" in reason for reason in reasons[corner]):
            reasons[corner].append(f"insertion delay {insertion:.3f} ns over {args.insertion_limit:.3f} ns")
        if skew > args.skew_limit and not any("skew" in reason for reason in reasons[corner]):
            reasons[corner].append(f"skew {skew:.3f} ns over {args.skew_limit:.3f} ns")
        details[corner] = (f"insertion {insertion:.3f} ns (limit {args.insertion_limit:.3f}), "
                           f"skew {skew:.3f} ns (limit {args.skew_limit:.3f})")
    if clock["result"] != "pass" and not any(reasons.values()):
        for corner in CLOCK_CORNERS:
            reasons[corner].append(f"the clock report gives FAIL, see {report}")

    for corner in CLOCK_CORNERS:
        listed = [(late, sink, "latest sink", "", "") for late, sink in clock["latest"].get(corner, [])]
        item(f"clock clk {corner}", "FAIL" if reasons[corner] else "PASS", None, details[corner],
             reasons[corner], listed[:args.path_count])


# ----------------------------------------------------------------------------
# Lines and report
# ----------------------------------------------------------------------------

def write_results(args, folder, items, notes, units, times):
    failed = [entry for entry in items if entry["result"] != "PASS"]
    lines = []
    for entry in items:
        figure = "" if entry["figure"] is None else f"{entry['figure']:8.3f} ns"
        lines.append(f"{entry['result']}  {entry['name']:<17} {figure:>11}  {entry['detail']}".rstrip())
        if entry["result"] != "PASS":
            lines += [f"      {reason}" for reason in entry["reasons"]]
            lines += [f"      {slack:8.3f}  {endpoint}  ({clock})" for slack, endpoint, clock, _, _ in entry["listed"]]
    summary = f"fill check: {len(failed)} of {len(items)} items failed with {args.allowance:g}% added wire capacitance"
    print("\n".join(lines))

    report = os.path.join(folder, "fill_margin.rpt")
    with open(report, "w") as handle:
        handle.write(f"Fill margin of {os.path.abspath(args.layout)}\n\n")
        handle.write(f"Wire capacitance, to ground and coupling, raised by {args.allowance:g}% over\n")
        handle.write(f"the parasitics in {os.path.abspath(args.parasitics)}:\n")
        for corner, (old, new, unit) in units.items():
            handle.write(f"  {corner:<5} C_UNIT {old:g} {unit} to {new:.6g} {unit}\n")
        handle.write("\nEach timing item is one session with that corner's Liberty alone.\n\n")
        handle.write("\n".join(lines) + "\n")
        if notes:
            handle.write("\nThe worst slack of each path group and capture clock, at output ports and\n")
            handle.write(f"at cell pins, among the {args.group_paths} worst endpoints of each group, is listed\n")
            handle.write("below.\n\n")
            handle.write(f"  {'item':<17} {'path group':<13} {'clock':<8} {'end':<5} {'slack (ns)':>10}  endpoint\n")
            for name, group, clock, kind, slack, endpoint in notes:
                handle.write(f"  {name:<17} {group:<13} {clock:<8} {kind:<5} {slack:10.3f}  {endpoint}\n")
        if times:
            handle.write("\nRun times (s):\n\n")
            for label, seconds in times:
                handle.write(f"  {label:<20} {seconds:6.1f}\n")
        handle.write(f"\n{summary}\n")
    print(f"{summary}, see {report}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Timing and clock limits with added wire capacitance")
    parser.add_argument("--allowance", type=float, required=True, help="added wire capacitance in percent")
    parser.add_argument("--layout", required=True, help="database of the layout")
    parser.add_argument("--parasitics", required=True, help="folder of the sign-off parasitics")
    parser.add_argument("--folder", required=True, help="work folder, emptied first")
    parser.add_argument("--sdc", nargs=2, action="append", metavar=("MODE", "FILE"), required=True)
    parser.add_argument("--slow-libraries", nargs="+", required=True)
    parser.add_argument("--fast-libraries", nargs="+", required=True)
    parser.add_argument("--timer", required=True, help="command that runs the timing script")
    parser.add_argument("--clock", required=True, help="command that runs the clock report")
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--path-count", type=int, default=5, help="endpoints listed for a failing item")
    parser.add_argument("--group-paths", type=int, default=100, help="paths timed in each path group")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    args = parser.parse_args()

    folder = os.path.abspath(args.folder)
    items = []
    notes = []
    units = {}
    times = []

    def item(name, result, figure, detail, reasons=(), listed=()):
        items.append({"name": name, "result": result, "figure": figure, "detail": detail,
                      "reasons": list(reasons), "listed": list(listed)})

    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "layout"))
    try:
        sessions, clock_outcome, clock_log = measure(args, folder, units, times)
    except (OSError, ValueError) as error:
        item("inputs", "FAIL", None, "", [str(error)])
    else:
        judge_sessions(args, sessions, item, notes)
        judge_clock(args, folder, clock_outcome, clock_log, item)
    return write_results(args, folder, items, notes, units, times)


if __name__ == "__main__":
    sys.exit(main())
