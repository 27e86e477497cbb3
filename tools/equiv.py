#!/usr/bin/env python3
# ============================================================================
# equiv.py : eqcheck of a netlist against the RTL
# ============================================================================
"""Prove a netlist of ipsg equal to its RTL with eqcheck.

    tools/equiv.py OUT_DIR NETLIST STAGES_DIR [--scan]

Run from the repository root. --scan is for a netlist after scan insertion:
scan_en is held at 0 and scan_out is taken off both designs.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
STDCELL_LIBERTY = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SCAN_OUTPUTS = "scan_out"
WALL_SECONDS = 3600

# Kinds of reference findings that leave values of the RTL open. The proof
# still holds the netlist to every value of such an x, unless --x-dont-care
# lets an x of the RTL stand for any value.
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def drop_output(text, top, port):
    """Turn an output port of the top into an inner wire."""
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"equiv: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if names.count(port) != 1:
        sys.exit(f"equiv: port {port} not found once in the header of {top}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"equiv: declaration of output {port} not found")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("netlist")
    parser.add_argument("stages")
    parser.add_argument("--scan", action="store_true")
    parser.add_argument("--x-dont-care", action="store_true")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    args = parser.parse_args()

    design = json.load(open(args.design))
    liberty = [STDCELL_LIBERTY] + [f"{KIT}/sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib" for macro in design["macros"]]
    top = design["top"]
    for path in [args.netlist, args.stages, *design["files"], *liberty]:
        if not os.path.exists(path):
            sys.exit(f"equiv: missing input {path}")

    # eqcheck refuses paths through links and inputs in its own folder.
    work = os.path.realpath(args.out_dir)
    if os.path.commonpath([work, os.getcwd()]) == work:
        sys.exit(f"equiv: {args.out_dir} holds the working folder")
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Candidate
    text = open(args.netlist).read()
    if args.scan:
        text = drop_output(text, top, SCAN_OUTPUTS)
    with open(os.path.join(inputs, "net.v"), "w") as netlist:
        netlist.write(text)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # Reference
    command = [*args.gatesyn.split(), "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for library in liberty:
        command += ["--lib", library]
    if args.scan:
        command += ["--remove-port", SCAN_OUTPUTS]
    for folder in design.get("inc") or []:
        command += ["-I", folder]
    command += design["files"]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"equiv: the reference was not written, see {work}/ref.log")

    findings = [line.split()[0] for line in open(os.path.join(inputs, "ref.findings")) if line.strip()]
    x_kinds = sorted(set(findings) & set(X_FINDINGS))
    if x_kinds:
        print(f"equiv: the reference holds {', '.join(x_kinds)} (see {inputs}/ref.findings)")

    # Job
    clocks = [clock["port"] for clock in design["clocks"]]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [%s]" % ", ".join(f"'{library}'" for library in liberty),
        "mode: replace",
        f"golden_x: {'dont_care' if args.x_dont_care else 'free'}",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(f"'{clock}'" for clock in clocks),
        "hints: ['in/stages']",
        "threads: 4",
        f"budget_wall_s: {WALL_SECONDS}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Two asynchronous clocks: glitches and crossings are left to the
    # crossing checks of sign-off and to the testbench.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if args.scan:
        lines.append("constants: {scan_en: 0}")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # Proof
    start = time.monotonic()
    with open(os.path.join(work, "run.log"), "w") as log:
        result = subprocess.run([*args.eqcheck.split(), "--config", "job.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    verdict = [line.strip() for line in open(os.path.join(work, "run.log")) if "Verdict:" in line]
    print(verdict[-1] if verdict else "equiv: eqcheck gave no verdict")
    print(f"equiv: exit {result.returncode} after {seconds:.0f} s, log in {work}/run.log")
    with open(os.path.join(work, "result.txt"), "w") as summary:
        summary.write(f"exit {result.returncode}\nseconds {seconds:.0f}\n")
        summary.write((verdict[-1] if verdict else "no verdict") + "\n")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
