#!/usr/bin/env python3
# ============================================================================
# bad_views.py : broken copies of hand-off views for the checks
# ============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import sys


def fail(message):
    print(f"bad_views: {message}", file=sys.stderr)
    sys.exit(1)


def worst_output(report, corner):
    """Output that the sign-off report names for the worst output setup slack."""
    with open(report) as handle:
        items = json.load(handle)["checks"]["slack"]["items"]
    for item in items:
        if item["name"] == f"output_setup/func/{corner}":
            return item["text"].rsplit(" to ", 1)[1]
    fail(f"{report} has no output setup item at {corner}")


def shift_arc(args):
    """Clock to output of one pin made later by args.shift ns."""
    pin = worst_output(args.report, args.corner)
    lines = open(args.view).read().split("\n")
    heads = [index for index, line in enumerate(lines) if re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line)]
    if len(heads) != 1:
        fail(f"{args.view} has {len(heads)} groups of pin {pin}")
    depth = 0
    arc = False
    table = False
    shifted = 0
    for index in range(heads[0], len(lines)):
        line = lines[index]
        if "timing()" in line:
            arc = False
        elif "timing_type : rising_edge;" in line:
            arc = True
        elif arc and re.match(r"\s*cell_(rise|fall)\(", line):
            table = True
        elif table and "}" in line:
            table = False
        elif table:
            lines[index] = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                  lambda number: f"{float(number.group()) + args.shift:.5f}", line)
            shifted += 1
        depth += line.count("{") - line.count("}")
        if depth <= 0:
            break
    if not shifted:
        fail(f"pin {pin} has no clock to output arc in {args.view}")
    open(args.out, "w").write("\n".join(lines))
    print(f"bad_views: {args.out}: clock to output of {pin} later by {args.shift} ns in {shifted} table rows")


def rename_pin(args):
    """One signal pin of the LEF under another name."""
    text = open(args.view).read()
    match = re.search(r"^  PIN (\S+)\n    DIRECTION INPUT ;\n    USE SIGNAL ;", text, re.M)
    if not match:
        fail(f"{args.view} has no signal input pin")
    pin = match.group(1)
    renamed = f"{pin}_renamed"
    text = text.replace(f"  PIN {pin}\n", f"  PIN {renamed}\n", 1).replace(f"  END {pin}\n", f"  END {renamed}\n", 1)
    open(args.out, "w").write(text)
    print(f"bad_views: {args.out}: pin {pin} renamed {renamed}")


def move_pin(args):
    """One signal pin of the LEF moved along its edge by args.shift um."""
    lines = open(args.view).read().split("\n")
    heads = [index for index, line in enumerate(lines)
             if re.match(r"  PIN \S+$", line) and index + 2 < len(lines) and lines[index + 2] == "    USE SIGNAL ;"]
    if not heads:
        fail(f"{args.view} has no signal pin")
    pin = lines[heads[0]].split()[1]
    moved = 0
    for index in range(heads[0], len(lines)):
        if lines[index] == f"  END {pin}":
            break
        match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)$", lines[index])
        if match:
            x0, y0, x1, y1 = (float(match.group(number)) for number in range(2, 6))
            # A pin drawn taller than wide sits on the south or north edge
            dx, dy = (args.shift, 0.0) if y1 - y0 > x1 - x0 else (0.0, args.shift)
            corners = " ".join(f"{value:.10g}" for value in (x0 + dx, y0 + dy, x1 + dx, y1 + dy))
            lines[index] = f"{match.group(1)}{corners}{match.group(6)}"
            moved += 1
    if not moved:
        fail(f"pin {pin} has no rectangle in {args.view}")
    open(args.out, "w").write("\n".join(lines))
    print(f"bad_views: {args.out}: pin {pin} moved {args.shift} um along its edge")


def mirror_pin(args):
    """One signal pin of the LEF mirrored onto the opposite edge of the die."""
    lines = open(args.view).read().split("\n")
    sizes = [re.match(r"\s*SIZE (\S+) BY (\S+) ;$", line) for line in lines]
    sizes = [match for match in sizes if match]
    if len(sizes) != 1:
        fail(f"{args.view} has {len(sizes)} SIZE lines")
    width, height = (float(value) for value in sizes[0].groups())
    heads = [index for index, line in enumerate(lines)
             if re.match(r"  PIN \S+$", line) and index + 2 < len(lines) and lines[index + 2] == "    USE SIGNAL ;"
             and (args.pin is None or line.split()[1] == args.pin)]
    if not heads:
        fail(f"{args.view} has no signal pin{' ' + args.pin if args.pin else ''}")
    pin = lines[heads[0]].split()[1]
    rectangles = []
    for index in range(heads[0], len(lines)):
        if lines[index] == f"  END {pin}":
            break
        match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)$", lines[index])
        if match:
            rectangles.append((index, match))
    if not rectangles:
        fail(f"pin {pin} has no rectangle in {args.view}")
    left = min(float(match.group(2)) for _, match in rectangles)
    bottom = min(float(match.group(3)) for _, match in rectangles)
    top = max(float(match.group(5)) for _, match in rectangles)
    if bottom <= 0 or top >= height:
        edges = ("south", "north") if bottom <= 0 else ("north", "south")
    else:
        edges = ("west", "east") if left <= 0 else ("east", "west")
    for index, match in rectangles:
        x0, y0, x1, y1 = (float(match.group(number)) for number in range(2, 6))
        if edges[0] in ("south", "north"):
            x0, y0, x1, y1 = x0, height - y1, x1, height - y0
        else:
            x0, y0, x1, y1 = width - x1, y0, width - x0, y1
        corners = " ".join(f"{round(value, 6):.10g}" for value in (x0, y0, x1, y1))
        lines[index] = f"{match.group(1)}{corners}{match.group(6)}"
    open(args.out, "w").write("\n".join(lines))
    print(f"bad_views: {args.out}: pin {pin} mirrored from the {edges[0]} edge to the {edges[1]} edge")


def change_rtl(args):
    """A copy of an RTL folder with a line added to its first file."""
    sources = sorted(glob.glob(os.path.join(args.view, "*.sv")))
    if not sources:
        fail(f"{args.view} holds no RTL")
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(args.view, args.out)
    changed = os.path.join(args.out, os.path.basename(sources[0]))
    with open(changed, "a") as handle:
        handle.write("// line added to a copy\n")
    print(f"bad_views: {changed}: a line added")


def drop_net(args):
    """Parasitics of one net left out."""
    dropped = None
    with open(args.view) as source, open(args.out, "w") as target:
        skipping = False
        for line in source:
            if dropped is None and line.startswith("*D_NET "):
                dropped = line.split()[1]
                skipping = True
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped is None:
        fail(f"{args.view} has no net")
    print(f"bad_views: {args.out}: parasitics of net {dropped} left out")


def rename_label(args):
    """One pin label of the GDS's top cell under another name."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.view)
    top = layout.top_cells()[0]
    labels = [shape for index in layout.layer_indexes() for shape in top.shapes(index).each()
              if shape.is_text() and shape.text.string not in ("VDD", "VSS")]
    if labels:
        text = labels[0].text
        old = text.string
        text.string = f"{old}_renamed"
        labels[0].text = text
        layout.update()
        layout.write(args.out)
        print(f"bad_views: {args.out}: label {old} renamed {old}_renamed")
        return
    fail(f"{args.view} has no pin label")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("liberty", help="shift the clock to output of the worst output")
    command.add_argument("--report", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--shift", type=float, default=0.5)
    command.set_defaults(run=shift_arc)

    command = commands.add_parser("lef", help="rename a signal pin")
    command.set_defaults(run=rename_pin)

    command = commands.add_parser("move", help="move a signal pin of the LEF along its edge")
    command.add_argument("--shift", type=float, default=5.0)
    command.set_defaults(run=move_pin)

    command = commands.add_parser("edge", help="mirror a signal pin of the LEF onto the opposite edge")
    command.add_argument("--pin", help="pin to mirror, by default the first signal pin")
    command.set_defaults(run=mirror_pin)

    command = commands.add_parser("rtl", help="add a line to the first file of an RTL folder")
    command.set_defaults(run=change_rtl)

    command = commands.add_parser("spef", help="leave out the first net")
    command.set_defaults(run=drop_net)

    command = commands.add_parser("gds", help="rename a pin label")
    command.set_defaults(run=rename_label)

    for command in commands.choices.values():
        command.add_argument("--out", required=True)
        command.add_argument("view")

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
