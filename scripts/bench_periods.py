#!/usr/bin/env python3
# ============================================================================
# bench_periods.py : testbench of each revision at several core periods
# ============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

# Sources that a copy needs to build each revision's design
SOURCES = ["Makefile", "design.json", "rtl", "tb", "model", "tests", "eco", "signoff",
           "tools", "flow", "constraints", "scripts", "doc", "grade"]

# Revision, target that makes its design, configuration and its variables
REVISIONS = {
    "base":    (None, "signoff/ipsg.toml", []),
    "parity":  ("eco", "signoff/ipsg_eco.toml", []),
    "monitor": ("monitor", "signoff/ipsg_monitor.toml", ["-D", "copy=build/monitor"]),
}

PERIOD_ARGUMENT = re.compile(r"\+period_ns=([0-9.]+)")


def label(period):
    text = f"{period:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def folder_name(period):
    return "p" + f"{period:.3f}".replace(".", "_")


def make_copy(root, folder, period, patches):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in SOURCES:
        source = os.path.join(root, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(folder, name),
                            ignore=shutil.ignore_patterns("__pycache__"))
        elif os.path.isfile(source):
            shutil.copy2(source, folder)
        else:
            raise SystemExit(f"bench periods: {name} missing from the checkout")
    os.makedirs(os.path.join(folder, "build"))

    for patch in patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch"],
                                    cwd=folder, stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"bench periods: {patch} does not apply in {folder}:\n{result.stdout}")

    # Only the period of the first clock changes
    path = os.path.join(folder, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    design["clocks"][0]["period_ns"] = period
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def run_revision(folder, revision, threads):
    target, config, variables = REVISIONS[revision]
    out = f"so_{revision}"
    log_path = os.path.join(folder, f"{revision}.log")
    start = time.time()
    with open(log_path, "w") as log:
        if target:
            result = subprocess.run(["make", "--no-print-directory", target], cwd=folder,
                                    stdout=log, stderr=subprocess.STDOUT)
            if result.returncode != 0:
                return revision, None, time.time() - start, f"make {target} failed, see {log_path}"
        command = ["signoff", "run", config, "--only", "design,bench", "-j", str(threads),
                   "--out", out] + variables
        log.write(" ".join(command) + "\n")
        log.flush()
        subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    return revision, os.path.join(folder, out), time.time() - start, None


def read_result(out, period):
    """Returns (passed, runs, failing runs with their first failed check, problem)."""
    report_path = os.path.join(out, "report.json")
    if not os.path.isfile(report_path):
        return False, 0, [], f"no report in {out}"
    with open(report_path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    for name in ("design", "bench"):
        if name not in checks:
            return False, 0, [], f"no {name} check in {report_path}"
    if checks["design"]["status"] != "pass":
        return False, 0, [], "the design check failed"

    # Every run must have been given this period
    commands = glob.glob(os.path.join(out, "bench", "run.*.log.cmd"))
    if not commands:
        return False, 0, [], f"no bench runs in {out}/bench"
    for command in commands:
        with open(command) as handle:
            found = PERIOD_ARGUMENT.findall(handle.read())
        if len(found) != 1 or abs(float(found[0]) - period) > 1e-9:
            return False, 0, [], f"{os.path.basename(command)} ran at {found or 'no'} period, not {period}"

    items = [item for item in checks["bench"]["items"] if item["name"].startswith("run/")]
    if len(items) != len(commands):
        return False, 0, [], f"{len(items)} run items against {len(commands)} runs in {out}"
    failing = []
    for item in items:
        if item["status"] != "pass":
            name = item["name"][len("run/"):]
            name = re.sub(r",cases=[^,]*", "", name)
            found = re.search(r"CHECK FAIL[^;]*", item.get("text", ""))
            failing.append((name, found.group(0) if found else item.get("text", "")))
    passed = checks["bench"]["status"] == "pass" and not failing
    problem = None if passed or failing else "the bench check failed with every run passing"
    return passed, len(items), failing, problem


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--periods", nargs="+", type=float, default=[7.14, 6.4, 7.0, 6.67, 6.25, 6.0])
    parser.add_argument("--revisions", nargs="+", default=list(REVISIONS))
    parser.add_argument("--patch", action="append", default=[],
                        help="a patch applied to every copy, to show that a bad bench fails")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default="build/periods")
    arguments = parser.parse_args()

    for revision in arguments.revisions:
        if revision not in REVISIONS:
            raise SystemExit(f"bench periods: unknown revision {revision}")
    root = os.getcwd()
    out = os.path.abspath(arguments.out)
    patches = [os.path.abspath(patch) for patch in arguments.patch]
    os.makedirs(out, exist_ok=True)
    start = time.time()

    # Copies, one a period
    folders = {}
    for period in arguments.periods:
        folders[period] = os.path.join(out, folder_name(period))
        make_copy(root, folders[period], period, patches)

    # Revisions side by side
    results = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {(period, revision): pool.submit(run_revision, folders[period], revision, arguments.threads)
                   for period in arguments.periods for revision in arguments.revisions}
        for (period, revision), future in futures.items():
            _, folder, seconds, problem = future.result()
            if problem is None:
                passed, runs, failing, problem = read_result(folder, period)
            else:
                passed, runs, failing = False, 0, []
            results[(period, revision)] = (passed, runs, failing, problem, seconds)
            print(f"{label(period) + ' ns':9s} {revision:8s} {'PASS' if passed else 'FAIL'} in {seconds:.0f} s", flush=True)
    elapsed = time.time() - start

    # Table
    print()
    print(f"{'period':10s}" + "".join(f"{revision:18s}" for revision in arguments.revisions))
    failed = 0
    for period in arguments.periods:
        cells = []
        for revision in arguments.revisions:
            passed, runs, failing, problem, _ = results[(period, revision)]
            if passed:
                cells.append(f"PASS {runs} runs")
            else:
                failed += 1
                cells.append(f"FAIL {len(failing)} of {runs}" if runs else "FAIL")
        print(f"{label(period) + ' ns':10s}" + "".join(f"{cell:18s}" for cell in cells))
    print()
    for period in arguments.periods:
        for revision in arguments.revisions:
            passed, runs, failing, problem, _ = results[(period, revision)]
            if problem:
                print(f"{label(period)} ns {revision}: {problem}")
            for name, text in failing:
                print(f"{label(period)} ns {revision}: {name}: {text}")
    print(f"bench periods: {len(results)} benches, {failed} failed, {elapsed:.0f} s; copies in {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
