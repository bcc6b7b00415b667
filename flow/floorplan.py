#!/usr/bin/env python3
# ==========================================================================
# floorplan.py: block outline and macro places from synthesis counts
# ==========================================================================

import argparse
import glob
import json
import math
import os
import re
import sys

# --------------------------------------------------------------------------
# Design targets
# --------------------------------------------------------------------------

ASPECT           = 8.0      # block length over height
CHANNEL          = 12.0     # plain channel between P0 and P1, P2 and P3
PORT_UTIL        = 0.58
TOP_UTIL         = 0.62
EDGE_SOUTH       = 2.688    # room for the top's port buffers under the partitions
EDGE_NORTH       = 1.056
PORT_MARGIN      = 1.08     # partition core inside its outline
ROW              = 0.27
SITE             = 0.054
PIN_GRID         = 0.048    # M4 and M5 pitch
X_GRID           = 0.432    # common multiple of the site and the M5 pitch

RF_PAIR_CHANNEL  = 10.0     # pin channel of a register file pair
RF_ROW_CENTRE    = 0.40     # share of the partition height
RF_ROW_SPAN      = 0.60     # share of the width west of the lane buffer column
RF_PAIR_GAP      = 2.16     # least gap between register file pairs
BANK_HALO        = 1.08
BANK_PIN_ROOM    = 10.8     # logic and hold buffers at a bank's pin edge
BANK_PAIR_GAP    = 2.16     # backs of neighbouring bank pairs
STACK_TOP_ROOM   = 10.8     # above an R90 stack, for the upper bank's pins
COLUMN_GAP       = 2.16     # between the two banks of a column
MERGE_ROOM       = 20.0     # merges and lane transport registers at the region's ends

# Default top cell area until the top netlist exists: 35,000 cells at 0.12 um2.
TOP_CELL_AREA_GUESS = 4200.0

# Scan swap after the floorplan: each plain flop takes its scan twin's area.
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


# --------------------------------------------------------------------------
# LEF sizes and netlist counts
# --------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_netlist(path):
    modules = {}
    current = None
    statement = ""
    for line in open(path):
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = re.match(r"module\s+(\S+?)\s*[(;]", line)
        if match:
            current = modules.setdefault(match.group(1), [])
            statement = ""
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        if current is None:
            continue
        statement += " " + line
        if not statement.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", statement)
        keyword = match.group(1) if match else ""
        if match and keyword not in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            current.append(match.group(1))
        statement = ""
    return modules


def count_cells(modules, top, counts=None):
    counts = {} if counts is None else counts
    for master in modules.get(top, []):
        if master in modules:
            count_cells(modules, master, counts)
        else:
            counts[master] = counts.get(master, 0) + 1
    return counts


def scan_area(master, sizes):
    for plain, twin in SCAN_TWIN.items():
        if master.startswith(plain + "_"):
            master = twin + master[len(plain):]
    width, height = sizes[master]
    return width * height


def level_areas(netlist, top, sizes, hard=()):
    counts = count_cells(read_netlist(netlist), top)
    cells = 0.0
    macros = {}
    missing = set()
    for master, number in counts.items():
        if master in hard:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if height > 10 * ROW:
            macros[master] = macros.get(master, 0) + number
        else:
            cells += number * scan_area(master, sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {sorted(missing)} in {netlist}")
    return {"instances": sum(counts.values()), "cell_area": cells, "macros": macros}


# --------------------------------------------------------------------------
# Grid helpers
# --------------------------------------------------------------------------

def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(round(value / grid, 6)) * grid, 4)


def on_pin_grid(x, offset=0.0):
    return round(math.floor((x - offset) / PIN_GRID) * PIN_GRID + offset, 4)


# --------------------------------------------------------------------------
# Register files of the partition
# --------------------------------------------------------------------------

# The lane buffer holds nearly half the registers and its read muxes, so it
# takes a full-height column of about 40% of the width under the lane pins. The
# register file row and the link and delimiter logic on either side of it
# keep to the rest. The link logic is about two thirds of the delimiter's
# size, so the row sits below the middle.
def port_macros(width, height, rf_size, row_fraction):
    rf_width, rf_height = rf_size
    row_y = snap(height * row_fraction - rf_height / 2, ROW)
    pair = 2 * rf_width + RF_PAIR_CHANNEL
    start = PORT_MARGIN + 2 * SITE * 10
    # A narrow partition packs the pairs with the least gap rather than
    # keep the lane buffer's column
    span = max(width * RF_ROW_SPAN, start + 4 * pair + 3 * RF_PAIR_GAP)
    if span > width - PORT_MARGIN:
        sys.exit(f"floorplan: four register file pairs need {span:.1f} um of {width:.1f} um")
    gap = (span - start - 4 * pair) / 3
    places = []
    for index in range(4):
        left = start + index * (pair + gap)
        # pin edges face the channel, read pins at the north end
        places.append((snap(left, SITE), row_y, "R180"))
        places.append((snap(left + rf_width + RF_PAIR_CHANNEL, SITE), row_y, "MX"))
    return places


# --------------------------------------------------------------------------
# Agent queue banks of the top region
# --------------------------------------------------------------------------

def row_region_width(bank_size):
    width, _ = bank_size
    pair = 2 * width + BANK_PIN_ROOM
    return 6 * pair + 5 * BANK_PAIR_GAP + 2 * BANK_HALO


def stack_region_width(bank_size):
    _, height = bank_size
    return 6 * height + 5 * BANK_PAIR_GAP + 2 * MERGE_ROOM


def column_region_width(bank_size):
    width, _ = bank_size
    return 6 * (width + BANK_PIN_ROOM) + 5 * BANK_PAIR_GAP + 2 * MERGE_ROOM


LEAST_REGION_WIDTH = {"row": row_region_width, "stack": stack_region_width,
                      "column": column_region_width}


def top_banks(region, height, bank_size, arrangement):
    bank_width, bank_height = bank_size
    left, right = region
    places = []
    queues = []
    if arrangement == "row":
        pair = 2 * bank_width + BANK_PIN_ROOM
        spare = (right - left) - 6 * pair
        step = pair + spare / 6
        # The banks' pins lie on M4, so the row goes up to the next M4 track
        # where the router finds an access point for every pin
        y = round(snap_up(snap_down(height - EDGE_NORTH - bank_height, ROW), PIN_GRID), 4)
        for queue in range(6):
            x = left + spare / 12 + queue * step
            # pin edges face the shared channel of the queue
            places.append((snap(x, SITE), y, "MY"))
            places.append((snap(x + bank_width + BANK_PIN_ROOM, SITE), y, "R0"))
            queues.append((round(x, 3), round(x + pair, 3)))
    elif arrangement == "column":
        # A queue's two banks stand one above the other with their pin edges
        # on one channel, which faces the centre. The queue buses cross the
        # banks on M5 to M7, and the band below keeps M2 and M4.
        column = bank_width + BANK_PIN_ROOM
        spare = (right - left) - 2 * MERGE_ROOM - 6 * column
        step = column + spare / 5
        upper = round(snap_up(snap_down(height - EDGE_NORTH - bank_height, ROW), PIN_GRID), 4)
        lower = round(snap_up(snap_down(upper - bank_height - COLUMN_GAP, ROW), PIN_GRID), 4)
        for queue in range(6):
            x = left + MERGE_ROOM + queue * step
            if queue < 3:
                bank_x, orientation = x, "MY"
            else:
                bank_x, orientation = x + BANK_PIN_ROOM, "R0"
            places.append((snap(bank_x, SITE), lower, orientation))
            places.append((snap(bank_x, SITE), upper, orientation))
            queues.append((round(x, 3), round(x + column, 3)))
    else:
        # Stacks turned R90 leave columns at both ends for the merges, since
        # the lane buses arrive over the whole height of the partitions.
        stack = bank_height
        spare = (right - left) - 2 * MERGE_ROOM - 6 * stack
        step = stack + spare / 5
        upper = snap(height - STACK_TOP_ROOM - bank_width, ROW)
        lower = snap_down(upper - bank_width, ROW)
        for queue in range(6):
            x = snap(left + MERGE_ROOM + queue * step, SITE)
            # lower bank pins face the band below, upper bank pins face north
            places.append((x, lower, "R90"))
            places.append((x, upper, "R270"))
            queues.append((x, round(x + stack, 3)))
    return places, queues


# --------------------------------------------------------------------------
# Block outline
# --------------------------------------------------------------------------

def solve_height(port_area, top_area, top_least_width):
    def excess(height):
        port_width = port_area / (height - EDGE_SOUTH - EDGE_NORTH)
        top_width = max(top_area / height, top_least_width)
        return ASPECT * height - (4 * port_width + 2 * CHANNEL + top_width)

    low, high = 20.0, 1000.0
    for _ in range(200):
        middle = (low + high) / 2
        if excess(middle) < 0:
            low = middle
        else:
            high = middle
    return high


def plan(port, top, sizes, arrangement, row_fraction):
    rf_size = sizes["fakeregfile_64x64"]
    bank_size = sizes["fakeram7_64x256"]
    rf_area = 8 * rf_size[0] * rf_size[1]
    bank_area = 12 * bank_size[0] * bank_size[1]

    port_area = (port["cell_area"] + rf_area) / PORT_UTIL
    top_area = (top["cell_area"] + bank_area) / TOP_UTIL
    # The partition is hardened at the height that the row of banks gave,
    # so every arrangement keeps that height and only the top region's
    # width follows the arrangement.
    height = snap_up(solve_height(port_area, top_area, row_region_width(bank_size)), 2 * ROW)
    least = LEAST_REGION_WIDTH[arrangement](bank_size)

    port_height = round(height - EDGE_SOUTH - EDGE_NORTH, 4)
    port_width = snap_up(port_area / port_height, X_GRID)
    top_width = snap_up(max(top_area / height, least), X_GRID)
    sized_by = "banks" if least > top_area / height else "utilization"

    # West to east: P0, channel, P1, top region, P2, channel, P3
    x_port0 = 0.0
    x_port1 = x_port0 + port_width + CHANNEL
    x_region = x_port1 + port_width
    # Mirrored copies keep their pins on the top's tracks. The partition
    # width and the channel are whole multiples of the pitch, so P3 stays on
    # them too.
    x_port2 = on_pin_grid(x_region + top_width + port_width, 0.024) - port_width
    x_port3 = x_port2 + port_width + CHANNEL
    length = snap_up(x_port3 + port_width, SITE)

    region = (x_region, x_port2)
    banks, queues = top_banks(region, height, bank_size, arrangement)
    macros = port_macros(port_width, port_height, rf_size, row_fraction)

    core_bottom = snap_up(PORT_MARGIN, ROW)
    core_top = core_bottom + snap_down(port_height - 2 * core_bottom, 2 * ROW)
    port_core = (PORT_MARGIN, core_bottom, snap(port_width - PORT_MARGIN, SITE), round(core_top, 4))
    return {
        "arrangement": arrangement,
        "height": height,
        "length": length,
        "aspect": round(length / height, 3),
        "port": {
            "die": [0.0, 0.0, port_width, port_height],
            "core": list(port_core),
            "macros": macros,
            "rf_size": rf_size,
            "pair_channel": RF_PAIR_CHANNEL,
            "util": PORT_UTIL,
            "cell_area": round(port["cell_area"], 1),
            "instances": port["instances"],
        },
        "top": {
            "die": [0.0, 0.0, length, height],
            "core": [0.0, 0.0, length, height],
            "partitions": [[x_port0, EDGE_SOUTH, "R0"], [x_port1, EDGE_SOUTH, "R0"],
                           [round(x_port2, 4), EDGE_SOUTH, "MY"], [round(x_port3, 4), EDGE_SOUTH, "MY"]],
            "partition_size": [port_width, port_height],
            "region": [x_region, 0.0, x_port2, height],
            "channels": [[x_port0 + port_width, x_port1], [x_port2 + port_width, x_port3]],
            "banks": banks,
            "queues": queues,
            "bank_size": bank_size,
            "bank_halo": BANK_HALO,
            "bank_pin_room": BANK_PIN_ROOM,
            "edges": [EDGE_SOUTH, EDGE_NORTH],
            "util": TOP_UTIL,
            "sized_by": sized_by,
            "cell_area": round(top["cell_area"], 1),
            "instances": top["instances"],
        },
    }


# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------

def tcl_value(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, float):
        return f"{value:.4f}".rstrip("0").rstrip(".")
    return str(value)


def write_level(folder, level, values):
    name_width = max(len(key) for key in values) + 2
    with open(os.path.join(folder, level + ".tcl"), "w") as out:
        out.write("# " + "=" * 74 + "\n")
        out.write(f"# {level}.tcl: floorplan values written by floorplan.py\n")
        out.write("# " + "=" * 74 + "\n\n")
        for key, value in values.items():
            out.write(f"set ::floorplan({key}){' ' * (name_width - len(key))}{tcl_value(value)}\n")
    die = " ".join(tcl_value(v) for v in values["die"])
    core = " ".join(tcl_value(v) for v in values["core"])
    with open(os.path.join(folder, level + ".mk"), "w") as out:
        out.write(f"export DIE_AREA  = {die}\n")
        out.write(f"export CORE_AREA = {core}\n")


def main():
    parser = argparse.ArgumentParser(description="block outline and macro places")
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF files or globs with cell sizes")
    parser.add_argument("--banks", choices=sorted(LEAST_REGION_WIDTH), default="stack")
    parser.add_argument("--rf-row", type=float, default=RF_ROW_CENTRE, help="register file row centre, share of height")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    sizes = read_lef_sizes(lefs)

    port = level_areas(args.port_netlist, "tdx_port", sizes)
    if args.top_netlist:
        top = level_areas(args.top_netlist, "tdx_top", sizes, hard=("tdx_port",))
    else:
        top = {"instances": 0, "cell_area": TOP_CELL_AREA_GUESS, "macros": {}}

    result = plan(port, top, sizes, args.banks, args.rf_row)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(result, out, indent=1)

    port_plan = result["port"]
    write_level(args.out, "tdx_port", {
        "die": port_plan["die"],
        "core": port_plan["core"],
        "rf_places": port_plan["macros"],
        "rf_pair_channel": port_plan["pair_channel"],
    })
    top_plan = result["top"]
    write_level(args.out, "tdx_top", {
        "die": top_plan["die"],
        "core": top_plan["core"],
        "arrangement": result["arrangement"],
        "partition_places": top_plan["partitions"],
        "partition_size": top_plan["partition_size"],
        "region": top_plan["region"],
        "channels": top_plan["channels"],
        "bank_places": top_plan["banks"],
        "queue_spans": top_plan["queues"],
        "bank_halo": top_plan["bank_halo"],
        "bank_pin_room": top_plan["bank_pin_room"],
        "edges": top_plan["edges"],
    })

    print(f"block    {result['length']:8.2f} x {result['height']:6.2f} um  (aspect {result['aspect']})")
    print(f"tdx_port {port_plan['die'][2]:8.2f} x {port_plan['die'][3]:6.2f} um  "
          f"{port_plan['instances']} instances, {port_plan['cell_area']:.0f} um2 of cells after scan")
    print(f"tdx_top  region {top_plan['region'][2] - top_plan['region'][0]:8.2f} um wide, "
          f"{top_plan['instances']} instances, {top_plan['cell_area']:.0f} um2 of cells after scan, "
          f"banks as {result['arrangement']}, width set by the {top_plan['sized_by']}")


if __name__ == "__main__":
    main()
