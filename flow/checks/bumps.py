#!/usr/bin/env python3
# ==========================================================================
# bumps.py: supply feed points of both levels from the bump grid
# ==========================================================================

# The top is fed at its bumps, each through the M9 straps of its own net
# under it. A partition has no bumps: it is fed at the vias from the top's
# M6 straps onto its M5 supply pins, at those that all four copies share.

import argparse
import math
import os
import re
import sys
import tomllib

PITCH_X = 40.0    # um, along the block
PITCH_Y = 30.0    # um, across it
BUMP = 16.0       # um, square opening over M9
ALONG = (-6.0, 0.0, 6.0)   # feed points along a strap under a bump, from its centre
NETS = ("VDD", "VSS")
GRID = 0.001      # um, rounding of every point


# --------------------------------------------------------------------------
# Reading the layouts
# --------------------------------------------------------------------------

def read_def(path):
    units = 1000.0
    die = None
    stripes = {net: [] for net in NETS}
    vias = {net: [] for net in NETS}
    parts = []
    section = None
    net = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [float(value) / units for value in re.findall(r"-?\d+", line)[:4]]
        elif line.startswith(("COMPONENTS", "SPECIALNETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+tdx_port\b.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             line)
            if match:
                parts.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units,
                              match.group(4)))
        elif section == "SPECIALNETS":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                              r"\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line)
            via = re.search(r"(M\d+)\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z]\S*)", line)
            if via and net in vias:
                vias[net].append((via.group(4), int(via.group(2)) / units, int(via.group(3)) / units))
            if match and net in stripes:
                layer, width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                x1, y1, x2, y2 = (int(value) / units for value in (x1, y1, x2, y2))
                stripes[net].append((layer, int(width) / units, min(x1, x2), min(y1, y2),
                                     max(x1, x2), max(y1, y2)))
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return die, stripes, vias, parts


def snap(value):
    return round(round(value / GRID) * GRID, 3)


# --------------------------------------------------------------------------
# Bump grid and the top's feed points
# --------------------------------------------------------------------------

def bump_grid(die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = max(1, round(width / PITCH_X))
    rows = max(1, round(height / PITCH_Y))
    x0 = die[0] + width / 2 - (columns - 1) * PITCH_X / 2
    y0 = die[1] + height / 2 - (rows - 1) * PITCH_Y / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = NETS[(row + column) % 2]
            bumps.append((net, x0 + column * PITCH_X, y0 + row * PITCH_Y))
    return columns, rows, bumps


def top_sources(bumps, stripes):
    sources = {net: [] for net in NETS}
    bare = []
    for net, x, y in bumps:
        under = [stripe for stripe in stripes[net] if stripe[0] == "M9" and stripe[2] == stripe[4]
                 and abs(stripe[2] - x) <= (BUMP - stripe[1]) / 2 and stripe[3] <= y <= stripe[5]]
        if not under:
            bare.append((net, x, y))
        for stripe in under:
            for offset in ALONG:
                sources[net].append(["M9", snap(stripe[2]), snap(y + offset)])
    return sources, bare


def reach(die, bumps, bare, net):
    fed = [(x, y) for bump_net, x, y in bumps if bump_net == net and (bump_net, x, y) not in bare]
    if not fed:
        return math.inf
    worst = 0.0
    step = 2.0
    y = die[1]
    while y <= die[3]:
        x = die[0]
        while x <= die[2]:
            worst = max(worst, min(math.hypot(x - bx, y - by) for bx, by in fed))
            x += step
        y += step
    return worst


# --------------------------------------------------------------------------
# Partition feed points
# --------------------------------------------------------------------------

def partition_sources(parts, top_vias, port_die, port_stripes):
    width = port_die[2] - port_die[0]
    height = port_die[3] - port_die[1]
    sources = {}
    for net in NETS:
        pins = [stripe for stripe in port_stripes[net] if stripe[0] == "M5" and stripe[2] == stripe[4]]
        joins = [(x, y) for name, x, y in top_vias[net] if re.match(r"via5_6", name, re.I)]
        common = None
        for _, x0, y0, orient in parts:
            found = set()
            for x, y in joins:
                local_x = x0 + width - x if orient in ("FN", "MY") else x - x0
                local_y = y - y0
                if not (0 <= local_x <= width and 0 <= local_y <= height):
                    continue
                if any(abs(local_x - pin) < GRID and py1 <= local_y <= py2 for _, _, pin, py1, _, py2 in pins):
                    found.add((snap(local_x), snap(local_y)))
            common = found if common is None else common & found
        sources[net] = [["M5", x, y] for x, y in sorted(common or set(), key=lambda point: (point[1], point[0]))]
    return sources


# --------------------------------------------------------------------------
# Configurations
# --------------------------------------------------------------------------

def toml_list(name, points):
    lines = [f"sources.{name} = ["]
    for start in range(0, len(points), 4):
        row = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[start:start + 4])
        lines.append(f"    {row},")
    lines.append("]")
    return lines


def power_section(comment, sources, old):
    lines = [f"# {line}".rstrip() for line in comment] + ["[power]"]
    for key, value in old.items():
        if key == "sources":
            continue
        if not isinstance(value, str):
            raise ValueError(f"[power] {key} is kept by hand; write the sources in by hand too")
        lines.append(f'{key:<8} = "{value}"')
    for net in NETS:
        lines.extend(toml_list(net, sources[net]))
    return "\n".join(lines) + "\n"


def write_power(path, comment, sources):
    text = open(path).read()
    old = tomllib.loads(text).get("power", {})
    start = text.index("\n[power]") + 1
    # The comment block right above the section belongs to it.
    head = text[:start].rstrip("\n").split("\n")
    while head and head[-1].startswith("#") and not head[-1].startswith("# ---"):
        head.pop()
    while head and not head[-1].strip():
        head.pop()
    rest = text[start:]
    end = re.search(r"^\[(?!power\])", rest, re.M)
    tail = rest[end.start():] if end else ""
    body = "\n".join(head) + "\n\n" + power_section(comment, sources, old)
    open(path, "w").write(body + ("\n" + tail if tail else ""))


def compare(path, sources):
    power = tomllib.load(open(path, "rb")).get("power", {})
    given = power.get("sources", {})
    problems = []
    for net in NETS:
        want = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources[net])
        have = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in given.get(net, []))
        if not have:
            problems.append(f"{path}: no sources for {net}")
        elif want != have:
            extra = len(set(have) - set(want))
            lost = len(set(want) - set(have))
            problems.append(f"{path}: {net} sources differ from the layout's ({extra} not on it, {lost} left out)")
    return problems


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="supply feed points of both levels")
    parser.add_argument("--top-def", required=True, help="a DEF of the top with its grid")
    parser.add_argument("--port-def", required=True, help="a DEF of the partition with its grid")
    parser.add_argument("--top-config", default="signoff/tdx_top.toml")
    parser.add_argument("--port-config", default="signoff/tdx_port.toml")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true", help="write the sources into both configurations")
    action.add_argument("--check", action="store_true", help="fail where the configurations differ")
    args = parser.parse_args()

    missing = [path for path in (args.top_def, args.port_def, args.top_config, args.port_config)
               if not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"MISSING {path}")
        print("FAIL bumps: inputs missing")
        return 1

    die, top_stripes, top_vias, parts = read_def(args.top_def)
    port_die, port_stripes, _, _ = read_def(args.port_def)
    columns, rows, bumps = bump_grid(die)
    sources, bare = top_sources(bumps, top_stripes)
    port = partition_sources(parts, top_vias, port_die, port_stripes)

    failed = 0
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f"NOTE outline {width:.1f} x {height:.1f} um: {columns} columns at {PITCH_X:.0f} um and {rows} rows "
          f"at {PITCH_Y:.0f} um, first bump at ({bumps[0][1]:.2f}, {bumps[0][2]:.2f})")
    for net in NETS:
        placed = [bump for bump in bumps if bump[0] == net]
        unfed = [bump for bump in bare if bump[0] == net]
        farthest = reach(die, bumps, bare, net)
        verdict = "PASS" if not unfed else "FAIL"
        failed += 0 if not unfed else 1
        example = f", such as ({unfed[0][1]:.2f}, {unfed[0][2]:.2f})" if unfed else ""
        print(f"{verdict} {net}: {len(placed) - len(unfed)} of {len(placed)} bumps have an M9 strap of their net "
              f"under their {BUMP:.0f} um opening{example}")
        print(f"NOTE {net}: no point of the block is more than {farthest:.1f} um from a fed bump")
        for name, x0, y0, _ in parts:
            over = [bump for bump in placed if x0 <= bump[1] <= x0 + port_die[2] and y0 <= bump[2] <= y0 + port_die[3]]
            print(f"NOTE {net}: {len(over)} bumps over {name}")
        if len(port[net]) == 0:
            print(f"FAIL {net}: no via of the top's M6 straps onto the partition's M5 pins")
            failed += 1
        else:
            print(f"NOTE {net}: {len(port[net])} feed points of the partition, common to its {len(parts)} copies")
    if len(parts) != 4:
        print(f"FAIL {len(parts)} partitions in the top's DEF, not 4")
        failed += 1

    top_comment = [
        f"Bumps on a {PITCH_X:.0f} x {PITCH_Y:.0f} um grid centred on the outline, VDD where the row",
        "and column numbers add up to an even number. Each bump feeds the M9 straps of",
        f"its net under its {BUMP:.0f} um opening, at its centre and 6 um either side.",
        "A bump with no strap of its net under it feeds nothing and is left out.",
        "Written by flow/checks/bumps.py from the top's layout.",
    ]
    port_comment = [
        "The top grid joins the partition by vias from its M6 straps onto the M5 supply",
        "pins. Those that all four copies share are the feed points.",
        "Written by flow/checks/bumps.py from both layouts.",
    ]
    if args.write:
        write_power(args.top_config, top_comment, sources)
        write_power(args.port_config, port_comment, port)
        print(f"NOTE wrote {args.top_config} and {args.port_config}")
    else:
        for problem in compare(args.top_config, sources) + compare(args.port_config, port):
            print(f"FAIL {problem}")
            failed += 1

    print(("FAIL" if failed else "PASS") + f" bumps: {failed} failed")
    return 1 if failed and not args.write else 0


if __name__ == "__main__":
    sys.exit(main())
