# ==========================================================================
# check_chains.py: scan chain list against the placed design
# ==========================================================================

# Every chain of the list is followed through the level's DEF. Buffers and
# inverters that the repair puts on a chain or on scan_en are followed too,
# and each inverter counts toward the chain's polarity.

import argparse
import json
import re
import sys
from collections import defaultdict

MAX_LENGTH = 2000
MAX_ENABLE_LOADS = 64     # pins on one net of the scan_en tree, so that the repair has buffered it
SYNC_FIRST_STAGE = re.compile(r"(^|\.)u_\w*sync\.meta_q([\[$]|$)")
SCAN_FLOP = re.compile(r"^SDF")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_INPUTS = [(re.compile(r"^ICG"), "CLK"), (re.compile(r"^AO22"), "B1"),
                (BUFFER, "A"), (INVERTER, "A")]


# --------------------------------------------------------------------------
# Reading
# --------------------------------------------------------------------------

def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def def_section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


class Netlist:
    def __init__(self, def_path, lef_paths):
        text = open(def_path).read()
        self.directions = read_lef_directions(lef_paths)
        self.masters = {}
        for statement in def_section(text, "COMPONENTS").split(";"):
            words = statement.split()
            if len(words) >= 3 and words[0] == "-":
                self.masters[plain(words[1])] = words[2]
        self.port_direction = {}
        for statement in def_section(text, "PINS").split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-" and "DIRECTION" in words:
                self.port_direction[plain(words[1])] = words[words.index("DIRECTION") + 1]
        self.pins_of = defaultdict(list)
        self.net_of = {}
        for statement in def_section(text, "NETS").split(";"):
            words = statement.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                continue
            net = plain(words[1])
            body = words[2] if len(words) > 2 else ""
            body = body.split("+", 1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                key = ("PIN", plain(pin)) if inst == "PIN" else (plain(inst), plain(pin))
                self.pins_of[net].append(key)
                self.net_of[key] = net

    def is_output(self, key):
        inst, pin = key
        if inst == "PIN":
            return self.port_direction.get(pin) == "INPUT"
        return self.directions.get(self.masters.get(inst), {}).get(pin) == "OUTPUT"

    def driver(self, net):
        for key in self.pins_of.get(net, []):
            if self.is_output(key):
                return key
        return None

    def master(self, inst):
        return self.masters.get(inst, "")

    def reach(self, net, target, limit=4096):
        """Parity of the inversions from net to the target pin, or None."""
        front = [(net, 0)]
        seen = set()
        while front and len(seen) < limit:
            net, parity = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for key in self.pins_of.get(net, []):
                if key == target:
                    return parity
                inst, pin = key
                master = self.master(inst)
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    out = self.net_of.get((inst, "Y"))
                    if out:
                        front.append((out, parity ^ (1 if INVERTER.match(master) else 0)))
        return None

    def back(self, net, through):
        """Follow a net back to a port through the cells given with the input to take."""
        parity = 0
        for _ in range(256):
            key = self.driver(net)
            if key is None:
                return None, parity
            inst, pin = key
            if inst == "PIN":
                return pin, parity
            master = self.master(inst)
            follow = next((pin for pattern, pin in through if pattern.match(master)), None)
            if follow is None:
                return None, parity
            if INVERTER.match(master):
                parity ^= 1
            net = self.net_of.get((inst, follow))
            if net is None:
                return None, parity
        return None, parity


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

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


def port_index(name, bus):
    match = re.match(r"^%s\[(\d+)\]$" % bus, name)
    return int(match.group(1)) if match else None


def check_ports(checks, netlist, chains):
    inputs = sorted(i for i in map(lambda p: port_index(p, "scan_in"), netlist.port_direction) if i is not None)
    outputs = sorted(i for i in map(lambda p: port_index(p, "scan_out"), netlist.port_direction) if i is not None)
    checks.expect(inputs == outputs, "scan_in and scan_out ports differ")
    indices = sorted(entry["chain"] for entry in chains)
    checks.expect(indices == inputs, f"{len(indices)} chains for {len(inputs)} scan port pairs")
    for entry in chains:
        index = entry["chain"]
        checks.expect(entry["head"] == f"scan_in[{index}]" and entry["tail"] == f"scan_out[{index}]",
                      f"chain {index} runs from {entry['head']} to {entry['tail']}")


def clock_domain(netlist, inst, cache):
    net = netlist.net_of.get((inst, "CLK"))
    if net not in cache:
        cache[net] = netlist.back(net, CLOCK_INPUTS)[0] if net else None
    return cache[net]


def check_own_chain(checks, netlist, entry, cache):
    index = entry["chain"]
    flops = entry["flops"]
    checks.expect(0 < len(flops) <= MAX_LENGTH, f"chain {index} holds {len(flops)} flops")
    checks.expect(entry["length"] == len(flops), f"chain {index} says {entry['length']} flops and lists {len(flops)}")

    domains = {clock_domain(netlist, flop, cache) for flop in flops}
    checks.expect(domains == {entry["domain"]}, f"chain {index} is listed in {entry['domain']} and clocked by {sorted(map(str, domains))}")

    for end in (flops[0], flops[-1]):
        checks.expect(not SYNC_FIRST_STAGE.search(end), f"chain {index} ends on synchronizer first stage {end}")

    parity = netlist.reach(netlist.net_of.get(("PIN", entry["head"])), (flops[0], "SI"))
    checks.expect(parity is not None, f"chain {index}: {entry['head']} does not reach {flops[0]}")
    total = parity or 0
    broken = 0
    for before, after in zip(flops, flops[1:]):
        parity = netlist.reach(netlist.net_of.get((before, "QN")), (after, "SI"))
        if parity is None:
            broken += 1
            if broken <= 3:
                print(f"FAIL chain {index}: {before} does not shift into {after}")
        total += 1 + (parity or 0)
    checks.expect(broken == 0, f"chain {index} has {broken} broken links")
    parity = netlist.reach(netlist.net_of.get((flops[-1], "QN")), ("PIN", entry["tail"]))
    checks.expect(parity is not None, f"chain {index}: {flops[-1]} does not reach {entry['tail']}")
    total += 1 + (parity or 0)
    checks.expect(bool(total % 2) == entry["inverted"],
                  f"chain {index} inverts {total % 2} times mod 2, listed as {entry['inverted']}")


def check_passing_chain(checks, netlist, entry, partition):
    index = entry["chain"]
    inst = entry["through"]
    pin = entry["pin"]
    head = netlist.reach(netlist.net_of.get(("PIN", entry["head"])), (inst, f"scan_in[{pin}]"))
    checks.expect(head == 0, f"chain {index}: {entry['head']} does not reach {inst}/scan_in[{pin}]")
    tail = netlist.reach(netlist.net_of.get((inst, f"scan_out[{pin}]")), ("PIN", entry["tail"]))
    checks.expect(tail == 0, f"chain {index}: {inst}/scan_out[{pin}] does not reach {entry['tail']}")
    if partition is not None:
        inner = partition.get(pin)
        checks.expect(inner is not None and inner["length"] <= MAX_LENGTH,
                      f"chain {index}: the partition has no chain {pin} within {MAX_LENGTH} flops")


def check_flops(checks, netlist, chains, excluded):
    listed = defaultdict(int)
    for entry in chains:
        for flop in entry.get("flops", []):
            listed[flop] += 1
    scan = {inst for inst, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    twice = [flop for flop, count in listed.items() if count > 1]
    checks.expect(not twice, f"{len(twice)} flops in more than one chain, such as {twice[:1]}")
    missing = sorted(scan - set(listed))
    checks.expect(not missing, f"{len(missing)} scan flops in no chain, such as {missing[:1]}")
    foreign = sorted(set(listed) - scan)
    checks.expect(not foreign, f"{len(foreign)} chain members are not scan flops, such as {foreign[:1]}")

    others = {inst for inst, master in netlist.masters.items() if OTHER_FLOP.match(master)}
    left_out = {entry["name"] for entry in excluded}
    checks.expect(others == left_out, f"flops outside the chains differ from the list: {sorted(others ^ left_out)[:2]}")
    for inst in sorted(others):
        print(f"left out: {inst} ({netlist.master(inst)})")


def check_enables(checks, netlist):
    open_pins = 0
    wrong = 0
    for inst, master in netlist.masters.items():
        if not SCAN_FLOP.match(master):
            continue
        net = netlist.net_of.get((inst, "SE"))
        root, parity = netlist.back(net, [(BUFFER, "A"), (INVERTER, "A")]) if net else (None, 0)
        if root is None:
            open_pins += 1
        elif root != "scan_en" or parity:
            wrong += 1
    checks.expect(open_pins == 0, f"{open_pins} scan enables reach no port")
    checks.expect(wrong == 0, f"{wrong} scan enables are not scan_en")

    # The tree below scan_en, level by level
    front = [netlist.net_of.get(("PIN", "scan_en"))]
    widest = 0
    cells = 0
    depth = 0
    while front and depth < 64:
        after = []
        for net in front:
            loads = [key for key in netlist.pins_of.get(net, []) if not netlist.is_output(key)]
            widest = max(widest, len(loads))
            for inst, pin in loads:
                master = netlist.master(inst)
                if BUFFER.match(master) or INVERTER.match(master):
                    cells += 1
                    after.append(netlist.net_of.get((inst, "Y")))
        front = [net for net in after if net]
        depth += 1
    print(f"scan_en tree: {cells} buffers and inverters, {depth} levels, at most {widest} loads a net")
    checks.expect(widest <= MAX_ENABLE_LOADS, f"a net of the scan_en tree drives {widest} pins")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="scan chain list against the placed design")
    parser.add_argument("--chains", required=True, help="scan_chains.json of the level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition-chains", help="the partition's list, for chains through it")
    args = parser.parse_args()

    listing = json.load(open(args.chains))
    chains = listing["chains"]
    partition = None
    if args.partition_chains:
        partition = {entry["chain"]: entry for entry in json.load(open(args.partition_chains))["chains"]}
    netlist = Netlist(args.def_file, args.lef)

    checks = Checks()
    check_ports(checks, netlist, chains)
    cache = {}
    for entry in chains:
        if "through" in entry:
            check_passing_chain(checks, netlist, entry, partition)
        else:
            check_own_chain(checks, netlist, entry, cache)
    check_flops(checks, netlist, chains, listing["excluded"])
    check_enables(checks, netlist)

    own = [entry for entry in chains if "flops" in entry]
    domains = sorted({entry["domain"] for entry in own})
    for domain in domains:
        lengths = [entry["length"] for entry in own if entry["domain"] == domain]
        print(f"{domain}: {len(lengths)} chains, {sum(lengths)} flops, longest {max(lengths)}")
    passing = len(chains) - len(own)
    if passing:
        print(f"{passing} chains through partitions")

    print(f"{checks.passes} passed, {len(checks.failures)} failed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
