# ==========================================================================
# scan_sim.py: shift simulation of a layout through every chain
# ==========================================================================

# The netlist comes from laypnr, the bench from the chain lists, and poppy
# runs both on the kit's cell models without their timing.

import argparse
import json
import os
import re
import subprocess
import sys

EXTRA_BITS = 64
PERIOD_NS = 10.0
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


# --------------------------------------------------------------------------
# Netlists and cell models
# --------------------------------------------------------------------------

def write_netlist(database, netlist, out):
    if os.path.exists(netlist) and os.path.getmtime(netlist) > os.path.getmtime(database):
        return
    script = os.path.join(out, os.path.basename(netlist) + ".tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    subprocess.run(["laypnr", "-exit", script], check=True, stdout=subprocess.DEVNULL)


def copy_netlist(source, target, cut=None):
    """Every threshold voltage maps to the RVT models, which share the function."""
    text = open(source).read()
    text = re.sub(r"\b(\w+_ASAP7_75t)_(L|SL)\b", r"\1_R", text)
    if cut is not None:
        escaped = re.escape("\\" + cut + " ") if re.search(r"[\[\]$.]", cut) else re.escape(cut + " ")
        match = re.search(escaped + r"\s*\((.*?)\);", text, re.S)
        if match is None:
            sys.exit(f"scan_sim: no instance {cut} to cut")
        body = re.sub(r"\.SI\([^)]*\)", ".SI()", match.group(1))
        text = text[:match.start(1)] + body + text[match.end(1):]
    open(target, "w").write(text)


def copy_cells(kit, target):
    """The flops' outputs change 10 ps after the clock, so that a zero-delay
    clock tree can't race the data behind it."""
    os.makedirs(target, exist_ok=True)
    paths = []
    for name in CELL_FILES:
        text = open(os.path.join(kit, name)).read()
        if "_SEQ_" in name:
            text = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #(0.01) (\2,", text, flags=re.M)
        path = os.path.join(target, name)
        open(path, "w").write(text)
        paths.append(path)
    return paths


def module_ports(netlist, module):
    text = open(netlist).read()
    start = text.index(f"module {module} ")
    header = text[start:text.index("endmodule", start)]
    return [(direction, width.strip(), name) for direction, width, name in
            re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", header, re.M)]


# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

def chain_table(chains, partition):
    """Length and inversion of the chain behind each scan output."""
    inner = {}
    if partition:
        inner = {entry["chain"]: entry for entry in json.load(open(partition))["chains"]}
    table = {}
    for entry in json.load(open(chains))["chains"]:
        if "through" in entry:
            source = inner[entry["pin"]]
            table[entry["chain"]] = (source["length"], source["inverted"])
        else:
            table[entry["chain"]] = (entry["length"], entry["inverted"])
    return table


# --------------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------------

def write_bench(path, level, ports, table):
    chains = len(table)
    longest = max(length for length, _ in table.values())
    cycles = longest + EXTRA_BITS
    lengths = ", ".join(str(table[index][0]) for index in range(chains))
    inverted = ", ".join("1'b1" if table[index][1] else "1'b0" for index in range(chains))

    # Both clock pins of the partition carry scan_clk in shift mode
    held = {"scan_mode": "1'b1", "scan_en": "1'b1", "scan_clk": "clock", "scan_in": "shift_in"}
    if level == "tdx_port":
        held["core_clk"] = "clock"
        held["lnk_clk"] = "clock"
    lines = []
    wires = []
    for direction, width, name in ports:
        if direction == "output":
            signal = "shift_out" if name == "scan_out" else f"out_{name}"
            if name != "scan_out":
                wires.append(f"  wire {width + ' ' if width else ''}{signal};")
        elif "rst_n" in name:
            signal = "'1" if width else "1'b1"
        else:
            signal = held.get(name, "'0" if width else "1'b0")
        lines.append(f"    .{name} ({signal})")

    bench = f"""`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS  = {chains};
  localparam int CYCLES  = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverted}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] shift_in = '0;
  wire  [CHAINS-1:0] shift_out;
{chr(10).join(wires)}

  bit sent [CHAINS][CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];

  {level} dut (
{("," + chr(10)).join(lines)}
  );

  always #{PERIOD_NS / 2} clock = ~clock;

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        sent[chain][cycle] = $urandom_range(1);
      end
      shift_in[chain] = sent[chain][0];
    end

    // Edge k shifts bit k-1 into the first flop, so bit k - LENGTH leaves
    // the chain after edge k
    for (int edge_count = 1; edge_count < CYCLES; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTH[chain]) begin
          checked[chain]++;
          if (shift_out[chain] !== (sent[chain][edge_count - LENGTH[chain]] ^ INVERT[chain])) begin
            if (wrong[chain] < 3) begin
              $display("chain %0d: bit %0d left as %b after %0d edges", chain, edge_count - LENGTH[chain],
                       shift_out[chain], edge_count);
            end
            wrong[chain]++;
          end
        end
        shift_in[chain] = sent[chain][edge_count];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, LENGTH[chain], checked[chain], wrong[chain]);
      if (wrong[chain] > 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
"""
    open(path, "w").write(bench)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--level", required=True, choices=("tdx_port", "tdx_top"))
    parser.add_argument("--odb", required=True, help="the level's database")
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--partition-odb", help="the partition's database, for the top")
    parser.add_argument("--partition-chains", help="the partition's chain list, for the top")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--kit-cells", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cut", help="a flop whose scan input is cut in the copy, to show a failure")
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    sources = copy_cells(args.kit_cells, os.path.join(args.out, "cells"))
    sources += [os.path.abspath(model) for model in args.models]

    netlist = os.path.join(args.out, f"{args.level}.v")
    write_netlist(os.path.abspath(args.odb), netlist, args.out)
    copy = os.path.join(args.out, f"{args.level}.sim.v")
    copy_netlist(netlist, copy, args.cut)
    sources.append(copy)
    if args.partition_odb:
        inner = os.path.join(args.out, "tdx_port.v")
        write_netlist(os.path.abspath(args.partition_odb), inner, args.out)
        inner_copy = os.path.join(args.out, "tdx_port.sim.v")
        copy_netlist(inner, inner_copy)
        sources.append(inner_copy)

    table = chain_table(args.chains, args.partition_chains)
    bench = os.path.join(args.out, "scan_tb.sv")
    write_bench(bench, args.level, module_ports(netlist, args.level), table)
    sources.append(bench)

    files = os.path.join(args.out, "scan.f")
    open(files, "w").write("\n".join(sources) + "\n")
    command = ["poppy", "sim", "-f", files, "--top", "scan_tb", "-nospecify", "--seed", str(args.seed),
               "--threads", str(args.threads)]
    print(" ".join(command))
    result = subprocess.run(command, cwd=args.out)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
