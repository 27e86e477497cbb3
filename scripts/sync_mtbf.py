#!/usr/bin/env python3
# ============================================================================
# sync_mtbf.py : synchronizer flop metastability and MTBF from the PDK
# ============================================================================

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

PDK = "ihp-sg13g2"
CELL = "sg13g2_sdfrbpq_1"
CELL_PINS = ["Q", "CLK", "D", "RESET_B", "SCD", "SCE", "VDD", "VSS"]

# Model section, supply, temperature and Liberty view of each corner
CORNERS = {
    "slow":    ("mos_ss", 1.08, 125, "sg13g2_stdcell_slow_1p08V_125C.lib"),
    "typical": ("mos_tt", 1.20, 25, "sg13g2_stdcell_typ_1p20V_25C.lib"),
}

# Events that can leave the first stage undecided
#   rise, fall: D changes near the clock edge
#   release:    RESET_B rises near the clock edge while D is tied high
EVENTS = ["rise", "fall", "release"]

# Synchronizer, clock, period (ns), event class
SYNCHRONIZERS = [
    ("u_reg_port.u_request_sync", "clk",     6.40, "data"),
    ("u_reg_port.u_request_sync", "clk",     7.14, "data"),
    ("u_reg_port.u_ack_sync",     "reg_clk", 20.0, "data"),
    ("u_core_reset",              "clk",     6.40, "reset"),
    ("u_core_reset",              "clk",     7.14, "reset"),
    ("u_reg_reset",               "reg_clk", 20.0, "reset"),
]

# Toggle rates
# An access holds the request level for at least three reg_clk periods and
# then low for at least four, and each level changes twice per access.
REG_PERIOD_NS = 20.0
ACCESS_PERIODS = 7
DATA_RATE = 2 / (ACCESS_PERIODS * REG_PERIOD_NS * 1e-9)

# Resets have no bound in the interface. One release per millisecond is far
# above any use of the block and is taken to keep the figure pessimistic.
RESET_RATE = 1e3

# Stimulus (ns)
# Ramps run rail to rail in 0.1 ns, 0.06 ns between 20 and 80%, which is the
# leaf clock transition of the placed layout.
RAMP = 0.1
FIRST_EDGE = 1.0
FALLING_EDGE = 1.6
EDGE = 2.5
STOP = 6.0
RESET_END = 0.3

# Wire on the first stage's Q (pF), beyond the pins of the second stage and
# of the next flop of the scan chain. The largest such net of the grade's
# routed layout (u_core_reset, 25 fF with both pins) sets it.
WIRE_LOAD = 0.020

# Search and fit
ROUND_POINTS = 3
COARSE_OFFSETS = [-0.1 + 0.1 * step for step in range(9)]
RESOLUTION = 1e-16
SWEEP_OFFSETS = [10 ** (-15 + 0.25 * step) for step in range(21)]
NOMINAL_OFFSET = 1e-9
MIN_R_SQUARED = 0.999
MIN_FIT_POINTS = 6

# Separate decks place the metastable point up to some 20 fs apart, because
# their time steps differ. The fit takes that shift of the sweep's deck as a
# third parameter, bounded by SHIFT_LIMIT. It ends where the delay is still
# 0.25 ns beyond the normal clock to Q, short of the bend towards it.
SHIFT_LIMIT = 1e-13
FIT_EXCESS = 0.25

SECONDS_PER_YEAR = 365.25 * 24 * 3600

MEASURE_LINE = re.compile(r"^(edge|final)(\d+)\s*=\s*([-+0-9.eE]+)")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def liberty_group(text, header):
    start = text.find(header)
    if start < 0:
        raise Failure(f"Liberty: no group '{header}'")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise Failure(f"Liberty: group '{header}' is not closed")


def liberty_children(text, keyword):
    groups = []
    position = text.find("{") + 1
    pattern = re.compile(keyword + r"\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return groups
        body = liberty_group(text[match.start():], match.group(0))
        groups.append((match.group(1).strip().strip('"'), body))
        position = match.start() + len(body)


def liberty_table(timing, name):
    body = liberty_group(timing, name + " (")
    numbers = re.findall(r'index_[12]\s*\("([^"]*)"\)', body)
    values = re.search(r"values\s*\((.*?)\);", body, re.S).group(1)
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
    index_1 = [float(v) for v in numbers[0].split(",")]
    index_2 = [float(v) for v in numbers[1].split(",")]
    return index_1, index_2, rows


def interpolate(table, first, second):
    index_1, index_2, rows = table

    def bracket(index, value):
        for i in range(len(index) - 2):
            if value < index[i + 1]:
                return i
        return len(index) - 2

    i = bracket(index_1, first)
    j = bracket(index_2, second)
    u = (first - index_1[i]) / (index_1[i + 1] - index_1[i])
    v = (second - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def liberty_figures(path, cell):
    if not os.path.isfile(path):
        raise Failure(f"Liberty: {path} not found")
    text = open(path).read()
    body = liberty_group(text, f"cell ({cell})")
    pins = {}
    for name, pin in liberty_children(body, "pin"):
        pins.setdefault(name, pin)
    for pin in ("Q", "D", "SCD"):
        if pin not in pins:
            raise Failure(f"Liberty: {cell} has no pin {pin}")

    def capacitance(pin):
        return float(re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pins[pin]).group(1))

    load = capacitance("D") + capacitance("SCD") + WIRE_LOAD
    clock = RAMP * 0.6

    # Clock to Q in functional mode
    delays = []
    transitions = []
    for _, timing in liberty_children(pins["Q"], "timing"):
        if 'related_pin : "CLK"' in timing and '"!SCE"' in timing:
            for edge in ("rise", "fall"):
                delays.append(interpolate(liberty_table(timing, f"cell_{edge}"), clock, load))
                transitions.append(interpolate(liberty_table(timing, f"{edge}_transition"), clock, load))
    if not delays:
        raise Failure(f"Liberty: no functional CLK to Q arc on {cell}")

    # Setup of D with Q's own transition
    setups = []
    for _, timing in liberty_children(pins["D"], "timing"):
        if "timing_type : setup_rising" in timing:
            for edge in ("rise", "fall"):
                setups.append(interpolate(liberty_table(timing, f"{edge}_constraint"), max(transitions), clock))
    if not setups:
        raise Failure(f"Liberty: no setup arc on {cell} D")

    return {"load_pf": load, "clock_to_q_ns": max(delays), "setup_ns": max(setups),
            "q_transition_ns": max(transitions)}


# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

def ramp(start_level, end_level, at):
    low = at - RAMP / 2
    return f"pwl(0 {start_level} {low:.12f}n {start_level} {low + RAMP:.12f}n {end_level})"


def write_deck(path, corner, cell, event, offsets, load):
    models, supply, temperature, _ = CORNERS[corner]
    root = os.path.join(os.environ["PDK_ROOT"], PDK)
    clock = (f"pwl(0 0 {FIRST_EDGE - RAMP / 2}n 0 {FIRST_EDGE + RAMP / 2}n {supply} "
             f"{FALLING_EDGE - RAMP / 2}n {supply} {FALLING_EDGE + RAMP / 2}n 0 "
             f"{EDGE - RAMP / 2}n 0 {EDGE + RAMP / 2}n {supply})")
    lines = [
        f"* {cell} {event} near the clock edge, {corner} corner",
        f".lib {root}/libs.tech/ngspice/models/cornerMOSlv.lib {models}",
        f".include {root}/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
        f".temp {temperature}",
        ".options reltol=1e-5 abstol=1e-13 vntol=1e-8 method=gear",
        ".options minbreak=1e-14",
        "",
        f"vsupply vdd 0 {supply}",
        f"vclock clk 0 {clock}",
    ]
    if event != "release":
        lines.append(f"vreset reset_b 0 pwl(0 0 {RESET_END}n 0 {RESET_END + RAMP}n {supply})")

    # Offsets in ns, positive before the edge
    for index, offset in enumerate(offsets):
        at = EDGE - offset
        if event == "rise":
            data, reset = ramp(0, supply, at), "reset_b"
        elif event == "fall":
            data, reset = ramp(supply, 0, at), "reset_b"
        else:
            data, reset = f"dc {supply}", f"r{index}"
            lines.append(f"vreset{index} r{index} 0 {ramp(0, supply, at)}")
        lines.append(f"vdata{index} d{index} 0 {data}")
        lines.append(f"xflop{index} q{index} clk d{index} {reset} 0 0 vdd 0 {cell}")
        lines.append(f"cload{index} q{index} 0 {load}p")

    lines += ["", f".tran 2p {STOP}n"]
    direction = "fall" if event == "fall" else "rise"
    for index in range(len(offsets)):
        lines.append(f".meas tran edge{index} when v(q{index})={supply / 2} {direction}=last")
        lines.append(f".meas tran final{index} find v(q{index}) at={STOP - 0.1}n")
    lines.append(".end")
    with open(path, "w") as deck:
        deck.write("\n".join(lines) + "\n")


def simulate(folder, name, corner, cell, event, offsets, load):
    deck = os.path.join(folder, name + ".sp")
    log = os.path.join(folder, name + ".log")
    write_deck(deck, corner, cell, event, offsets, load)
    environment = dict(os.environ, PDK=PDK, OMP_NUM_THREADS="1")
    with open(log, "w") as output:
        status = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder, env=environment,
                                stdout=output, stderr=subprocess.STDOUT, timeout=600).returncode
    text = open(log).read()
    problems = [line for line in text.splitlines()
                if re.search(r"error|too small|aborted|unknown|not found|could not", line, re.I)
                and "measure" not in line and "out of interval" not in line]
    if status != 0 or problems:
        raise Failure(f"simulation {name} failed (status {status}): {problems[0] if problems else 'see ' + log}")

    # Decision and clock-to-Q of each flop
    supply = CORNERS[corner][1]
    edges = {}
    finals = {}
    for match in map(MEASURE_LINE.match, text.splitlines()):
        if match:
            table = edges if match.group(1) == "edge" else finals
            table[int(match.group(2))] = float(match.group(3))
    results = []
    for index in range(len(offsets)):
        if index not in finals:
            raise Failure(f"simulation {name}: no final level of flop {index}, see {log}")
        level = finals[index]
        if supply * 0.1 < level < supply * 0.9:
            raise Failure(f"simulation {name}: flop {index} still undecided at the end ({level:.3f} V)")
        taken = level < supply / 2 if event == "fall" else level > supply / 2
        if taken and index not in edges:
            raise Failure(f"simulation {name}: flop {index} changed but its edge was not measured")
        delay = edges[index] * 1e9 - EDGE if taken else None
        results.append((taken, delay))
    return results


# ----------------------------------------------------------------------------
# Metastable point, sweep and fit
# ----------------------------------------------------------------------------

def line_fit(points, shift):
    count = len(points)
    xs = [math.log(offset + shift) for offset, _ in points]
    ys = [delay for _, delay in points]
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    sxx = sum((x - mean_x) ** 2 for x in xs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    syy = sum((y - mean_y) ** 2 for y in ys)
    if sxx == 0 or syy == 0:
        return 0.0, mean_y, 0.0, shift
    slope = sxy / sxx
    return slope, mean_y - slope * mean_x, sxy * sxy / (sxx * syy), shift


def characterize(folder, corner, cell, event, load):
    os.makedirs(folder, exist_ok=True)

    # The PDK's own start-up file, limited to one thread per simulator
    shutil.copy(os.path.join(os.environ["PDK_ROOT"], PDK, "libs.tech/ngspice/.spiceinit"), folder)
    with open(os.path.join(folder, ".spiceinit"), "a") as startup:
        startup.write("set num_threads=1\n")
    tag = f"{corner}_{event}"

    # Bisection
    results = simulate(folder, f"{tag}_round0", corner, cell, event, COARSE_OFFSETS, load)
    offsets = COARSE_OFFSETS
    taken = [result[0] for result in results]
    round_number = 0
    while True:
        changes = sum(1 for a, b in zip(taken, taken[1:]) if a != b)
        if changes != 1 or taken[0] or not taken[-1]:
            raise Failure(f"{tag}: round {round_number} does not change from held to taken exactly once "
                          f"(offsets {offsets[0]:.9f} to {offsets[-1]:.9f} ns)")
        first = taken.index(True)
        late, early = offsets[first - 1], offsets[first]
        if (early - late) * 1e-9 < RESOLUTION:
            break
        round_number += 1
        step = (early - late) / (ROUND_POINTS + 1)
        inside = [late + step * (k + 1) for k in range(ROUND_POINTS)]
        results = simulate(folder, f"{tag}_round{round_number}", corner, cell, event, inside, load)
        offsets = [late] + inside + [early]
        taken = [False] + [result[0] for result in results] + [True]
    metastable = (late + early) / 2

    # Sweep on the side that takes the new value
    sweep = [metastable + offset * 1e9 for offset in SWEEP_OFFSETS] + [metastable + NOMINAL_OFFSET * 1e9]
    results = simulate(folder, f"{tag}_sweep", corner, cell, event, sweep, load)
    if not all(result[0] for result in results):
        raise Failure(f"{tag}: a flop of the sweep kept its old value")
    nominal = results[-1][1]
    points = [(offset, result[1]) for offset, result in zip(SWEEP_OFFSETS, results[:-1])
              if result[1] >= nominal + FIT_EXCESS]
    if len(points) < MIN_FIT_POINTS:
        raise Failure(f"{tag}: {len(points)} points beyond the normal delay, fewer than {MIN_FIT_POINTS}")

    # Least squares of delay against log offset, for each trial shift
    shifts = [0.0] + [sign * 10 ** (exponent / 20) for sign in (1, -1) for exponent in range(-360, -259)]
    fits = [line_fit(points, shift) for shift in shifts if points[0][0] + shift > 0]
    slope, intercept, r_squared, shift = max(fits, key=lambda fit: fit[2])
    if slope >= 0 or r_squared < MIN_R_SQUARED or abs(shift) >= SHIFT_LIMIT:
        raise Failure(f"{tag}: fit unusable (slope {slope:.4g} ns, R^2 {r_squared:.5f}, shift {shift:.3g} s)")
    tau = -slope

    # The window is measured where the flop takes the new value and doubled
    # for the side that keeps the old one, whose Q does not move.
    window = 2 * math.exp((intercept - nominal) / tau) * 1e9
    return {"corner": corner, "event": event, "metastable_offset_ns": metastable,
            "bracket_fs": (early - late) * 1e6, "rounds": round_number,
            "nominal_clock_to_q_ns": nominal, "tau_ps": tau * 1e3, "window_ps": window * 1e3,
            "fit_points": len(points), "r_squared": r_squared, "shift_fs": shift * 1e15,
            "sweep": [[offset, result[1]] for offset, result in zip(SWEEP_OFFSETS, results)]}


# ----------------------------------------------------------------------------
# MTBF
# ----------------------------------------------------------------------------

def mtbf_table(figures, liberty, corner):
    rows = []
    for name, clock, period, kind in SYNCHRONIZERS:
        events = ["rise", "fall"] if kind == "data" else ["release"]
        rate = DATA_RATE if kind == "data" else RESET_RATE
        worst = None
        for event in events:
            figure = figures[(corner, event)]
            settling = period - figure["nominal_clock_to_q_ns"] - liberty["setup_ns"]
            tau = figure["tau_ps"] * 1e-3
            seconds = math.exp(settling / tau) / (figure["window_ps"] * 1e-12 / (period * 1e-9) * rate)
            if worst is None or seconds < worst["mtbf_s"]:
                worst = {"synchronizer": name, "clock": clock, "period_ns": period, "event": event,
                         "tau_ps": figure["tau_ps"], "window_ps": figure["window_ps"],
                         "settling_ns": settling, "rate_hz": rate, "mtbf_s": seconds}
        worst["mtbf_years"] = worst["mtbf_s"] / SECONDS_PER_YEAR
        rows.append(worst)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Synchronizer metastability from the PDK and MTBF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default=CELL)
    parser.add_argument("--corners", nargs="+", default=["slow", "typical"], choices=sorted(CORNERS))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--models", help="model section in place of the corner's own")
    arguments = parser.parse_args()

    try:
        if shutil.which("ngspice") is None:
            raise Failure("ngspice not found")
        if "PDK_ROOT" not in os.environ:
            raise Failure("PDK_ROOT is not set")
        cells = os.path.join(os.environ["PDK_ROOT"], PDK, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
        header = re.search(rf"^\.subckt {re.escape(arguments.cell)} (.*)$", open(cells).read(), re.M)
        if not header:
            raise Failure(f"{arguments.cell} is not in the PDK's cell netlist")
        if header.group(1).split() != CELL_PINS:
            raise Failure(f"{arguments.cell} pins are {header.group(1)}, not {' '.join(CELL_PINS)}")
        if arguments.models:
            for corner in arguments.corners:
                CORNERS[corner] = (arguments.models,) + CORNERS[corner][1:]

        liberty = {}
        for corner in arguments.corners:
            path = os.path.join(os.environ["PDK_ROOT"], PDK, "libs.ref/sg13g2_stdcell/lib", CORNERS[corner][3])
            liberty[corner] = liberty_figures(path, arguments.cell)

        # Characterization, one job per corner and event
        jobs = [(corner, event) for corner in arguments.corners for event in EVENTS]
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {job: pool.submit(characterize, os.path.join(arguments.out, f"{job[0]}_{job[1]}"),
                                        job[0], arguments.cell, job[1], liberty[job[0]]["load_pf"])
                       for job in jobs}
            figures = {job: future.result() for job, future in futures.items()}
    except (Failure, OSError, subprocess.TimeoutExpired) as problem:
        print(f"sync mtbf: FAIL: {problem}")
        return 1

    # Report
    report = {"cell": arguments.cell, "liberty": liberty, "figures": [figures[job] for job in jobs],
              "data_rate_hz": DATA_RATE, "reset_rate_hz": RESET_RATE,
              "mtbf": {corner: mtbf_table(figures, liberty[corner], corner) for corner in arguments.corners}}
    with open(os.path.join(arguments.out, "sync_mtbf.json"), "w") as output:
        json.dump(report, output, indent=2)

    print(f"cell {arguments.cell}")
    for corner in arguments.corners:
        figure = liberty[corner]
        print(f"{corner:8s} Liberty  load {figure['load_pf'] * 1e3:.2f} fF  clock to Q {figure['clock_to_q_ns']:.3f} ns"
              f"  setup {figure['setup_ns']:.3f} ns")
    for job in jobs:
        figure = figures[job]
        print(f"{job[0]:8s} {job[1]:8s} tau {figure['tau_ps']:6.2f} ps  window {figure['window_ps']:9.4g} ps"
              f"  clock to Q {figure['nominal_clock_to_q_ns']:.3f} ns  point {figure['metastable_offset_ns']:.6f} ns"
              f"  bracket {figure['bracket_fs']:.3g} fs  fit {figure['fit_points']} points  shift {figure['shift_fs']:.2f} fs"
              f"  R^2 {figure['r_squared']:.5f}")
    for corner in arguments.corners:
        for row in report["mtbf"][corner]:
            print(f"{corner:8s} {row['synchronizer']:27s} {row['clock']:7s} {row['period_ns']:5.2f} ns"
                  f"  settling {row['settling_ns']:.3f} ns  {row['event']:7s}  rate {row['rate_hz']:.3g} Hz"
                  f"  MTBF {row['mtbf_years']:.3g} years")
    print("sync mtbf: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
