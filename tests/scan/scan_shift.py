#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift bench inputs from the chain list
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SCAN_INPUT_PIN = "SCD"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_chains(path):
    """Chain list rows: chain clock position instance, in the database's escaping."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit(f"{path}:{number}: unreadable row: {line}")
        chain, clock, position, name = int(fields[0]), fields[1], int(fields[2]), fields[3]
        members = chains.setdefault(chain, [])
        if position != len(members):
            sys.exit(f"{path}:{number}: chain {chain} skips to position {position}")
        members.append((clock, name.replace("\\[", "[").replace("\\]", "]")))
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered from 0 without gaps")
    return [chains[index] for index in range(len(chains))]


# An instance statement: cell, instance name (plain or escaped), then its pins
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def scan_pins(text):
    """Span of the net on the scan input pin of each scan flop, by instance name."""
    spans = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        end = text.find(";", match.end())
        pin = text.find(f".{SCAN_INPUT_PIN}(", match.end(), end)
        if pin < 0:
            continue
        start = pin + len(SCAN_INPUT_PIN) + 2
        if text[start] == "\\":
            stop = re.compile(r"\s").search(text, start).start()
        else:
            stop = start
            while text[stop] not in ") \t\n":
                stop += 1
        spans[name] = (start, stop)
    return spans


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def escaped(name):
    return f"\\{name} "


def write_include(path, chains):
    lengths = [len(members) for members in chains]
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        "",
    ]
    for index, members in enumerate(chains):
        lines.append(f"wire [{len(members) - 1}:0] chain_{index}_q;")
        for position, (_, name) in enumerate(members):
            lines.append(f"assign chain_{index}_q[{position}] = dut.{escaped(name)}.Q;")
        lines.append("")

    lines.append("function automatic logic held(int chain, int position);")
    lines.append("    case (chain)")
    for index in range(len(chains)):
        lines.append(f"        {index}: return chain_{index}_q[position];")
    lines.append("        default: return 1'bx;")
    lines.append("    endcase")
    lines.append("endfunction")
    lines.append("")

    lines.append("function automatic string flop_name(int chain, int position);")
    lines.append("    case (chain)")
    for index, members in enumerate(chains):
        names = ", ".join(f'"{name}"' for _, name in members)
        lines.append(f"        {index}: begin")
        lines.append(f"            string names [{len(members)}] = '{{{names}}};")
        lines.append("            return names[position];")
        lines.append("        end")
    lines.append('        default: return "";')
    lines.append("    endcase")
    lines.append("endfunction")
    Path(path).write_text("\n".join(lines) + "\n")


def write_file_list(path, models, netlist, bench):
    lines = [str(Path(model).absolute()) for model in models]
    lines += [str(Path(netlist).absolute()), str(Path(bench).absolute())]
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# swap:    the scan inputs of two flops of one chain are exchanged, which
#          shortens the chain and closes the flops between them into a loop
# reorder: two flops of one chain exchange places, which keeps the length
#          but breaks the order of the chain list

def faulty_netlist(text, spans, members, fault):
    length = len(members)
    first = length // 3
    second = first + 5
    if second + 1 >= length:
        sys.exit("chain too short for a fault")
    pairs = [(first, second)]
    if fault == "reorder":
        pairs.append((first + 1, second + 1))
    edits = []
    for one, other in pairs:
        name_one, name_other = members[one][1], members[other][1]
        span_one, span_other = spans[name_one], spans[name_other]
        edits.append((span_one, text[span_other[0]:span_other[1]]))
        edits.append((span_other, text[span_one[0]:span_one[1]]))
        print(f"fault {fault}: scan inputs of positions {one} and {other} exchanged "
              f"({name_one}, {name_other})")
    for (start, stop), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[stop:]
    return text


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Inputs of the scan shift bench")
    parser.add_argument("--chains", required=True, help="chain list of the layout")
    parser.add_argument("--netlist", required=True, help="netlist with stitched chains")
    parser.add_argument("--bench", required=True, help="scan shift testbench")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--out", required=True, help="folder of the run")
    parser.add_argument("--fault", choices=["swap", "reorder"], help="write a faulty copy of the netlist")
    parser.add_argument("--fault-chain", type=int, default=3)
    args = parser.parse_args()

    out_dir = Path(args.out).absolute()
    out_dir.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    text = Path(args.netlist).read_text()
    spans = scan_pins(text)

    # Every listed flop must be a scan flop of the netlist, listed once
    listed = [name for members in chains for _, name in members]
    missing = [name for name in listed if name not in spans]
    if missing:
        sys.exit(f"{len(missing)} listed flops are no scan flops of the netlist, such as {missing[0]}")
    if len(set(listed)) != len(listed):
        sys.exit("a flop is listed twice")
    if len(spans) != len(listed):
        print(f"note: the netlist has {len(spans)} scan flops, the chain list {len(listed)}")

    netlist = Path(args.netlist).absolute()
    if args.fault:
        netlist = out_dir / f"ipsg.{args.fault}.v"
        netlist.write_text(faulty_netlist(text, spans, chains[args.fault_chain], args.fault))

    write_include(out_dir / "scan_chains.svh", chains)
    write_file_list(out_dir / "files.f", args.models, netlist, args.bench)
    for index, members in enumerate(chains):
        clocks = sorted({clock for clock, _ in members})
        if len(clocks) != 1:
            sys.exit(f"chain {index} mixes the clocks {', '.join(clocks)}")
        print(f"chain {index} on {clocks[0]}: {len(members)} flops")


if __name__ == "__main__":
    main()
