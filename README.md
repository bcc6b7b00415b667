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

The top's picture is drawn by `flow/picture.tcl` from the placed layout of
run 003 (`make pnr`). [doc/img/tdx_port_final.png](doc/img/tdx_port_final.png)
shows the routed partition of commit f9753dc, coloured by unit.

## Status

The design is not signed off. The partition is routed to GDS with scan
chains and has had one whole sign-off run (run 004, before the chains were
stitched). The top is placed, has its clock trunk and trees and is routed,
but detailed routing leaves 748 violations, so it has no extraction, GDS or
whole sign-off run yet. The RTL is not frozen.

Unless a row says otherwise, the layout figures come from a build of this
commit's tree in the main work area (`make synth pnr layout`, eight
threads, the same steps as CI), the clock figures from the project's checks on the routed
partition of commit 056482b, and the bench, coverage and mutant figures from the landing checks' run of
`signoff run --only lock,design,bench,coverage,mutants` on commit 28b94e0.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk, partition | 1.41 GHz (709 ps) | WNS +11.9 ps routed and extracted, slow corner | CI-equivalent build of this commit |
| lnk_clk, partition | 781.25 MHz | WNS +31.4 ps routed | CI-equivalent build of this commit |
| core_clk, top | 1.41 GHz (709 ps) | WNS +62.3 ps placed before the chains were stitched (run 005); with the chains -211.4 ps placed and -26.2 ps (97 ends) at global route, led by scan_in paths that sign-off does not time in functional mode | run 005, CI-equivalent build |
| lnk_clk, top | 781.25 MHz | +200.0 ps placed at f9753dc; now -850 to -903 ps at global route on the 20 paths from scan_in into the partitions' link chains, the same flow-only paths | f9753dc and CI-equivalent builds |
| Top routing | no violation | 546 router violations, 539 in the south strip under the partitions | CI-equivalent build |
| scan_clk in shift | 100 MHz | partition routed: setup +4.4 ns, hold +7.7 ps | f9753dc build |
| Insertion delay | 650 ps core, 380 ps link | partition 224 ps core, 177 ps link; top at global route up to 442 ps core | own clock check |
| Skew | 60 ps in a level, 120 ps across | partition 48.2 ps core, 29.7 ps link; top not measured on a final database | own clock check |
| Gate outputs | within 25 ps | 34.5 ps at the top's global route | layout trial |
| SLVT share | at most 35% | 19.4% partition (routed), 13.1% top (placed) | own cell check |
| Scan chains | at most 2,000 flops | partition 16 chains (longest 927), top 16 own (longest 1,188) and 64 through the partitions; shift simulation passes on every chain | `make scan-check scan-sim` |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.60% VDD, 0.57% VSS fed at the top's 708 vias per net (scratch build with this grid); top not run | sign-off ir check |
| Line rate, four ports, 24-byte messages | 394 Gb/s | 398.4 Gb/s | bench `+test=workload` |
| Line rate, one port, 9-byte messages | 394 Gb/s | 240.6 Gb/s (L = 2) | bench `+test=port` |
| Latency, end beat read to queue write | 11 core cycles | 17.45 ns open, 17.85 ns gated, against the bench's port-to-port bound of 18.45 ns | bench `+test=order` |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | top 29 and 19, partition 29 and 18 | sign-off mutants |
| Cells per level | plan 66,000 and 35,000 | 71,413 and 79,895 synthesized; 91,128 routed partition, 131,049 top at global route | f9753dc build |

Open items stand in [signoff/pending](signoff/pending) with their figures.
The main ones are the top's detailed routing, the one-port throughput at 9-byte messages (L = 2 holds
the line rate from 18 bytes, see run 001), the shift-mode views of the
partition, and the project's own checks that wait for the top's final
database. Further known weaknesses:

- The four-state reset simulation (`make sim-reset`) fails: the agent tags
  are unknown while their valid is low after reset.
- The resets run fails on seeds other than the bench's seed 1 (found by
  running seeds 1 to 40 of `+test=resets` in Verilator). With seeds 4, 7 and
  34 the lane buffer's assertion finds a grant for an agent whose flit has
  left, during another port's link reset; a trace shows the top's registers
  missing one core edge that a gated partition clock took, so it may be the
  simulation's ordering of the derived clocks rather than the logic, and it
  is not settled. With seeds 14 and 39 one step of the link-reset sweep
  leaves port 1 one credit below the floor for two agents. Sign-off runs
  seed 1 only, and neither fault is fixed.
- Surviving mutants, within the bars: at the top the delimiter's skip_sel
  (a stuck term at DW 2 of the older beat, where the walk never looks up a
  header, believed unreachable but not proved) and a queue region's idle
  term (the gate then never closes, which the wake term covers); in the
  partition two more of the same kinds. No better test exists for them yet.
- The link-reset input is given 709 ps at the top and again in the
  partition, twice the one-period bound that flat timing applies.
- The flow's floorplan step repairs before the platform's barred cells are
  excluded, so barred cells stay in both levels.
- The top's trunk asks for a double-width rule that the kit's width table
  does not allow, so the router draws it at minimum width.

The run records are in [runs/](runs/runs.rst).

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
| `make pnr` | floorplan and placement of both levels with scan chains, the partition's tree, routing and GDS, its views, the top's global-route trial, pictures, the floorplan and chain checks |
| `make pnr-tdx_top-layout` | the top's trunk, trees, routing and final stage |
| `make equiv-final` | the routed partition's netlist proved equal to its RTL |
| `make scan-sim` | a shift through every scan chain of both levels |
| `make sim-reset` | the four-state reset simulation |
| `make checks` | the project's clock, gate, flat-timing, cell and bump checks |
| `make check` | `signoff run --only lock,design,bench,coverage,mutants` on both levels |
| `make model` | the protocol models in `model/rumur/` (outside CI) |
| `make signoff` | the whole sign-off of both levels |

`build/` may be a link to a folder elsewhere; every result rebuilds from the
committed files.

## Testing

The test command is `.ci/run`, which runs `make ci`: lock, design, bench,
coverage and mutants of both levels, the reference model's unit tests, synthesis,
equivalence, placement of both levels with the floorplan and chain checks,
the partition's route to GDS, the early sign-off on both placed layouts, the
routed partition's equivalence, the shift simulation, and the top's tree,
global and detailed route. A step fails on a result that signoff/pending
does not list. It ends with a line of passed and failed steps. The reset
simulation and the project's own layout checks are not in CI, because they
fail today (see above).
