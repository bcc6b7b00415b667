#!/usr/bin/env python3
# ==========================================================================
# split_supply_pins.py: supply straps of a partition's LEF in pieces
# ==========================================================================
#
# The top's drop analysis loads a macro's current at the centre of each of
# its supply pin shapes. Written whole, a partition's M5 straps would take
# all of its current at mid-height, where its cells draw it over the whole
# core. This script rewrites each supply rectangle on one layer as abutting
# pieces, which cover the same metal, with their joints on a given pitch.
# The joints are chosen between the top's straps above, so that each of the
# top's vias lands inside one piece.
#
# Usage: split_supply_pins.py --layer M5 --pitch 5.4 --offset 2.904 LEF
# The LEF is rewritten in place. Any supply rectangle that the script can't
# read, or a LEF with no supply rectangle on the layer, stops it.

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;\s*$")


def pieces(low, high, pitch, offset):
    """Joints at offset + k * pitch strictly inside (low, high)."""
    cuts = [low]
    k = int((low - offset) // pitch) + 1
    while offset + k * pitch < high - 1e-6:
        joint = round(offset + k * pitch, 4)
        if joint > low + 1e-6:
            cuts.append(joint)
        k += 1
    cuts.append(high)
    return list(zip(cuts[:-1], cuts[1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--offset", type=float, required=True)
    parser.add_argument("lef")
    args = parser.parse_args()
    if args.pitch <= 0:
        sys.exit("split_supply_pins: the pitch must be positive")

    lines = open(args.lef).read().splitlines()
    out = []
    pin = None
    use = None
    layer = None
    pin_lines = []
    split = {}

    def flush_pin():
        nonlocal pin_lines
        if use in ("POWER", "GROUND"):
            current_layer = None
            for line in pin_lines:
                m = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
                if m:
                    current_layer = m.group(1)
                if current_layer == args.layer and line.strip().startswith("RECT"):
                    r = RECT.match(line)
                    if not r:
                        sys.exit(f"split_supply_pins: can't read '{line.strip()}' of pin {pin}")
                    indent = r.group(1)
                    x1, y1, x2, y2 = (float(v) for v in r.groups()[1:])
                    if y2 - y1 < x2 - x1:
                        sys.exit(f"split_supply_pins: pin {pin} has a {args.layer} rectangle "
                                 f"wider than tall, which this script does not split")
                    for low, high in pieces(y1, y2, args.pitch, args.offset):
                        out.append(f"{indent}RECT  {r.group(2)} {low:.4f} {r.group(4)} {high:.4f} ;")
                        split[pin] = split.get(pin, 0) + 1
                    continue
                out.append(line)
        else:
            out.extend(pin_lines)
        pin_lines = []

    for line in lines:
        m = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if m and pin is None:
            pin, use, layer = m.group(1), None, None
            pin_lines = [line]
            continue
        if pin is not None:
            pin_lines.append(line)
            u = re.match(r"^\s*USE\s+(\S+)\s*;", line)
            if u:
                use = u.group(1)
            if re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
                flush_pin()
                pin = None
            continue
        out.append(line)

    if pin is not None:
        sys.exit(f"split_supply_pins: pin {pin} has no END")
    if not split:
        sys.exit(f"split_supply_pins: no supply rectangle on {args.layer} in {args.lef}")
    open(args.lef, "w").write("\n".join(out) + "\n")
    for name, count in sorted(split.items()):
        print(f"split_supply_pins: {name} on {args.layer} in {count} pieces")


if __name__ == "__main__":
    main()
