# Silverside-TDX

Silverside-TDX is the receive-side transaction demultiplexer of a four-port
CCIX extended-speed-mode coherent accelerator interface, built in ASAP7 for a
1.41 GHz core clock. Each port checks the LCRC and sequence number of every
frame that arrives as 512-bit beats on its own 781.25 MHz link clock, holds
the frame until it is good, moves it into the core clock and cuts its payload
into coherence messages. Each message is delivered as one 32-byte flit to one
of six agent queues on the north edge, while acks and credits return to each
link partner on the south edge. The block has two levels: the port partition
`tdx_port`, hardened once and placed four times, and the top `tdx_top`, which
holds the allocator, switch, agent queues, credits, configuration registers
and clock gating. The specification is [doc/spec.rst](doc/spec.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst).

![Placed top level, with the four partitions as blocks and the twelve queue banks along the north edge](doc/img/tdx_top.png)

The picture is drawn by `flow/picture.tcl` from the placed layout of run 003
(`make pnr`); `doc/img/tdx_port.png` shows the placed partition.

## Status

The design is not signed off. Both levels are synthesized and placed at full
size with L = 2. No clock tree, routing, GDS or whole sign-off run has been
made yet. The bench figures come from `signoff run --only bench,mutants` at
commit bbfdec6. The timing and counts come from placement run 003 at commit
52da0aa (estimated wires, ideal clocks), before the latency fix of d1716c9
changed the partition's walk and wake paths.

The targets of the statement of work are listed against what has been
measured so far.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk, partition | 1.41 GHz (709 ps) | WNS -8.9 ps at placement | run 003 |
| core_clk, top | 1.41 GHz (709 ps) | WNS -557.2 ps at placement | run 003 |
| lnk_clk, partition | 781.25 MHz | WNS +184.0 ps at placement | run 003 |
| lnk_clk, top | 781.25 MHz | WNS -516.2 to -820.2 ps at placement | run 003 |
| scan_clk in shift | 100 MHz | constraints checked only (early run) | early runs |
| Insertion delay | 650 ps core, 380 ps link | not measured, no tree yet | |
| Skew | 60 ps in a level, 120 ps across | not measured, no tree yet | |
| Gate outputs | within 25 ps | not measured, no tree yet | |
| Clock-gate enables | setup and hold, SS and FF | not measured | |
| SLVT share | at most 35% | 12.0% partition, 7.4% top (synthesis) | run 003 synthesis |
| Scan chains | at most 2,000 flops | flops swapped to scan flops, chains not stitched | |
| Static IR drop | 1.0% partition, 2.0% top | not run | |
| Line rate, four ports, 24-byte messages | 394 Gb/s | 398.3 Gb/s | bench `+test=workload` |
| Line rate, one port, 9-byte messages | 394 Gb/s | 238.3 Gb/s (L = 2) | bench `+test=port` |
| Latency, end beat read to queue write | 11 core cycles | 17.45 ns open, 17.85 ns gated, against the bench's port-to-port bound of 18.45 ns | bench `+test=order` |
| Cells per level | plan 66,000 and 35,000 | 69,807 and 75,029 synthesized | run 001 |

Open items stand in [signoff/pending](signoff/pending) with their figures.
The main ones are the top's timing, the one-port throughput at 9-byte
messages (L = 2 holds the line rate from 18 bytes, see run 001) and the
shift-mode views of the partition. The run
records are in [runs/](runs/runs.rst).

## Building

The project needs the sign-off command `signoff`, the team's synthesis,
place-and-route, simulation and equivalence tools, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, Yosys, OpenROAD and Python 3.
[tools/README.rst](tools/README.rst) names the team tools, their versions and
which one runs each step.

| Command | Result |
|---|---|
| `make synth` | both levels synthesized into `build/<level>/synth/` |
| `make equiv` | each synthesized netlist proved equal to its RTL |
| `make pnr` | floorplan and placement of both levels, the partition's views, the top's global-route trial, pictures and the floorplan check |
| `make check` | `signoff run --only lock,design,bench` on both levels |
| `make model` | the protocol models in `model/rumur/` (outside CI) |
| `make signoff` | the whole sign-off of both levels |

`build/` may be a link to a folder elsewhere; every result rebuilds from the
committed files.

## Testing

The test command is `.ci/run`, which runs `make ci`: lock, design and bench
of both levels, the reference model's unit tests, synthesis, equivalence,
placement of both levels with the floorplan check, and the early sign-off
on both placed layouts. It ends with a line of passed and failed steps.
