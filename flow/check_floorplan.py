# ==========================================================================
# check_floorplan.py: placed design against the floorplan targets
# ==========================================================================

# Runs in the open viewer's Python (openroad -python), since the router's own
# database is read through DEF.

import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import floorplan  # noqa: E402
from openroad import Design, Tech  # noqa: E402

GROWTH = 12.0      # utilization points that taps, repair and hold buffers may add
HIGH_LAYERS = {"tdx_port": "M5", "tdx_top": "M7"}
SUPPLY_PIN_LAYERS = {"tdx_port": "M5", "tdx_top": "M9"}
PORT_EDGES = {
    "tdx_port": [
        (r"rx_|ack_|crd_beat|crd_msg|lnk_clk|lnk_rst_n", "bottom", "M5"),
        (r"lane_flit|ann_|gnt_|cfg_|crd_gray|core_clk|core_rst_n|flush|agt_enable|idle|wake|scan_",
         "right", "M4"),
    ],
    "tdx_top": [
        (r"rx\d_|ack\d_|crd\d_|lnk_clk\d|lnk_rst_n\d", "bottom", "M5"),
        (r"agt\d_|core_clk|core_rst_n|scan_", "top", "M5"),
    ],
}
RF_ORIENTATIONS = ["R180", "MX"]


# --------------------------------------------------------------------------
# Reading
# --------------------------------------------------------------------------

def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, box):
    return [microns(block, box.xMin()), microns(block, box.yMin()),
            microns(block, box.xMax()), microns(block, box.yMax())]


class Checks:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.failures.append(text)
            print("FAIL " + text)


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def check_settings(checks, level, config):
    checks.expect(config.get("MAX_ROUTING_LAYER") == HIGH_LAYERS[level],
                  f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {HIGH_LAYERS[level]}")
    checks.expect(config.get("MIN_ROUTING_LAYER") == "M2",
                  f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}, not M2")


def check_layers(checks, level, block):
    top_index = int(HIGH_LAYERS[level][1:])
    supply_layers = {}
    for port in block.getBTerms():
        for pin in port.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                if port.getSigType() in ("POWER", "GROUND"):
                    supply_layers.setdefault(port.getName(), set()).add(int(layer[1:]))
                else:
                    checks.expect(int(layer[1:]) <= top_index,
                                  f"signal pin {port.getName()} on {layer} above {HIGH_LAYERS[level]}")
    # The supply is fed over the pins of the highest layer.
    for name in ("VDD", "VSS"):
        highest = max(supply_layers.get(name, {0}))
        checks.expect(f"M{highest}" == SUPPLY_PIN_LAYERS[level],
                      f"supply {name} has its highest pins on M{highest}, not {SUPPLY_PIN_LAYERS[level]}")


def check_pins(checks, level, block, values):
    die = box_of(block, block.getDieArea())
    sides = {"left": 0, "bottom": 1, "right": 2, "top": 3}
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        name = port.getName()
        rule = next(((edge, layer) for pattern, edge, layer in PORT_EDGES[level]
                     if re.match(pattern, name)), None)
        if rule is None:
            checks.expect(False, f"pin {name} has no planned edge")
            continue
        edge, layer = rule
        pins = port.getBPins()
        checks.expect(len(pins) > 0, f"pin {name} is not placed")
        for pin in pins:
            shape = box_of(block, pin.getBBox())
            index = sides[edge]
            on_edge = abs(shape[index] - die[index]) < 0.01
            checks.expect(on_edge, f"pin {name} is not on the {edge} edge")
            for part in pin.getBoxes():
                checks.expect(part.getTechLayer().getName() == layer,
                              f"pin {name} on {part.getTechLayer().getName()}, not {layer}")
            if level == "tdx_top":
                check_top_pin_span(checks, name, shape, values)


def check_top_pin_span(checks, name, shape, values):
    centre = (shape[0] + shape[2]) / 2
    match = re.match(r"(?:rx|ack|crd)(\d)_|lnk_(?:clk|rst_n)(\d)$", name)
    if match:
        port = int(match.group(1) or match.group(2))
        x0 = values["top"]["partitions"][port][0]
        width = values["top"]["partition_size"][0]
        checks.expect(x0 <= centre <= x0 + width, f"pin {name} is not under partition {port}")
    match = re.match(r"agt(\d)_", name)
    if match:
        lo, hi = values["top"]["queues"][int(match.group(1))]
        checks.expect(lo <= centre <= hi, f"pin {name} is not over queue {match.group(1)}")


# Taps, and the fillers and decaps of a final layout, are left out
SPACERS = ("TAPCELL", "FILLER", "DECAP")


def standard_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getName().startswith(SPACERS):
            continue
        yield inst


def check_keepouts(checks, block, config, extra_keepouts):
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    keepouts = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x0, y0, x1, y1 = box_of(block, inst.getBBox())
            keepouts.append((inst.getName(), x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
    keepouts.extend(extra_keepouts)
    intruders = {}
    for inst in standard_cells(block):
        x0, y0, x1, y1 = box_of(block, inst.getBBox())
        for name, kx0, ky0, kx1, ky1 in keepouts:
            if x0 < kx1 - 1e-3 and x1 > kx0 + 1e-3 and y0 < ky1 - 1e-3 and y1 > ky0 + 1e-3:
                intruders.setdefault(name, []).append(inst.getName())
    for name, cells in intruders.items():
        checks.expect(False, f"{len(cells)} cells inside the keep-out of {name}, such as {cells[0]}")
    checks.expect(True, "keep-outs")


def check_utilization(checks, level, block, values, area):
    target = 100 * values[level.split("_")[1]]["util"]
    x0, y0, x1, y1 = area
    region = (x1 - x0) * (y1 - y0)
    used = 0.0
    for inst in block.getInsts():
        bx0, by0, bx1, by1 = box_of(block, inst.getBBox())
        if inst.getMaster().isBlock() and inst.getMaster().getName() == "tdx_port":
            continue
        if inst.getMaster().getName().startswith(SPACERS[1:]):
            continue
        width = max(0.0, min(bx1, x1) - max(bx0, x0))
        height = max(0.0, min(by1, y1) - max(by0, y0))
        used += width * height
    placed = 100 * used / region
    print(f"utilization {placed:.1f} % over {x1 - x0:.1f} x {y1 - y0:.1f} um, "
          f"target {target:.0f} % at the start, {target + GROWTH:.0f} % at most once placed")
    checks.expect(placed <= target + GROWTH, f"utilization {placed:.1f} % over {target + GROWTH:.0f} %")
    # A top region whose width the bank row sets is emptier by design.
    if values[level.split("_")[1]].get("sized_by", "utilization") == "utilization":
        checks.expect(placed >= target - 5.0, f"utilization {placed:.1f} % far under the {target:.0f} % target")


def check_port_macros(checks, block, values):
    files = sorted((inst.getName(), inst) for inst in block.getInsts()
                   if inst.getMaster().getName() == "fakeregfile_64x64")
    checks.expect(len(files) == 8, f"{len(files)} register files, not 8")
    by_x = sorted(files, key=lambda item: item[1].getBBox().xMin())
    ys = {item[1].getBBox().yMin() for item in files}
    checks.expect(len(ys) == 1, "register files are not in one row")
    for index, (name, inst) in enumerate(by_x):
        orientation = inst.getOrient()
        want = RF_ORIENTATIONS[index % 2]
        checks.expect(orientation == want, f"register file {name} is {orientation}, not {want}")
    for left, right in zip(by_x[0::2], by_x[1::2]):
        gap = microns(block, right[1].getBBox().xMin() - left[1].getBBox().xMax())
        checks.expect(abs(gap - values["port"]["pair_channel"]) < 0.1,
                      f"pin channel of {left[0]} and {right[0]} is {gap:.2f} um")


def check_top_macros(checks, block, values):
    partitions = sorted((inst.getName(), inst) for inst in block.getInsts()
                        if inst.getMaster().getName() == "tdx_port")
    checks.expect(len(partitions) == 4, f"{len(partitions)} partitions, not 4")
    by_x = sorted(partitions, key=lambda item: item[1].getBBox().xMin())
    for index, (name, inst) in enumerate(by_x):
        want = values["top"]["partitions"][index][2]
        checks.expect(inst.getOrient() == want, f"partition {name} is {inst.getOrient()}, not {want}")
    for left, right in ((by_x[0], by_x[1]), (by_x[2], by_x[3])):
        gap = microns(block, right[1].getBBox().xMin() - left[1].getBBox().xMax())
        checks.expect(gap <= floorplan.CHANNEL + 0.01, f"channel between {left[0]} and {right[0]} is {gap:.2f} um")
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"]
    checks.expect(len(banks) == 12, f"{len(banks)} queue banks, not 12")
    planned = sorted((round(x, 3), round(y, 3), o) for x, y, o in values["top"]["banks"])
    placed = sorted((round(microns(block, b.getBBox().xMin()), 3), round(microns(block, b.getBBox().yMin()), 3),
                     b.getOrient()) for b in banks)
    checks.expect(planned == placed, "queue banks are not at their planned places and orientations")


def check_scan(checks, block):
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFFHQNx\d_", inst.getMaster().getName())]
    checks.expect(not plain, f"{len(plain)} plain flops not swapped for scan flops, such as {plain[:1]}")
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    open_inputs = sum(1 for inst in scan if inst.findITerm("SI").getNet() is None)
    print(f"scan flops {len(scan)}, of which {open_inputs} with open scan inputs")
    checks.expect(open_inputs == 0, f"{open_inputs} scan flops with an open scan input")


def check_barred(checks, block, barred, allowed):
    counts = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith(SPACERS):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in barred):
            counts[name] = counts.get(name, 0) + 1
    for name, count in sorted(counts.items(), key=lambda item: -item[1]):
        checks.expect(False, f"{count} instances of the dont-use cell {name}")
    checks.expect(bool(barred), "no dont-use pattern given")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="placed design against the floorplan targets")
    parser.add_argument("--level", choices=("tdx_port", "tdx_top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--values", required=True, help="floorplan.json of the generator")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--dont-use", nargs="+", required=True, help="the flow's dont-use patterns")
    parser.add_argument("--allow", nargs="*", default=[], help="dont-use cells that the RTL instantiates")
    args = parser.parse_args()

    values = json.load(open(args.values))
    config = read_config(args.config)
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()

    checks = Checks()
    check_settings(checks, args.level, config)
    check_layers(checks, args.level, block)
    check_pins(checks, args.level, block, values)
    check_scan(checks, block)
    check_barred(checks, block, args.dont_use, args.allow)

    if args.level == "tdx_port":
        check_port_macros(checks, block, values)
        check_keepouts(checks, block, config, [])
        check_utilization(checks, args.level, block, values, box_of(block, block.getCoreArea()))
    else:
        check_top_macros(checks, block, values)
        strips = []
        width, height = values["top"]["partition_size"]
        top_edge = values["top"]["die"][3]
        for x, y, _ in values["top"]["partitions"]:
            strips.append((f"strip over {x:.1f}", x, y + height, x + width, top_edge))
        check_keepouts(checks, block, config, strips)
        x0, _, x1, _ = values["top"]["region"]
        check_utilization(checks, args.level, block, values, (x0, 0.0, x1, values["top"]["die"][3]))

    print(f"{checks.passes} passed, {len(checks.failures)} failed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
