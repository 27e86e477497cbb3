#!/usr/bin/env python3
# ============================================================================
# mutant_draws.py : mutant check of each revision over several draws
# ============================================================================

import argparse
import csv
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

CHANGE = re.compile(r"^(?P<file>[^:]+):(?P<line>\d+): (?P<text>.*)$")
INSTANCE = re.compile(r"\b(u_[A-Za-z0-9_]+(?:\[\d+\])?(?:\.[A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?)*)")


def make_copy(root, folder, target):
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
            raise SystemExit(f"mutant draws: {name} missing from the checkout")
    os.makedirs(os.path.join(folder, "build"))
    if target:
        with open(os.path.join(folder, "make.log"), "w") as log:
            result = subprocess.run(["make", "--no-print-directory", target], cwd=folder,
                                    stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise SystemExit(f"mutant draws: make {target} failed in {folder}")


def run_draw(root, out, revision, seed, threads):
    target, config, variables = REVISIONS[revision]
    label = f"{revision}-seed{seed}" if seed else f"{revision}-signoff"
    folder = os.path.join(out, label)
    make_copy(root, folder, target)
    command = ["signoff", "run", config, "--only", "mutants", "-j", str(threads),
               "--out", "so"] + variables
    if seed:
        command += ["--seed", str(seed)]
    start = time.time()
    with open(os.path.join(folder, "signoff.log"), "w") as log:
        result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    return label, revision, seed, folder, result.returncode, seconds


def read_draw(folder):
    report_path = os.path.join(folder, "so", "report.json")
    table_path = os.path.join(folder, "so", "mutants", "mutants.csv")
    if not os.path.isfile(report_path) or not os.path.isfile(table_path):
        raise SystemExit(f"mutant draws: no report in {folder}/so")
    with open(report_path) as handle:
        report = json.load(handle)
    check = report["checks"].get("mutants")
    if check is None:
        raise SystemExit(f"mutant draws: no mutants check in {report_path}")
    items = {item["name"]: item for item in check["items"]}
    counts = {}
    for name in ("all", "control"):
        if name not in items:
            raise SystemExit(f"mutant draws: no '{name}' item in {report_path}")
        found = re.search(r"(\d+) of (\d+) caught", items[name]["text"])
        if not found:
            raise SystemExit(f"mutant draws: unparsed item '{items[name]['text']}'")
        counts[name] = (int(found.group(1)), int(found.group(2)), items[name]["status"])
    survivors = []
    with open(table_path) as handle:
        for row in csv.DictReader(handle):
            if row["verdict"] in ("caught", "equivalent", "proved", "set aside"):
                continue
            place = CHANGE.match(row["change"])
            if not place:
                raise SystemExit(f"mutant draws: unparsed change '{row['change']}'")
            instance = INSTANCE.search(place.group("text"))
            survivors.append({
                "number": row["number"],
                "draw": row["draw"],
                "verdict": row["verdict"],
                "file": place.group("file"),
                "line": place.group("line"),
                "instance": instance.group(1) if instance else "",
                "change": place.group("text"),
            })
    return counts, survivors, check["status"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revisions", nargs="+", default=list(REVISIONS))
    parser.add_argument("--seeds", nargs="+", type=int, default=list(range(1, 10)),
                        help="0 is the draw of a sign-off run, with no --seed")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default="build/draws")
    parser.add_argument("--summary-only", action="store_true")
    arguments = parser.parse_args()

    root = os.getcwd()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    draws = [(revision, seed) for revision in arguments.revisions for seed in arguments.seeds]
    for revision, _ in draws:
        if revision not in REVISIONS:
            raise SystemExit(f"mutant draws: unknown revision {revision}")

    results = []
    if arguments.summary_only:
        for revision, seed in draws:
            label = f"{revision}-seed{seed}" if seed else f"{revision}-signoff"
            results.append((label, revision, seed, os.path.join(out, label), 0, 0.0))
    else:
        start = time.time()
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(run_draw, root, out, revision, seed, arguments.threads)
                       for revision, seed in draws]
            for future in futures:
                results.append(future.result())
                label = results[-1][0]
                print(f"{label}: done in {results[-1][5]:.0f} s", flush=True)
        print(f"mutant draws: {len(draws)} draws in {time.time() - start:.0f} s")

    # Summary
    failed = 0
    summary_rows = []
    survivor_rows = []
    for label, revision, seed, folder, returncode, seconds in results:
        counts, survivors, status = read_draw(folder)
        all_caught, all_drawn, all_status = counts["all"]
        control_caught, control_drawn, control_status = counts["control"]
        if status != "pass":
            failed += 1
        summary_rows.append([revision, seed or "signoff", all_caught, all_drawn, all_status,
                             control_caught, control_drawn, control_status, f"{seconds:.0f}"])
        for survivor in survivors:
            survivor_rows.append([revision, seed or "signoff", survivor["number"], survivor["draw"],
                                  survivor["verdict"], survivor["instance"],
                                  survivor["file"] + ":" + survivor["line"], survivor["change"]])
        print(f"{label:18s} all {all_caught:2d}/{all_drawn} {all_status:4s}  "
              f"control {control_caught:2d}/{control_drawn} {control_status:4s}  "
              f"survivors {len(survivors)}")

    with open(os.path.join(out, "draws.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["revision", "seed", "all_caught", "all_drawn", "all_status",
                         "control_caught", "control_drawn", "control_status", "seconds"])
        writer.writerows(summary_rows)
    with open(os.path.join(out, "survivors.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["revision", "seed", "number", "draw", "verdict", "instance", "place", "change"])
        writer.writerows(survivor_rows)
    print(f"mutant draws: {len(summary_rows)} draws, {failed} below a bar, "
          f"{len(survivor_rows)} survivors; tables in {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
