#!/usr/bin/env python3
# ============================================================================
# patch.py : functional patch from the revised netlist
# ============================================================================

import argparse
import random
import re
import sys
from collections import defaultdict

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
SEED = 11
SMALL_BITS = 6
MACRO_OUTPUTS = ("A_DOUT",)
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_liberty(paths):
    """Output pins of every cell, with the function of each combinational one."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*\(", body))
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                block = pin.group(2)
                if not re.search(r"direction\s*:\s*\"?output", block):
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                formula = function.group(1) if function else None
                if sequential or (formula and re.search(r"IQ|int_", formula)):
                    formula = None
                outputs[pin.group(1)] = formula
            cells[name] = outputs
    return cells


def compile_function(formula):
    expression = formula.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, formula, "eval")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def net_name(token):
    """Name as the database holds it: an escaped name keeps its brackets escaped."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return token


def read_netlist(path):
    """Instances as (master, name, {pin: [nets]}) and the ports of the top."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {"input": [], "output": []}
    instances = []
    for statement in re.finditer(r"((?:\\\S+|[^;\\])+);", body):
        words = statement.group(1).strip()
        kind = words.split(None, 1)[0] if words else ""
        if kind in ("input", "output"):
            declaration = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", words)
            if declaration.group(2):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[kind].append(f"{declaration.group(4)}[{bit}]")
            else:
                ports[kind].append(declaration.group(4))
            continue
        if kind in ("wire", "inout", ""):
            continue
        head = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", words, re.S)
        if not head:
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|[^)]*?)\s*\)", head.group(3), re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                pins[pin.group(1)] = [net_name(item) for item in re.findall(r"\\\S+\s|[^,\s{}]+", value[1:-1])]
            elif value:
                pins[pin.group(1)] = [net_name(value)]
        instances.append((head.group(1), net_name(head.group(2)), pins))
    return ports, instances


def braced(items):
    return " ".join("{" + item + "}" for item in items)


def register_key(name):
    return FLOP_SUFFIX.sub("", name)


class Design:
    """A flat netlist with a random signature on every net."""

    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for index, (master, name, pins) in enumerate(self.instances):
            outputs = library.get(master, {})
            for pin, nets in pins.items():
                is_output = pin in outputs or pin.startswith(MACRO_OUTPUTS)
                for bit, net in enumerate(nets):
                    if is_output:
                        self.driver[net] = (index, pin, len(nets) - 1 - bit)
                    else:
                        self.loads[net].append((index, pin))
            if "$_" in name and master.startswith("sg13g2_") and "Q" in pins:
                self.registers[register_key(name)] = index
        self.simulate()

    def source(self, key):
        """Uniform bits in the low half, and in the high half the bit of a
        small number drawn for the whole bus, so that address decodes are hit."""
        uniform = random.Random(f"{SEED}:{key}").getrandbits(WIDTH // 2)
        bus = re.match(r"(.*?)\\?\[(\d+)\\?\]((?:/\w+)?)$", key)
        if bus is None:
            return uniform | (random.Random(f"{SEED}:{key}:high").getrandbits(WIDTH // 2) << (WIDTH // 2))
        if int(bus.group(2)) >= SMALL_BITS:
            return uniform
        name = bus.group(1) + bus.group(3)
        if name not in self.small:
            generator = random.Random(f"{SEED}:{name}:small")
            self.small[name] = [generator.getrandbits(SMALL_BITS) for _ in range(WIDTH // 2)]
        bit = int(bus.group(2))
        high = 0
        for position, number in enumerate(self.small[name]):
            high |= ((number >> bit) & 1) << position
        return uniform | (high << (WIDTH // 2))

    def simulate(self):
        self.small = {}
        value = {}
        for port in self.ports["input"]:
            value[port] = self.source(port)
        value["1'b0"] = 0
        value["1'b1"] = MASK
        order = []
        for index, (master, name, pins) in enumerate(self.instances):
            outputs = self.library.get(master, {})
            for pin, nets in pins.items():
                if pin in outputs and outputs[pin] is None or pin.startswith(MACRO_OUTPUTS):
                    for bit, net in enumerate(nets):
                        if master.startswith("sg13g2_") and "$_" in name:
                            key = register_key(name) + "/" + pin
                        elif pin.startswith(MACRO_OUTPUTS):
                            key = f"{name}/{pin}[{len(nets) - 1 - bit}]"
                        else:
                            key = name + "/" + pin
                        value[net] = self.source(key)
            if any(formula is not None for formula in outputs.values()):
                order.append(index)
        self.functions = {}
        pending = order
        while pending:
            waiting = []
            for index in pending:
                master, name, pins = self.instances[index]
                inputs = {pin: nets[0] for pin, nets in pins.items() if pin not in self.library[master]}
                if any(net not in value for net in inputs.values()):
                    waiting.append(index)
                    continue
                scope = {pin: value[net] for pin, net in inputs.items()}
                scope["MASK"] = MASK
                for pin, formula in self.library[master].items():
                    if formula is None or pin not in pins:
                        continue
                    code = self.functions.get(formula)
                    if code is None:
                        code = self.functions[formula] = compile_function(formula)
                    value[pins[pin][0]] = eval(code, {}, scope) & MASK
            if len(waiting) == len(pending):
                names = [self.instances[index][1] for index in waiting[:5]]
                sys.exit(f"patch: {len(waiting)} cells of {len(self.instances)} on a loop or undriven, such as {names}")
            pending = waiting
        self.value = value


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist written from the routed database")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revised RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-flop", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--prefix", default="eco_parity")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base = Design(args.base, library)
    revised = Design(args.revised, library)
    print(f"patch: base {len(base.instances)} instances, revised {len(revised.instances)}")

    # Base nets by signature
    by_value = defaultdict(list)
    for net, value in base.value.items():
        if net in base.driver or net in base.ports["input"]:
            by_value[value].append(net)

    # Nets that read a new register never match the base, however rarely
    # random values tell them apart.
    added = [key for key in sorted(revised.registers) if key not in base.registers]
    tainted = {}

    def is_tainted(net):
        if net not in tainted:
            tainted[net] = False
            driver = revised.driver.get(net)
            if driver is not None:
                master, name, pins = revised.instances[driver[0]]
                if register_key(name) in added and "$_" in name:
                    tainted[net] = True
                elif library.get(master, {}).get(driver[1]) is not None:
                    tainted[net] = any(is_tainted(nets[0]) for pin, nets in pins.items()
                                       if pin not in library[master])
        return tainted[net]

    # Registers whose next state or reset differs
    changed = []
    for key, index in sorted(revised.registers.items()):
        master, name, pins = revised.instances[index]
        if key in added:
            continue
        base_pins = base.instances[base.registers[key]][2]
        for pin in ("D", "RESET_B", "SET_B"):
            if pin not in pins:
                continue
            if is_tainted(pins[pin][0]) or revised.value.get(pins[pin][0]) != base.value.get(base_pins[pin][0]):
                changed.append((key, pin))
    for port in revised.ports["output"]:
        if port.startswith("scan_out"):
            continue
        if port in revised.value and port in base.value and revised.value[port] != base.value[port]:
            sys.exit(f"patch: output {port} changes, which a register patch does not cover")
    print(f"patch: {len(added)} registers added, {len(changed)} register pins changed")
    for key, pin in changed:
        print(f"patch: changed {key}/{pin}")

    # Cone copy, stopping at every net that the base already carries
    cells = []
    nets = {}
    picks = {}
    anchors = defaultdict(set)
    counter = [0]

    def q_net_name(key):
        return f"{args.prefix}_" + re.sub(r"\W+", "_", key.split(".")[-1]).strip("_")

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def map_net(net, anchor):
        value = revised.value[net]
        driver = revised.driver.get(net)
        if driver is not None:
            master, name, pins = revised.instances[driver[0]]
            key = register_key(name)
            if key in added and "$_" in name:
                nets.setdefault(net, q_net_name(key))
                return nets[net]
        if net in nets:
            anchors[nets[net]].add(anchor)
            return nets[net]
        if value not in (0, MASK) and value in by_value and not is_tainted(net):
            label = f"pick{len(picks)}"
            picks[label] = sorted(by_value[value])
            nets[net] = label
            anchors[label].add(anchor)
            return label
        if driver is None:
            sys.exit(f"patch: net {net} of the revised netlist has no driver and no match in the base")
        index, pin, bit = driver
        master, name, pins = revised.instances[index]
        if library.get(master, {}).get(pin) is None:
            sys.exit(f"patch: {name} ({master}) in the cone has no match in the base")
        output = new_name("net")
        nets[net] = output
        anchors[output].add(anchor)
        connections = [pin, output]
        cell = [new_name("cell"), master, connections]
        cells.append(cell)
        for input_pin, input_nets in sorted(pins.items()):
            if input_pin in library[master]:
                continue
            connections += [input_pin, map_net(input_nets[0], anchor)]
        return output

    rewires = []
    for key, pin in changed:
        master, name, pins = revised.instances[revised.registers[key]]
        base_name = base.instances[base.registers[key]][1]
        rewires.append([base_name, pin, map_net(pins[pin][0], base_name)])

    # The cones of new registers are anchored on the first changed register
    # that reads them, for the choice among equal base nets.
    flops = []
    for key in added:
        master, name, pins = revised.instances[revised.registers[key]]
        anchor = rewires[0][0] if rewires else name
        connections = ["Q", q_net_name(key)]
        for pin in ("D", "RESET_B"):
            connections += [pin, map_net(pins[pin][0], anchor)]
        flops.append([name, args.scan_flop, connections])

    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/patch.py from the base and revised netlists\n\n")
        out.write("set eco_rewires {\n" + "".join(f"    {{{braced(item)}}}\n" for item in rewires) + "}\n\n")
        out.write("set eco_flops {\n")
        for name, master, connections in flops:
            out.write(f"    {{{{{name}}} {master} {{{braced(connections)}}}}}\n")
        out.write("}\n\nset eco_cells {\n")
        for name, master, connections in cells:
            out.write(f"    {{{name} {master} {{{braced(connections)}}}}}\n")
        out.write("}\n\nset eco_picks {\n")
        for label, candidates in picks.items():
            out.write(f"    {label} {{{braced(candidates)}}}\n")
        out.write("}\n\nset eco_anchors {\n")
        for label, group in sorted(anchors.items()):
            out.write(f"    {label} {{{braced(sorted(group))}}}\n")
        out.write("}\n")
    print(f"patch: {len(cells)} gates copied, {len(picks)} nets taken from the base, "
          f"{len(rewires)} pins rewired, {len(flops)} flops added")


if __name__ == "__main__":
    main()
