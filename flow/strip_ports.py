# ==========================================================================
# strip_ports.py: turn output ports of a netlist into wires
# ==========================================================================

"""Write a copy of a flat Verilog netlist in which the named output ports are
internal wires, for an equivalence check against a reference without them."""

import argparse
import re
import sys


def strip(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit("ports not in the module header: " + " ".join(missing))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            raise SystemExit(f"output declaration of {port} found {count} times")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        sys.stdout.write(strip(handle.read(), args.port))


if __name__ == "__main__":
    main()
