#!/usr/bin/env python3
# ==========================================================================
# tdx_link_reset_mix.py: per-bit mixed capture at reset assertion
# ==========================================================================

import argparse
import json
import sys

FLOPS = {"$_DFF_P_", "$_DFF_N_"}
BOUNDARY = {"$anyseq", "$anyconst", "$anyinit", "$allseq", "$allconst", "$scopeinfo"}
OUTPUTS = {"Y"}


def fail(message):
    sys.exit(f"tdx_link_reset_mix: {message}")


def is_gate(cell):
    kind = cell["type"]
    if not kind.startswith("$_") or kind in FLOPS:
        return False
    directions = cell["port_directions"]
    return all(len(bits) == 1 for bits in cell["connections"].values()) and \
        [port for port, way in directions.items() if way == "output"] == ["Y"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--mix-port", required=True)
    parser.add_argument("--probe", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get(args.top)
    if module is None:
        fail(f"no module {args.top}")
    cells = module["cells"]
    netnames = module["netnames"]

    # netlist check
    for name, cell in cells.items():
        if cell["type"] in FLOPS or cell["type"] in BOUNDARY or is_gate(cell):
            continue
        fail(f"cell {name} of type {cell['type']} is not a single-bit gate or flop")

    if args.net not in netnames or len(netnames[args.net]["bits"]) != 1:
        fail(f"no single-bit net {args.net}")
    reset_bit = netnames[args.net]["bits"][0]
    if not isinstance(reset_bit, int):
        fail(f"net {args.net} is the constant {reset_bit}")

    # drivers and readers
    driver = {}
    readers = {}
    for name, cell in cells.items():
        if not is_gate(cell):
            continue
        for port, bits in cell["connections"].items():
            bit = bits[0]
            if port in OUTPUTS:
                driver[bit] = name
            elif isinstance(bit, int):
                readers.setdefault(bit, []).append(name)

    # nets that depend on the reset without a flop between
    dependent = {reset_bit}
    pending = [reset_bit]
    while pending:
        bit = pending.pop()
        for name in readers.get(bit, []):
            out = cells[name]["connections"]["Y"][0]
            if isinstance(out, int) and out not in dependent:
                dependent.add(out)
                pending.append(out)

    affected = sorted(
        name for name, cell in cells.items()
        if cell["type"] in FLOPS and cell["connections"]["D"][0] in dependent)
    if not affected:
        fail(f"no flop takes {args.net} in its next value")

    next_bit = 1 + max(
        [bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int)] +
        [bit for port in module["ports"].values() for bit in port["bits"] if isinstance(bit, int)])

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    mix_bit = new_bit()
    pick_bits = [new_bit() for _ in affected]
    new_cells = {}

    # free choice of each flop bit
    new_cells["link_rst_pick"] = {
        "hide_name": 0,
        "type": "$anyseq",
        "parameters": {"WIDTH": format(len(affected), "032b")},
        "attributes": {},
        "port_directions": {"Y": "output"},
        "connections": {"Y": pick_bits},
    }

    # cone copies with the reset taken from the choice
    for index, flop in enumerate(affected):
        choice = new_bit()
        new_cells[f"link_rst_choice_{index}"] = {
            "hide_name": 1,
            "type": "$_MUX_",
            "parameters": {},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": [reset_bit], "B": [pick_bits[index]], "S": [mix_bit], "Y": [choice]},
        }
        copies = {reset_bit: choice}

        # A gate is copied once all its inputs that depend on the reset are.
        stack = [cells[flop]["connections"]["D"][0]]
        while stack:
            bit = stack[-1]
            if bit in copies:
                stack.pop()
                continue
            gate = cells[driver[bit]]
            missing = [bits[0] for port, bits in gate["connections"].items()
                       if port not in OUTPUTS and bits[0] in dependent and bits[0] not in copies]
            if missing:
                stack.extend(missing)
                if len(stack) > len(dependent):
                    fail(f"combinational loop behind flop {flop}")
                continue
            copies[bit] = new_bit()
            new_cells[f"link_rst_cone_{index}_{len(copies)}"] = {
                "hide_name": 1,
                "type": gate["type"],
                "parameters": gate.get("parameters", {}),
                "attributes": {},
                "port_directions": gate["port_directions"],
                "connections": {
                    port: [copies[bit]] if port in OUTPUTS else [copies.get(bits[0], bits[0])]
                    for port, bits in gate["connections"].items()},
            }
            stack.pop()

        cells[flop]["connections"]["D"] = [copies[cells[flop]["connections"]["D"][0]]]

    cells.update(new_cells)

    # ports
    module["ports"][args.mix_port] = {"direction": "input", "bits": [mix_bit]}
    netnames[args.mix_port] = {"hide_name": 0, "bits": [mix_bit], "attributes": {}}
    for probe in args.probe:
        port, _, wire = probe.partition("=")
        if wire not in netnames:
            fail(f"no net {wire} to probe")
        module["ports"][port] = {"direction": "output", "bits": list(netnames[wire]["bits"])}

    # flop names for the log
    register = {}
    for name, net in sorted(netnames.items(), key=lambda item: not item[0].endswith("_q")):
        if net.get("hide_name"):
            continue
        for offset, bit in enumerate(net["bits"]):
            register.setdefault(bit, (name, offset, len(net["bits"])))
    lines = []
    for flop in affected:
        bit = cells[flop]["connections"]["Q"][0]
        lines.append(register.get(bit, (flop, 0, 1)))

    with open(args.report, "w") as handle:
        handle.write(f"{len(affected)} flop bits take {args.net} in their next value\n")
        handle.write(f"{len(new_cells) - 1 - len(affected)} gates copied into their cones\n")
        for name, offset, width in sorted(lines):
            handle.write(f"{name}\n" if width == 1 else f"{name}[{offset}]\n")

    with open(args.output, "w") as handle:
        json.dump({"creator": design.get("creator", ""),
                   "modules": {args.name: module}}, handle)


if __name__ == "__main__":
    main()
