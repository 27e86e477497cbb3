#!/usr/bin/env python3
# ============================================================================
# four_state.py : file list of the four-state reset bench
# ============================================================================

import argparse
import json
import re
import shutil
import sys
from pathlib import Path


def drop_reset(source, target, register):
    """Copy an RTL file without the first assignment to one register, which is
    the one in its reset branch."""
    lines = source.read_text().splitlines(keepends=True)
    pattern = re.compile(rf"^\s*{re.escape(register)}\s*<=")
    for index, line in enumerate(lines):
        if pattern.match(line):
            print(f"{source.name}:{index + 1}: removed '{line.strip()}'")
            del lines[index]
            target.write_text("".join(lines))
            return
    sys.exit(f"{source}: no assignment to {register}")


def main():
    parser = argparse.ArgumentParser(description="File list of the four-state reset bench")
    parser.add_argument("--design", help="design description with the RTL file list")
    parser.add_argument("--netlist", help="netlist in place of the RTL")
    parser.add_argument("--bench", required=True, help="four-state testbench")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER",
                        help="simulate a copy of the RTL in which REGISTER of FILE has no reset")
    parser.add_argument("--out", required=True, help="folder of the run")
    args = parser.parse_args()
    if bool(args.design) == bool(args.netlist):
        sys.exit("give either --design or --netlist")

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Sources of the design
    if args.netlist:
        sources = [Path(args.netlist)]
    else:
        design = json.loads(Path(args.design).read_text())
        root = Path(args.design).parent
        sources = [root / name for name in design["files"]]
    if args.drop_reset:
        if args.netlist:
            sys.exit("--drop-reset applies to the RTL")
        name, register = args.drop_reset.split(":")
        copies = out_dir / "rtl"
        copies.mkdir(exist_ok=True)
        changed = False
        for index, source in enumerate(sources):
            target = copies / source.name
            if source.name == Path(name).name:
                drop_reset(source, target, register)
                changed = True
            else:
                shutil.copyfile(source, target)
            sources[index] = target
        if not changed:
            sys.exit(f"{name} is not a file of the design")

    missing = [str(path) for path in args.models + sources + [args.bench] if not Path(path).is_file()]
    if missing:
        sys.exit(f"missing: {' '.join(missing)}")
    files = [str(Path(path).absolute()) for path in args.models + sources + [args.bench]]
    (out_dir / "files.f").write_text("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
