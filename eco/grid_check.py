#!/usr/bin/env python3
# ============================================================================
# grid_check.py : power grid and patch layers of the revised layout
# ============================================================================

import argparse
import re
import sys


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL  {path} has no {name} section")
    return match.group(1)


def statements(block):
    return sorted(part.strip() for part in re.split(r"\+\s+ROUTED|\bNEW\b", block)[1:])


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  {error}")
    special = {}
    for block in re.split(r"\n\s*-\s+", section(text, "SPECIALNETS", path))[1:]:
        special[block.split()[0]] = statements(block)
    signal = {}
    for block in re.split(r"\n\s*-\s+", section(text, "NETS", path))[1:]:
        signal[block.split()[0]] = statements(block)
    if not special or not signal:
        sys.exit(f"FAIL  {path} has no special or no signal nets")
    return special, signal


def on_layers(wiring, layers):
    return [item for item in wiring if any(re.search(rf"\b{layer}\w*\b", item) for layer in layers)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="signed-off base layout (DEF)")
    parser.add_argument("--revised", required=True, help="revised layout (DEF)")
    parser.add_argument("--patch-prefix", required=True, help="name prefix of the patch's own nets")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that the patch keeps off")
    args = parser.parse_args()

    base_special, base_signal = read_def(args.base)
    revised_special, revised_signal = read_def(args.revised)
    failed = 0

    # Grid: every special net, on every layer, exactly as in the base
    changed = sorted(name for name in set(base_special) | set(revised_special)
                     if base_special.get(name) != revised_special.get(name))
    shapes = sum(len(wiring) for wiring in base_special.values())
    print(f"{'FAIL' if changed else 'PASS'}  power grid          "
          f"{', '.join(changed) or f'{len(base_special)} special nets, {shapes} shapes unchanged'}")
    failed += bool(changed)

    # The patch's own nets stay off the given layers
    patch = [name for name in revised_signal if name.startswith(args.patch_prefix)]
    above = sorted(name for name in patch if on_layers(revised_signal[name], args.layers))
    print(f"{'FAIL' if above or not patch else 'PASS'}  patch nets          "
          f"{len(patch)} nets, {len(above)} with wire on {' '.join(args.layers)}"
          f"{': ' + ', '.join(above[:5]) if above else ''}")
    failed += bool(above) or not patch

    # Other signal nets whose wiring on those layers the router changed
    moved = sorted(name for name in base_signal
                   if name in revised_signal and not name.startswith(args.patch_prefix)
                   and on_layers(base_signal[name], args.layers) != on_layers(revised_signal[name], args.layers))
    print(f"NOTE  signal nets         {len(moved)} other nets with changed wiring on {' '.join(args.layers)}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
