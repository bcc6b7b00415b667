#!/usr/bin/env python3
# ==========================================================================
# cell_counts.py: cell classes and Vt shares of a netlist
# ==========================================================================

import argparse
import re
import sys

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLASSES = [
    ("flops", re.compile(r"^(DFF|SDF|ASYNC_DFF)")),
    ("latches", re.compile(r"^(DHL|DLL)")),
    ("clock_gates", re.compile(r"^ICG")),
    ("ties", re.compile(r"^TIE")),
    ("buffers", re.compile(r"^(BUF|INV|CKINV|HB)")),
]
ROW = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")


def read_counts(path):
    cells = {}
    with open(path) as report:
        for line in report:
            match = ROW.match(line)
            if match and match[3] != "cells":
                count, area, name = match.groups()
                cells[name] = (int(count), float(area))
    return cells


def classify(name):
    standard = re.match(r"^(.*)_ASAP7_75t_(L|R|SL)$", name)
    if not standard:
        return "macros", None
    base, vt = standard.groups()
    for label, pattern in CLASSES:
        if pattern.match(base):
            return label, vt
    return "gates", vt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("report")
    args = parser.parse_args()

    cells = read_counts(args.report)
    if not cells:
        sys.exit(f"{args.report}: no cell rows")

    by_class = {label: [0, 0.0] for label in ["gates", "buffers", "flops", "latches", "clock_gates", "ties", "macros"]}
    by_vt = {vt: 0 for vt in VT_NAMES}
    for name, (count, area) in cells.items():
        label, vt = classify(name)
        by_class[label][0] += count
        by_class[label][1] += area
        if vt:
            by_vt[vt] += count

    total = sum(count for count, _ in by_class.values())
    area = sum(area for _, area in by_class.values())
    logic = by_class["gates"][0] + by_class["buffers"][0]
    standard = total - by_class["macros"][0]

    print(f"level          {args.level}")
    print(f"total          {total:8d}  {area:12.1f} um2")
    print(f"logic          {logic:8d}  {by_class['gates'][1] + by_class['buffers'][1]:12.1f} um2")
    for label, (count, cell_area) in by_class.items():
        print(f"  {label:12s} {count:8d}  {cell_area:12.1f} um2")
    for vt, name in VT_NAMES.items():
        share = 100.0 * by_vt[vt] / standard if standard else 0.0
        print(f"{name:14s} {by_vt[vt]:8d}  {share:11.1f} %")


if __name__ == "__main__":
    main()
