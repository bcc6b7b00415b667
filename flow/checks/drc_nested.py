#!/usr/bin/env python3
# ==========================================================================
# drc_nested.py: top drc markers on the pins of black boxes in a partition
# ==========================================================================
#
# The kit ships no layout for the register files, so each partition holds
# them as black boxes drawn as their LEF pins. Sign-off's drc leaves out a
# marker that lies inside a black box's pin at the level that places the
# black box, but at the top it sees the register files only inside the
# partitions' GDS and counts their pins' markers. This check stands in for
# that rule at the top: it passes only if every marker of the named rules
# lies inside a pin, on the named layer, of a black box placed in a copy of
# the partition.
#
# Usage:
#   drc_nested.py --violations build/signoff/tdx_top/drc/violations.txt \
#     --rule M4.W.3 --layer M4 --top-def TOP.def --partition tdx_port \
#     --partition-lef PORT.lef --partition-def PORT.def \
#     --macro fakeregfile_64x64 --macro-lef RF.lef
#
# A missing or unreadable file, a line it can't parse, a placement in an
# orientation it does not handle or a marker outside every such pin fails.

import argparse
import re
import sys


def fail(text):
    print(f"FAIL drc nested: {text}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def lef_macro(text, name):
    """(width, height, [(pin, layer, box)]) of one LEF macro."""
    found = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.S | re.M)
    if not found:
        fail(f"no MACRO {name} in its LEF")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"MACRO {name} has no SIZE")
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        layer = None
        for line in pin.group(2).splitlines():
            match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
                continue
            if line.strip().startswith("RECT"):
                rect = re.match(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$", line)
                if not rect:
                    fail(f"can't read '{line.strip()}' in pin {pin.group(1)} of {name}")
                pins.append((pin.group(1), layer, tuple(float(v) for v in rect.groups())))
    return float(size.group(1)), float(size.group(2)), pins


def def_places(text, master):
    """[(instance, x, y, orientation)] of a master in a DEF, in um."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        fail("a DEF has no UNITS line")
    scale = float(units.group(1))
    places = []
    for found in re.finditer(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s+(.*?);", text, re.M | re.S):
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found.group(2))
        if not place:
            fail(f"{found.group(1)} ({master}) is not placed")
        places.append((found.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))
    return places


def placed(box, x, y, orient, width, height):
    """A box of a cell of the given size, placed at (x, y) in a DEF orientation."""
    x1, y1, x2, y2 = box
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    else:
        fail(f"orientation {orient} is not handled")
    xs = sorted(p[0] + x for p in points)
    ys = sorted(p[1] + y for p in points)
    return (xs[0], ys[0], xs[1], ys[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rule", action="append", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--macro-lef", required=True)
    args = parser.parse_args()

    part_w, part_h, _ = lef_macro(read(args.partition_lef), args.partition)
    macro_w, macro_h, macro_pins = lef_macro(read(args.macro_lef), args.macro)
    pins = [(name, box) for name, layer, box in macro_pins if layer == args.layer]
    if not pins:
        fail(f"{args.macro} has no pin on {args.layer}")
    copies = def_places(read(args.top_def), args.partition)
    macros = def_places(read(args.partition_def), args.macro)
    if not copies or not macros:
        fail(f"{len(copies)} copies of {args.partition} and {len(macros)} of {args.macro} placed")

    boxes = []
    for copy, cx, cy, corient in copies:
        for macro, mx, my, morient in macros:
            for name, box in pins:
                inside = placed(box, mx, my, morient, macro_w, macro_h)
                boxes.append((copy, name, placed(inside, cx, cy, corient, part_w, part_h)))

    markers = []
    for number, line in enumerate(read(args.violations).splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"can't read line {number} of {args.violations}: '{line}'")
        if fields[0] in args.rule:
            try:
                markers.append((fields[0], tuple(float(v) for v in fields[1:])))
            except ValueError:
                fail(f"can't read line {number} of {args.violations}: '{line}'")

    slack = 0.001
    outside = []
    counts = {}
    for rule, (x1, y1, x2, y2) in markers:
        hit = next(((copy, name) for copy, name, (bx1, by1, bx2, by2) in boxes
                    if bx1 - slack <= x1 and x2 <= bx2 + slack and by1 - slack <= y1 and y2 <= by2 + slack), None)
        if hit:
            counts[hit] = counts.get(hit, 0) + 1
        else:
            outside.append(f"{rule} ({x1}, {y1}, {x2}, {y2})")

    print(f"NOTE {len(copies)} copies of {args.partition}, {len(macros)} {args.macro} in each, "
          f"{len(pins)} pin shapes on {args.layer} each")
    for (copy, name), count in sorted(counts.items()):
        print(f"NOTE {count} markers on {name} pins of {args.macro} in {copy}")
    if outside:
        fail(f"{len(outside)} of {len(markers)} markers of {', '.join(args.rule)} lie outside every "
             f"{args.macro} pin on {args.layer}: {'; '.join(outside[:5])}")
    print(f"PASS drc nested: {len(markers)} markers of {', '.join(args.rule)}, "
          f"all on {args.macro} pins inside {args.partition}")


if __name__ == "__main__":
    main()
