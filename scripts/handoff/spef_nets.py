#!/usr/bin/env python3
# ============================================================================
# spef_nets.py : hand-off parasitics against the hand-off netlist
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.S | re.X)


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        yield kind, value[1:] if kind == "escaped" else value
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Failure(f"netlist line {line} can't be read: {text[position:position + 40]!r}")


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if kind == "name" and value == "endmodule" and not statement:
            yield [("name", value)]
            continue
        if value == ";" and kind == "symbol":
            yield statement
            statement = []
        else:
            statement.append((kind, value))
    if statement:
        raise Failure("the netlist ends inside a statement")


def expression(items, at):
    """Net names of one connection and the index after it; None for a constant."""
    kind, value = items[at]
    if value == "{" and kind == "symbol":
        bits = []
        at += 1
        while True:
            part, at = expression(items, at)
            bits.extend(part)
            kind, value = items[at]
            at += 1
            if value == "}":
                return bits, at
            if value != ",":
                raise Failure(f"concatenation holds {value!r}")
    if kind == "constant":
        width = value.split("'")[0]
        return [None] * (int(width) if width else 1), at + 1
    if kind not in ("name", "escaped"):
        raise Failure(f"connection starts with {value!r}")
    if at + 3 < len(items) and items[at + 1][1] == "[" and items[at + 3][1] == "]":
        return [f"{value}[{items[at + 2][1]}]"], at + 4
    return [value], at + 1


def read_netlist(path):
    text = open(path).read()
    module = None
    ports = {}
    nets = set()
    cells = {}
    pins = {}

    def declare(items):
        width = None
        at = 1
        if items[at][1] == "[":
            msb, lsb = int(items[at + 1][1]), int(items[at + 3][1])
            width = range(min(msb, lsb), max(msb, lsb) + 1)
            at += 5
        names = [value for kind, value in items[at:] if kind in ("name", "escaped")]
        if not names or len(names) * 2 - 1 != len(items) - at:
            raise Failure(f"declaration can't be read: {' '.join(v for _, v in items[:8])}")
        bits = []
        for name in names:
            bits.extend([f"{name}[{index}]" for index in width] if width else [name])
        return bits

    ended = False
    for items in statements(text):
        head = items[0][1] if items else ""
        if ended:
            raise Failure(f"{path} holds more than one module")
        if head == "endmodule":
            ended = True
        elif head == "module":
            module = items[1][1]
        elif head in ("input", "output", "inout"):
            for bit in declare(items):
                ports[bit] = head
                nets.add(bit)
        elif head == "wire":
            nets.update(declare(items))
        elif head == "assign":
            raise Failure("the netlist joins nets by assign, which the parasitics can't show")
        elif len(items) >= 4 and items[2][1] == "(" and items[-1][1] == ")":
            cell, instance = items[0][1], items[1][1]
            cells[instance] = cell
            at = 3
            while at < len(items) - 1:
                if items[at][1] != "." or items[at + 2][1] != "(":
                    raise Failure(f"instance {instance} has a connection that can't be read")
                pin = items[at + 1][1]
                bits, at = ([], at + 4) if items[at + 3][1] == ")" else expression(items, at + 3)
                if bits and items[at][1] != ")":
                    raise Failure(f"instance {instance} pin {pin} can't be read")
                at += 1 if bits else 0
                if items[at][1] == "," and at < len(items) - 2:
                    at += 1
                elif at != len(items) - 1:
                    raise Failure(f"instance {instance} has connections without a comma between them")
                for position, net in enumerate(bits):
                    if net is None:
                        continue
                    # Concatenations run from the most significant bit down to 0
                    name = f"{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 else pin
                    pins.setdefault(net, set()).add(f"{instance}:{name}")
        else:
            raise Failure(f"statement can't be read: {' '.join(v for _, v in items[:8])}")
    if module is None or not ended:
        raise Failure(f"{path} holds no whole module")
    for port in ports:
        pins.setdefault(port, set()).add(port)
    unknown = [net for net in pins if net not in nets]
    if unknown:
        raise Failure(f"{len(unknown)} connected nets are not declared, such as {unknown[0]}")
    return module, ports, nets, cells, pins


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    names = {}
    ports = {}
    nets = {}
    cells = {}
    design = None
    c_unit = None
    total = 0.0
    section = "header"
    net = None

    def resolve(token):
        if token.startswith("*") and token[1:].isdigit():
            if token not in names:
                raise Failure(f"{path} uses {token}, which its name map lacks")
            return names[token]
        return unescape(token)

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if section == "header" and keyword in ("*SPEF", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
                                                   "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
                                                   "*T_UNIT", "*R_UNIT", "*L_UNIT"):
                continue
            if section == "header" and keyword == "*DESIGN" and len(words) == 2:
                design = words[1].strip('"')
            elif section == "header" and keyword == "*C_UNIT" and len(words) == 3:
                scale = {"PF": 1.0, "FF": 1e-3}.get(words[2])
                if scale is None:
                    raise Failure(f"{path}:{number}: unknown capacitance unit {words[2]}")
                c_unit = float(words[1]) * scale
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif section == "names" and len(words) == 2 and keyword.startswith("*"):
                names[keyword] = unescape(words[1])
            elif section == "ports" and len(words) == 2 and words[1] in ("I", "O", "B"):
                ports[resolve(keyword)] = words[1]
            elif keyword == "*D_NET" and len(words) == 3:
                net = resolve(words[1])
                if net in nets:
                    raise Failure(f"{path}:{number}: net {net} is listed twice")
                nets[net] = set()
                total += float(words[2])
                section = "net"
                connections = False
            elif section in ("net", "values") and keyword in ("*CONN", "*CAP", "*RES"):
                section = "net" if keyword == "*CONN" else "values"
                connections = keyword == "*CONN"
            elif section == "net" and keyword == "*P" and connections:
                nets[net].add(resolve(words[1]))
            elif section == "net" and keyword == "*I" and connections:
                instance, separator, pin = words[1].rpartition(":")
                if not separator:
                    raise Failure(f"{path}:{number}: connection {words[1]} names no pin")
                nets[net].add(f"{resolve(instance)}:{pin}")
                if "*D" in words:
                    cells[resolve(instance)] = words[words.index("*D") + 1]
            elif section == "net" and keyword == "*N":
                continue
            elif section == "values" and keyword.isdigit() and len(words) in (3, 4):
                continue
            elif section in ("net", "values") and keyword == "*END":
                section = "nets"
                net = None
            else:
                raise Failure(f"{path}:{number}: line can't be read: {line.strip()[:60]}")
    if section != "nets":
        raise Failure(f"{path} ends inside its {section} section")
    if design is None or c_unit is None:
        raise Failure(f"{path} has no design name or capacitance unit")
    return design, ports, nets, cells, total * c_unit


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(label, netlist, spef):
    module, ports, nets, cells, pins = netlist
    design, spef_ports, spef_nets, spef_cells, capacitance = spef
    faults = []

    if design != module:
        faults.append(f"design {design} against module {module}")
    missing_ports = sorted(set(ports) - set(spef_ports))
    extra_ports = sorted(set(spef_ports) - set(ports))
    if missing_ports or extra_ports:
        faults.append(f"{len(missing_ports)} ports missing and {len(extra_ports)} extra in *PORTS, "
                      f"such as {(missing_ports + extra_ports)[0]}")

    unknown = sorted(net for net in spef_nets if net not in nets)
    if unknown:
        faults.append(f"{len(unknown)} nets are not in the netlist, such as {unknown[0]}")
    loaded = [net for net, connected in pins.items() if len(connected) >= 2]
    missing = sorted(net for net in loaded if net not in spef_nets)
    if missing:
        faults.append(f"{len(missing)} nets with two or more pins have no parasitics, such as {missing[0]}")

    differing = []
    for net, connected in spef_nets.items():
        if net in pins and pins[net] != connected:
            differing.append(net)
    if differing:
        net = sorted(differing)[0]
        only_netlist = sorted(pins[net] - spef_nets[net])[:2]
        only_spef = sorted(spef_nets[net] - pins[net])[:2]
        faults.append(f"{len(differing)} nets connect other pins, such as {net} "
                      f"(netlist only {only_netlist}, parasitics only {only_spef})")

    unknown = sorted({connection.rpartition(":")[0] for net in spef_nets.values() for connection in net
                      if ":" in connection and connection.rpartition(":")[0] not in cells})
    if unknown:
        faults.append(f"{len(unknown)} instances are not in the netlist, such as {unknown[0]}")
    recast = sorted(instance for instance, cell in spef_cells.items() if cells.get(instance, cell) != cell)
    if recast:
        faults.append(f"{len(recast)} instances have another cell than in the netlist, such as {recast[0]}")

    single = len([net for net, connected in pins.items() if len(connected) < 2 and net not in spef_nets])
    print(f"  {label}: {len(spef_nets)} nets with parasitics, {len(loaded)} netlist nets with two or more "
          f"pins, {single} with fewer and no parasitics; wire capacitance {capacitance:.1f} pF")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, nargs="+")
    args = parser.parse_args()

    faults = []
    try:
        netlist = read_netlist(args.netlist)
        for path in args.spef:
            for fault in compare(path.split("/")[-1], netlist, read_spef(path)):
                faults.append(f"{path.split('/')[-1]}: {fault}")
    except (OSError, Failure, IndexError, ValueError) as error:
        faults.append(str(error) or type(error).__name__)

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL  spef {args.label}: {len(faults)} faults")
        sys.exit(1)
    names = " and ".join(path.split("/")[-1] for path in args.spef)
    print(f"PASS  spef {args.label}: {names} agree with the netlist")


if __name__ == "__main__":
    main()
