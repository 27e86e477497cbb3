#!/usr/bin/env python3
# ============================================================================
# bad_views.py : broken copies of hand-off views for the checks
# ============================================================================

import argparse
import json
import re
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
