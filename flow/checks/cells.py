#!/usr/bin/env python3
# ==========================================================================
# cells.py: SLVT share and utilization of each level
# ==========================================================================

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import floorplan  # noqa: E402

SLVT_LIMIT = 35.0                                  # percent of instances
START_UTIL = {"tdx_port": 58.0, "tdx_top": 62.0}   # percent, at the floorplan
ROUNDING = 0.5                                     # points, from snapping the outline
VT_SUFFIX = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


# --------------------------------------------------------------------------
# Reading
# --------------------------------------------------------------------------

def read_lefs(patterns):
    masters = {}
    for pattern in patterns:
        paths = glob.glob(pattern)
        if not paths:
            raise FileNotFoundError(pattern)
        for path in paths:
            text = open(path).read()
            for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
                kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
                masters[name] = {
                    "class": kind.group(1).strip() if kind else "",
                    "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                }
    return masters


def read_def(path):
    units = 1000.0
    die = None
    components = []
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                components.append((match.group(1), match.group(2),
                                   int(match.group(4)) / units, int(match.group(5)) / units))
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    if not components:
        raise ValueError(f"{path} has no placed components")
    return die, components


def vt_of(master):
    for suffix, vt in VT_SUFFIX.items():
        if master.endswith(suffix):
            return vt
    return None


# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

def slvt_share(components, masters):
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    unknown = set()
    for _, master, _, _ in components:
        lef = masters.get(master)
        if lef is None:
            unknown.add(master)
            continue
        if lef["class"].startswith(PHYSICAL) or lef["class"].startswith("BLOCK"):
            continue
        vt = vt_of(master)
        if vt is None:
            unknown.add(master)
            continue
        counts[vt] += 1
    return counts, unknown


def area_box(level, die, values):
    if level == "tdx_top":
        x0, y0, x1, y1 = values["top"]["region"]
        return (x0, y0, x1, y1)
    return tuple(die)


def final_area(level, components, masters, box):
    x0, y0, x1, y1 = box
    used = 0.0
    for _, master, x, y in components:
        lef = masters[master]
        if lef["class"].startswith("CORE SPACER") or master == "tdx_port":
            continue
        width, height = lef["size"]
        if x0 <= x + width / 2 <= x1 and y0 <= y + height / 2 <= y1:
            used += width * height
    return used


def start_area(level, netlist, masters):
    sizes = {name: lef["size"] for name, lef in masters.items()}
    hard = ("tdx_port",) if level == "tdx_top" else ()
    areas = floorplan.level_areas(netlist, level, sizes, hard)
    macros = sum(count * sizes[name][0] * sizes[name][1] for name, count in areas["macros"].items())
    return areas["cell_area"] + macros


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share and utilization of one level")
    parser.add_argument("--level", choices=("tdx_port", "tdx_top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--values", required=True, help="floorplan.json of the generator")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    lines = []
    failed = 0

    def judge(passed, text):
        nonlocal failed
        lines.append(("PASS " if passed else "FAIL ") + text)
        failed += 0 if passed else 1

    missing = [path for path in (args.def_file, args.netlist, args.values) if not os.path.exists(path)]
    try:
        masters = read_lefs(args.lef)
    except FileNotFoundError as error:
        missing.append(str(error))
    if missing:
        for path in missing:
            print(f"MISSING {args.level}: {path}")
        print(f"FAIL cells {args.level}: inputs missing")
        return 1

    values = json.load(open(args.values))
    die, components = read_def(args.def_file)

    # SLVT share
    counts, unknown = slvt_share(components, masters)
    total = sum(counts.values())
    if unknown:
        judge(False, f"{args.level}: {len(unknown)} masters of unknown kind or Vt, such as {sorted(unknown)[0]}")
    if total == 0:
        judge(False, f"{args.level}: no standard cells with a Vt")
    else:
        share = 100.0 * counts["SLVT"] / total
        judge(share <= SLVT_LIMIT,
              f"{args.level} SLVT share {share:5.1f} %, limit {SLVT_LIMIT:.0f}  "
              f"(SLVT {counts['SLVT']}, LVT {counts['LVT']}, RVT {counts['RVT']} of {total} instances, "
              "fillers, decaps and taps left out)")

    # Utilization at the start, against the floorplan's target
    level_values = values["port" if args.level == "tdx_port" else "top"]
    target = START_UTIL[args.level]
    judge(abs(100.0 * level_values["util"] - target) < 0.01,
          f"{args.level} floorplan target {100.0 * level_values['util']:.1f} %, specified {target:.1f} %")
    box = area_box(args.level, die, values)
    region = (box[2] - box[0]) * (box[3] - box[1])
    start = 100.0 * start_area(args.level, args.netlist, masters) / region
    where = "the top region" if args.level == "tdx_top" else "the partition"
    judge(start <= target + ROUNDING,
          f"{args.level} utilization at the start {start:5.1f} %, target {target:.0f}  "
          f"(synthesized cells as scan flops, and macros, over {where}, "
          f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um)")
    if level_values.get("sized_by", "utilization") == "utilization":
        judge(start >= target - 2.0,
              f"{args.level} utilization at the start {start:5.1f} % is at most 2 points under the target, "
              "so the outline follows this netlist")

    final = 100.0 * final_area(args.level, components, masters, box) / region
    lines.append(f"NOTE {args.level} utilization of {os.path.basename(args.def_file)} {final:5.1f} %  "
                 "(cells, taps, buffers and macros, fillers and decaps left out)")

    for line in lines:
        print(line)
    print(("FAIL" if failed else "PASS") + f" cells {args.level}: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
