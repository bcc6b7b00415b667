#!/usr/bin/env python3
# ==========================================================================
# check_views.py: reads of the hand-off views against each other
# ==========================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap
import xml.etree.ElementTree as ElementTree

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "bidirect": "inout",
              "feedthru": "inout", "tristate": "output", "internal": "internal"}
SUPPLY_USES = {"POWER", "GROUND"}


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_lef(path, level):
    """Pins of one macro: name -> direction, use and shapes by layer."""
    pins = {}
    macro = None
    pin = None
    layer = None
    with open(path) as lef:
        for raw in lef:
            words = raw.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != level:
                continue
            elif words[0] == "PIN":
                pin = {"direction": "input", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is None:
                if words[:2] == ["END", level]:
                    macro = None
            elif words[0] == "DIRECTION":
                pin["direction"] = DIRECTIONS[words[1].lower()]
            elif words[0] == "USE":
                pin["use"] = words[1].upper()
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(word) for word in words[1:] if word != ";" and word != "MASK"][-4:]
                pin["shapes"].append((layer, values))
            elif words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
    if not pins:
        raise ValueError(f"{path} has no macro {level} with pins")
    return pins


def expand(name, declared_range):
    if not declared_range:
        return [name]
    first, last = (int(value) for value in declared_range)
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_netlist_ports(path, level):
    """Port bits of one module: name -> direction."""
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(-?\d+):(-?\d+)\]\s*)?(.+?);")
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+\\?{re.escape(level)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = declaration.match(line)
            if match:
                direction, first, last, names = match.groups()
                for name in names.split(","):
                    name = name.strip().lstrip("\\").strip()
                    for bit in expand(name, (first, last) if first is not None else None):
                        ports[bit] = direction
    if not ports:
        raise ValueError(f"{path} has no module {level} with ports")
    return ports


def read_clock_ports(path):
    """Ports that the constraints put a clock on."""
    ports = set()
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}: unparsed line {line.rstrip()!r}")
            ports.add(words[1])
    if not ports:
        raise ValueError(f"{path} lists no clock port")
    return ports


def read_liberty_pins(path):
    """The timer's dump of a model: name -> direction and clock flag."""
    pins = {}
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if len(words) != 3:
                raise ValueError(f"{path}: unparsed line {line.rstrip()!r}")
            pins[words[0]] = (DIRECTIONS.get(words[1], words[1]), words[2] == "1")
    if not pins:
        raise ValueError(f"{path} lists no pins")
    return pins


def label_layers(lyt):
    """GDS layer and datatype of each metal's labels, from the kit's technology file."""
    layers = {}
    for element in ElementTree.parse(lyt).iter("layer-map"):
        for name, layer, datatype in re.findall(r"'(\w+)\.LABEL\s*:\s*(\d+)/(\d+)'", element.text or ""):
            layers[(int(layer), int(datatype))] = name
    if not layers:
        raise ValueError(f"{lyt} maps no label layers")
    return layers


def read_labels(gds, level, layers):
    """Text labels of the top cell: list of name, metal, x, y in um."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(level)
    if cell is None:
        raise ValueError(f"{gds} has no cell {level}")
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = layers.get((info.layer, info.datatype))
        if metal is None:
            continue
        for shape in cell.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            labels.append((text.string, metal, text.x * layout.dbu, text.y * layout.dbu))
    return labels


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def report(name, problems, passed):
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} {name}: {len(problems)} found" if problems else f"{verdict} {name}: {passed}")
    return 1 if problems else 0


def check_pins(args):
    liberty = read_liberty_pins(args.pins)
    lef = {name: pin for name, pin in read_lef(args.lef, args.level).items()
           if pin["use"] not in SUPPLY_USES}
    netlist = read_netlist_ports(args.netlist, args.level)
    problems = []
    for name in sorted(set(liberty) | set(lef) | set(netlist)):
        seen = {"liberty": liberty.get(name, (None,))[0],
                "LEF": lef[name]["direction"] if name in lef else None,
                "netlist": netlist.get(name)}
        missing = [view for view, direction in seen.items() if direction is None]
        if missing:
            problems.append(f"{name}: not in the {' and '.join(missing)}")
        elif len(set(seen.values())) > 1:
            problems.append(f"{name}: " + ", ".join(f"{direction} in the {view}" for view, direction in seen.items()))
    clocks = sorted(name for name, (direction, clock) in liberty.items() if clock)
    constrained = sorted(read_clock_ports(args.clocks))
    if clocks != constrained:
        problems.append(f"clock pins {clocks} in the liberty, clocks on {constrained} in its constraints")
    lef_clocks = sorted(name for name, pin in lef.items() if pin["use"] == "CLOCK")
    if lef_clocks and lef_clocks != clocks:
        problems.append(f"clock pins {clocks} in the liberty, {lef_clocks} in the LEF")
    for name in clocks:
        if lef.get(name, {}).get("direction") != "input" or netlist.get(name) != "input":
            problems.append(f"clock pin {name}: not an input of both the LEF and the netlist")
    return report(f"pins {os.path.splitext(os.path.basename(args.pins))[0]}", problems,
                  f"{len(liberty)} pins and clocks {', '.join(clocks)} match the LEF, the netlist and the constraints")


def inside(x, y, box, slack=1e-3):
    left, bottom, right, top = box
    return left - slack <= x <= right + slack and bottom - slack <= y <= top + slack


def check_labels(args):
    lef = read_lef(args.lef, args.level)
    labels = read_labels(args.gds, args.level, label_layers(args.lyt))
    problems = []
    by_name = {}
    for name, metal, x, y in labels:
        by_name.setdefault(name, []).append((metal, x, y))
        if name not in lef:
            problems.append(f"label {name} on {metal} at ({x:.3f}, {y:.3f}) names no LEF pin")
    for name, pin in sorted(lef.items()):
        found = by_name.get(name, [])
        if not found:
            problems.append(f"LEF pin {name} has no label in the GDS")
            continue
        on_shape = any(metal == layer and inside(x, y, box)
                       for metal, x, y in found for layer, box in pin["shapes"])
        if not on_shape:
            metal, x, y = found[0]
            problems.append(f"LEF pin {name}: its label on {metal} at ({x:.3f}, {y:.3f}) lies on none of its shapes")
    return report(f"labels {os.path.basename(args.gds)}", problems,
                  f"{len(lef)} LEF pins, each labelled on its own shape, and no other label")


def check_sdc_log(args):
    problems = []
    state = "before"
    with open(args.log) as log:
        for line in log:
            if line.startswith("SDC read begins"):
                state = "reading"
            elif line.startswith("SDC read ends"):
                state = "done"
            elif state == "reading" and re.search(r"not found|\bError\b|\[ERROR", line):
                problems.append(line.rstrip())
    if state != "done":
        problems.append(f"the read did not finish (see {args.log})")
    return report(f"constraints {args.mode}", problems, "every name matched in the routed netlist")


def commit_of(tree):
    head = subprocess.run(["git", "-C", tree, "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    status = subprocess.run(["git", "-C", tree, "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def write_manifest(args):
    rows = []
    for entry in args.entry:
        fields = entry.split("|")
        if len(fields) != 6:
            print(f"FAIL manifest: unparsed entry {entry!r}")
            return 1
        name, view, level, corner, mode, source = fields
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            print(f"MISSING manifest: {path}")
            return 1
        rows.append([name, view, level, corner or "-", mode or "-", source, digest(path)])
    columns = ["File", "View", "Level", "Corner", "Mode", "Source", "SHA-256"]
    widths = [max(len(row[index]) for row in rows + [columns]) for index in range(len(columns))]
    with open(os.path.join(args.dir, "MANIFEST"), "w") as manifest:
        manifest.write(f"Silverside-TDX hand-off views, built from commit {commit_of(args.tree)}\n\n")
        if args.note:
            manifest.write(textwrap.fill(args.note, 78) + "\n\n")
        for row in [columns] + rows:
            manifest.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    print(f"PASS manifest: {len(rows)} files")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("--level", required=True)
    pins.add_argument("--pins", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--clocks", required=True)
    pins.set_defaults(run=check_pins)

    labels = commands.add_parser("labels")
    labels.add_argument("--level", required=True)
    labels.add_argument("--lef", required=True)
    labels.add_argument("--gds", required=True)
    labels.add_argument("--lyt", required=True)
    labels.set_defaults(run=check_labels)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--log", required=True)
    sdc.set_defaults(run=check_sdc_log)

    manifest = commands.add_parser("manifest")
    manifest.add_argument("--dir", required=True)
    manifest.add_argument("--tree", default=".")
    manifest.add_argument("--note", default="")
    manifest.add_argument("entry", nargs="+", help="file|view|level|corner|mode|source")
    manifest.set_defaults(run=write_manifest)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
