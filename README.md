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
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

![Routed top level of run 027, the closing run: the four partitions as blocks, the twelve queue banks along the north edge, the ten gates at the root and their trunks](doc/img/tdx_top_final.png)

The picture is drawn by `flow/picture.tcl` from the top's final DEF of
run 027, the closing run, built from the files of commit 636cf69, coloured
by unit, with the core clock trunks over the cells.
[doc/img/tdx_port_final.png](doc/img/tdx_port_final.png) shows the routed
partition of the same run.

## Targets

Every target of the specification's limits is listed below with its
measured result. Run 027 is the closing run after the per-queue hold: both
levels built from synthesis at eight threads in a clean clone of the main
line from the files of commit 636cf69, then signed off and checked there
with `make signoff`'s remaining steps at commit 08f911e, which changes only
the testbench, model and directed cases after 636cf69. The flow's own
figures are those of the same build.

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| core_clk, partition | 1.41 GHz (709 ps) | setup +30.7 ps at SS, hold +5.2 ps at FF (shift); flow +18.4 ps and +12.4 ps | 027, partition sign-off slack; flow |
| lnk_clk, partition | 781.25 MHz | met in every mode at SS and FF | 027, partition sign-off slack |
| core_clk and lnk_clk, top | 1.41 GHz, 781.25 MHz | 39 of 39 slack items: setup +18.3 ps at SS, hold +9.6 ps at FF (functional and shift); flow +20.9 ps and +12.2 ps | 027, top sign-off slack (run not finished, see Status); flow |
| Flat timing across the levels | met | met on every path in both modes at SS and FF | 027, `make check-flat` |
| Clock gate enables | setup and hold at SS and FF | all ten met, setup at least 117.0 ps | 027, `make check-gates` |
| Gate outputs | within 25 ps with derates | 6.8 ps at SS, 4.3 ps at FF | 027, `make check-clocks`, trunk report |
| Skew within a level | 60 ps (at SS) | partition 37.3 ps core, 30.5 ps link; top 55.0 ps at SS (58.0 ps at FF) | 027, `make check-clocks`, trunk report |
| Skew across the block | 120 ps | 111.6 ps at SS, 98.7 ps at FF (aim about 100 ps) | 027, `make check-clocks`, trunk report |
| Insertion delay | 650 ps core, 380 ps link | 489.0 ps core, 189.6 ps link, from the block's ports | 027, `make check-clocks` |
| Routing | no violation | 0 router violations at both levels | 027, flow; sign-off routing |
| Outline, partition | 23,000 um2 | 22,395 um2 (160.7 x 139.4 um) | 027, partition sign-off goals |
| Outline, block | 153,000 um2 | 163,666 um2 (1143.7 x 143.1 um), not met | 027, top sign-off goals |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.40% VDD, 0.50% VSS; top 1.68% VDD, 1.53% VSS, with the partitions' current | 027, sign-off ir |
| SLVT share | at most 35% | 17.6% partition, 13.9% top | 027, `make check-cells` |
| Scan chains | at most 2,000 flops | partition 16 (longest 927), top 16 own (longest 1,192) and 64 through the partitions; every chain shifts in simulation | 027, `make shift-sim` |
| Line rate, four ports, 24-byte messages | 394 Gb/s a port (5.52 messages per core cycle) | 398.0 Gb/s at the lowest port, 5.580 messages per core cycle; over 40,000 cycles 398.7 to 399.1 Gb/s and 5.595 to 5.603 from reset, 398.7 to 399.3 Gb/s and 5.593 to 5.603 with one port starting 10,000 cycles late | 027, sign-off bench `+test=workload`; `make line-rate`, seeds 1 to 8 |
| Line rate, one port, 18-byte messages | 394 Gb/s (1.84 messages per core cycle) | 400.2 Gb/s, 1.892 messages per core cycle; at a port that sends alone after one other port 1.868 to 1.878 (400.1 Gb/s or more), after two 1.863 to 1.869 (397.9 Gb/s or more), after the four-port load 1.849 to 1.878 (396.6 Gb/s or more, seeds 1 to 32), beside light traffic at the other three 1.864 to 1.878 (400.1 Gb/s or more) | 027, sign-off bench `+test=port18`; `make line-rate` (`+test=linefollow`, `lineafter2`, `lineafter4`, `linelight`), seeds 1 to 8 |
| Line rate, one port, 9-byte messages | none at L = 2 (the L = 4 target) | 2.000 messages per core cycle, the limit of two lanes (213.9 Gb/s) | 027, sign-off bench `+test=port` |
| Latency, end beat read to queue write | 11 core cycles, 12 for the second lane group | 11 and 12 at worst; port to port 17.45 ns with the gate open against 18.45 ns, and 17.85 ns gated against 19.87 ns | `make probes` at 5a4fa3f; 027, sign-off bench `+test=order` |
| Coverage | 90% lines and branches | 100% and 100% at both levels | 027, sign-off coverage |
| Gate-level simulation | every bench run | partition 24 of 24; top 24 of 24, from random start states | 027, sign-off gatesim |
| Mutants | 26 of 30, 14 of 20 control | partition 28 (2 more proved equivalent) and 19 (1 more); top 28 (1 more proved) and 19 (1 more) | 027, partition sign-off mutants; top `make check` at 08f911e (CI dry run) |
| Power | none | partition 108.7 mW on the workload at TT; the top's figure with the four partitions had not been written when its run stopped | 027, sign-off power |
| Cells per level | plan 66,000 and 35,000 | partition 70,002 synthesized, 89,946 routed; top 80,496 synthesized, 131,589 routed | 027, synthesis counts, flow |

## Status

The partition is signed off. The top is not: its whole sign-off ends
OPEN on two listed items, a 'tool:' row of drc and the outline goal. Run
027, the closing run after the per-queue hold, ran `make signoff`'s steps
one at a time (the build steps as their component targets) in a clean
clone of the main line: the build at the files of commit 636cf69, and the
whole sign-offs and the other steps at commit 08f911e, which changes only
the testbench, model and directed cases after it. The partition's whole
sign-off ends in SIGNOFF PASS (28 checks passed). The top's whole sign-off
at the same commit had passed 21 of its checks (lock, size, placement,
structure, design, grid, equiv, crossings, bench, rtl, coverage,
parasitics, electrical, macros, slack, corners, power, lvs, ir, gatesim and
routing) when this was written, with its mutant check and drc still
running, so run 027 has no verdict for the top, and the drc stand-in, which
reads the top's drc report, was not run on it. The same commit's mutant
check of the top passed in the CI dry run (`make check`). The project's own
checks (`make checks`) all pass: clock, gate, flat-timing, cell and bump.
The routed equivalence, the shift simulation and the reset simulation
pass, and `make handoff` wrote and read back every view of run 027's
layouts (24 of 24 steps; the manifest names commit 08f911e, marked dirty
for this run's sign-off record and trunk report, which were not yet
committed). [runs/signoff.csv](runs/signoff.csv) holds the partition's
figures of run 027 and still the top's of run 026.

Open, each in [signoff/pending](signoff/pending):

- The block's outline, 163,666 um2 against the goal of 153,000 um2. The row
  of twelve banks sets the top region at 476.9 um, where its cells and banks
  need 353.8 um at 62%. Three arrangements that fit the goal were tried at
  L = 2 (run 014): R90 stacks leave the router no access point on any bank
  pin, since the kit's bank has all its pins on M4 along one edge, and so
  do stacks with the pins moved onto the M5 tracks; upright banks fit only
  in two tiers, which overflow global route by 84,441 tracks.
- tool: drc, rule M4.W.3 at the top, on the M4 supply pins of the register
  files inside the partitions, which the top's drc counts although they
  belong to black boxes inside a hardened level. `make check-drc-nested`
  stands in. It read 586 markers in run 026 (594 in run 025, 482 in run
  024, 570 in runs 017, 019 and 022), every one on those pins. A drc run
  alone on run 025's layout read the same 594 once more after commit
  53166a5. The top's whole sign-off of run 027 tried the row again, and
  its drc had not ended when this was written, so the stand-in has not
  read run 027's layout.

Results of the present RTL and layout:

- Line rate at the reset settings. Every port, agent and class can reach
  its share of 10 entries of a queue whatever the others hold, and a lone
  port grows to CRD_WINDOW = 14. A take of a port that has made no
  announcement for 2 cycles returns its entry to the pool, so a port that
  stops keeps only the credits that its partner holds and those on their
  way to it. No entry of a queue grows past its share while a port that
  holds more than its floor there has just gone quiet, and a queue keeps
  its reserve of 2 entries only while one of its entries sits at its floor
  or below its share with its port sending (specification, sections 7.2
  and 7.3). `make line-rate` sends the four-port 24-byte load from reset
  and with one port starting 10,000 core cycles late, the one-port 18-byte
  load after one, after two and after four ports that sent and stopped,
  and the one-port 18-byte load beside three ports that each send a short
  frame every 20 to 60 cycles: 72 runs, on seeds 1 to 8 and lineafter4 on
  seeds 1 to 32. All pass: 5.593 to 5.603 messages per core cycle with
  every port at 398.7 Gb/s or more, and 1.849 to 1.878 messages per core
  cycle (396.6 Gb/s or more) at the measured port of the one-port runs.
  The one-port 18-byte load from reset gives 1.892 messages per core
  cycle, and no latency figure of the specification's section 4 grew.
- The line-rate figures count the messages that the agents take, scaled to
  the frame size asked for, so frames that the partner ends early for lack
  of credit do not raise them. The partner of the line-rate runs draws each
  message by credit as its beat goes out.
- The link side's registers that the link reset does not reset take it
  from a flop behind the synchronizer, so the frozen commit pointer holds a
  value that it held and its Gray copy steps by one bit. `make
  formal-link-reset` proves it with each flop bit's capture mixed at the
  asserting edge. The flush sees the frozen pointer with 0.98 ns to spare
  (specification, section 10.2).
- The layout of run 027 keeps every clock limit at SS: skew within the
  top 55.0 ps, across the block 111.6 ps, and 6.8 ps between the gate
  outputs. The ECO's leaf step now judges each leaf's cell over every leaf
  of its parent, after the first build of run 027 had grown fifteen leaves
  of one buffer in queue 5, each for itself, and read 60.0 ps within the
  top.
- Every ECO step of the flow still changes run 027's layouts, so none was
  retired. On the top, the tree step brings the worst pair of trees from
  79.1 to 68.9 ps at SS, the leaf step changes the cells of 145 leaf and
  tree buffers, and the repair on extracted wires mends 32 setup ends
  short of its 25 ps margin and adds 934 hold buffers. The partition was
  rebuilt from unchanged inputs, and its ECO adds 1,045 hold buffers, as in
  run 026.

Further known weaknesses:

- Thin clock margins: skew within the top keeps 5.0 ps to its 60 ps at
  SS, and its result moves by a few ps with each new layout (the first
  builds of runs 027 and 026 read 60.0 and 64.5 ps). At FF, where the
  targets set no skew limit, it reads 58.0 ps (63.5 ps in run 026), since
  the top's tree step judges SS alone. Skew across the block is 111.6 ps,
  short of the 100 ps aimed at. The partition's shift-mode hold keeps
  5.2 ps at FF, from crd_gray into its credit synchronizer, and the top's
  hold keeps 9.6 ps at FF, from queue 5's input register into the
  switch, in both modes.
- A port that sends the 18-byte load alone after three ports that each
  sent it alone and stopped gets little more than its floor: 0.615 to
  0.688 messages per core cycle (131.7 to 148.0 Gb/s) in a scratch run of
  the bench (seeds 1 to 8, not in the repository), the same run by run
  before and after commit 3757077. Each stopped lone port keeps
  about 13 entries per agent and class, the credits in its partner loop and
  unspent, and those of its flits taken while it still announced (225 to
  239 of 252 credits at rest). The block cannot take back a partner's
  credits, so this case would need a stopped partner to be seen at the link
  before its last frames reach the queues, or deeper queues. The timing run
  resets each port's link after its bursts for this reason.
- Half of the kept-reserve rule is seen by no run of `make line-rate`: a
  copy of the RTL whose takes above the share still return their entries
  where the queue keeps no reserve passes all 72 runs and fails lineafter4
  only on seeds 60, 83 and 90 (scratch runs, 391.2 Gb/s at the lowest). No
  directed case shows it either, since it needs a take that certainly
  finds its port still announcing. The other half, growth into the
  reserve, fails lineafter4 seed 22 and directed case 36 when left out.
- The term "below its share with its port sending" of the kept reserve is
  shown by directed case 39 only for ports that have stopped; no directed
  case isolates a port that is still sending, whose timing the reference
  model does not keep.
- A partner whose port has been quiet holds its floor of 2 credits per
  agent and class once its flits are taken, besides credits that it had
  not spent, and earns more only as it sends. The testbench's directed
  frames that need more than that first run the port's own traffic.
- A queue whose agent stops can fill to fewer than its 128 entries, since
  an announcement that loses the round robin, meets a growth of the cycle
  before, the pool's reserve or the held share grows nothing. Four ports
  sending to a stopped agent at once filled 51 to 57 entries (the queue
  run's earlier random fill, seeds 1 and 6). The queue run now fills all
  128 with single messages from each port in turn, so it no longer tests
  four ports contending while the queue fills.
- Two ports that send the 18-byte load at once carry 1.73 to 1.74 messages
  per core cycle each (scratch runs, seeds 1 and 2; 1.70 before the credit
  change), with frames ended early for lack of credit. The cause has not
  been analysed.
- The directed credit case 33 needs a take that finds its port still
  announcing, and that take comes about 5 cycles before the port's last
  announcement. The model's rule for which takes are quiet is checked only
  on the project's case files.
- The link side's registers take the link reset from one flop behind the
  synchronizer. That flop samples the synchronizer's asynchronous assertion
  and can go metastable, and it drives the commit pointer's logic in the
  next lnk_clk cycle. The formal check lets it settle to either value and
  does not cover its resolution time.
- The line-rate runs' Gb/s figure scales each port's message DWs by the
  frame overhead at the mean payload asked for (112 DWs), which reads
  slightly high where the partner stretches a frame to fit its last
  message, and where a starved partner shortens its frames. The lowest
  port of `make line-rate` keeps 2.6 Gb/s to its 394 (lineafter4, seed
  2). The sign-off bench's workload run measures a window of only 2,821
  core cycles after 846 of warm-up, and reads 398.0 Gb/s at the lowest
  port; in run 026 it read 395.7 Gb/s, and in run 025 394.7 Gb/s, and
  393.8 to 396.6 Gb/s over seeds 1 to 5 (scratch runs, not in CI).
- Shift mode: each partition's link side is clocked through a clock mux in
  the top, in front of its lnk_clk pin, which passes the partition's gate
  in scan mode, so both clock pins of a partition carry scan_clk and both
  sides shift on one tree. The partition's views are written without case
  analysis on its scan ports, so one view a corner serves the top's flow,
  its one ECO session and its sign-off in both modes. The mux's scan input
  is a leg of about 200 um from the end of the partition gate's trunk,
  buffered there, which toggles with the gate in functional mode too. The
  same view carries the receive registers' checks on D into shift mode, where they
  sample SI, so the top pads rx hold for shift mode as well. The top's
  sign-off met that hold by only 0.006 ps at FF, from rx3_data[24] into
  partition 3 (run 016), since its extraction reads the leg slower than
  the flow does; in run 017 the same path, rx3_end[0] into partition 3,
  kept 8.9 ps. In run 027 the top's worst hold at sign-off, 9.6 ps at FF
  in both modes, lies on the path from queue 5's input register into the
  switch (in run 026, 0.8 ps in shift mode from the top's scan input into
  partition 2).
- Flat timing gives the top's port budgets again against the top's own
  registers, as the top's sign-off counts them: with the flat session's
  mean of every register, partitions included, the agent inputs read
  25.5 ps short at SS (run 011) and, once the link sides shift on the tree,
  the agent outputs 36.7 ps short in shift mode at FF (run 012).
- Flat timing leaves out the checks that a mode does not sample on the
  scan flops (SI in functional mode, D in shift mode), after it shows that
  every scan flop holds SE at the mode's value: the kit's Liberty
  conditions those checks on SE, which the timer does not apply.
- The top's drop check loads a macro at the centre of each of its supply
  pin shapes. The partition's LEF therefore gives its M5 supply straps in
  5.4 um pieces, which spread each partition's 114 mW over its height as
  its cells draw it; with whole straps the same layout reads 4.10% on VDD
  and 4.60% on VSS, all drawn on the partition's middle row. The drop
  inside a partition fed through the top's grid is not analysed as one
  network: each level meets its own share.
- The lane buffer's two assertions judge the buffer only after its first
  reset, by a simulation-only flag. Before the first core edge a
  partition's reset copy is not yet low, and the top's gate-level runs,
  which start every register at random, fired them on the power-up state.
  The RTL bench starts from zeros and never showed this.
- The top's GDS merge reads a copy of the partition's GDS with its via
  cells renamed, since both levels stream differently drawn vias under one
  name. The copy's shapes are the partition's, layer by layer, and the
  top's lvs, which holds each cell of the GDS to its own library's, passed
  with it.
- The resets run failed on seeds 4, 7, 14, 34 and 39 in Verilator, where a
  link reset released in the time step of a core clock edge lost that edge
  for the ungated trunk's processes; the project's simulator passed them.
  The bench now lets 1 ps pass after each release and seeds 1 to 40 pass
  (scratch runs, not in CI).
- Surviving mutants, within the bars. In the top, the term "no grant for
  it is being registered" of a queue's idle (stuck at 1, and inverted in
  queue 0's copy), which the queue's registered wake covers from the cycle
  after the grant (specification, section 9.2: the wake is margin on top
  of the idle term), so no run sees it at the block's ports. The select inverter of each
  partition's link clock mux (run 016) has not been through a mutant run:
  held at 1 it would add the link clock to the scan clock at the pin in
  scan mode, which no bench run enters. The probe bench now holds each queue's gate open from
  its idle term alone while a grant is in flight, and every run of it
  fails on a trial copy with the stuck term. The sign-off draws its
  mutants in a flattened copy of the RTL and judges them by its own bench
  alone, which no probe or unit bench reaches, so these mutants still
  survive there. At commit 08f911e the top's bench catches 28 of 30 and
  proves 1 more equivalent, and the partition's catches 28 of 30 and
  proves 2 more equivalent; of the control mutants each level catches 19
  of 20 and proves the last equivalent. The survivors are partition 17,
  29 and 94 and top 15, 30 and 96 in the sign-off's numbering. Top 15 and
  96 are the idle term above, stuck at 1 in queue 4's copy and inverted
  in queue 0's, and top 30 is the `top30` mutant of the table below.
  The remaining survivors are kept as patches in tests/mutants, and
  `make mutant-copy MUTANT=<name>` builds a copy of rtl/ with one applied.
  Their state is given in the next table.

  | Mutant | Change | State |
  |---|---|---|
  | partition 94 (`port94`) | walk_moved loses its reset and flush term, so the partition's idle rises a cycle early after every reset and flush | caught by the delimiter's unit bench (`make delim-bench`): 3 failed checks on the mutant copy, pass on the RTL |
  | partition 29 (`port30`, numbered 30 up to run 025) | o_end bit 1 inverted in the end test of DW 1, which changes only table entry 1's skip select | equivalent: the walk reads a skip select only at a skip marker, and `make formal-delim` proves that a marker always sits on DW 15 of a beat (101 assertions, proved by PDR in 3 minutes; a copy with the skip target moved to DW 30 fails it at step 8). The step from there to the outputs is by reading the walk's lookup, and the sign-off still counts the mutant |
  | partition 109 (`port109`) | bit 1 of first_ptr_q's reset value set | equivalent: `make formal-first-ptr` proves on the partition that first_ptr_q is read, by the rollback of an open frame or with clear_en, only after a frame start has written it since the full reset (proved by PDR in 0.1 s, 2 s with the covers of both reads, on the RTL and on the mutant copy; a copy whose link reset leaves out the full reset fails it at step 1, and one whose link reset leaves the open frame open fails at step 3). The receive buffer takes clear_addr only with clear_en, and the sign-off still counts the mutant |
  | partition 17 (sign-off number) | bit 4 of o_first stuck at 0 in the next-start table's entry where the older frame owns the DW | survives the sign-off's bench in runs 024 to 027 and has no patch, proof or test of its own yet: open |
  | top 30 (`top30`) | frame ownership stuck low in in_frame of DW 2 | equivalent on the stream that the link side commits: `make formal-top30` runs the delimiter with the mutant's table beside its own and proves that the walk never looks up an entry in which the two differ (164 assertions, proved by induction in 3.5 minutes). They differ only at DW 2 of a beat in which a frame starts on DW 0 to 2, and the walk gets there only behind a frame shorter than 6 DWs. With frames down to 4 DWs let through, the walk reads a differing entry at step 6 and the check fails. No bench can show the mutant, since the link side clears the start marker of a frame that it rolls back, and the sign-off still counts it |

- The trunks ask for double spacing at minimum width, since the kit's
  width table has no double width, and no trunk is shielded from the lane
  buses beside it.
- The hand-off's SDC carries the reference register and mean clock arrival
  of each clock that the project's constraints take from a helper of the
  sign-off command; the mean arrivals are those at FF, where the receive
  hold bound binds. The top's hand-off Liberty is written in functional
  mode only.

The run records are in [runs/](runs/runs.rst).

## Releases

No release was made after the link reset and credit repairs, the quiet
take and the per-queue hold. Releases 1.1 and 1.0 below hold the RTL before
them, and run 027's layouts have not been through the release bars.

### Release 1.1

Release 1.1 is commit f68c5ff (tag `release-1.1`). A clean checkout of it
ran `make signoff` (run 022) and then `make release-tdx_top`, the top's
release bars on the same layouts, where nothing may be open. The
partition's release bars were not run again: its layout (DEF and netlist
byte for byte) and every figure of its whole sign-off equal release 1.0's,
whose partition release run passed. The verdicts are given below.

| Run | Partition | Top |
|---|---|---|
| `make signoff` (run 022) | SIGNOFF PASS, 28 passed | SIGNOFF OPEN, 27 passed, open: drc (M4.W.3, a 'tool:' row), goals (die_area_um2) |
| release bars | not run again; release 1.0's run on the same layout: SIGNOFF PASS, 29 passed, record included | SIGNOFF FAIL, 28 passed, record 26 of 26 included; failed: drc, goals |
| own checks (`make checks`) | pass | pass |

Release 1.1 is therefore not signed off. The two release bars that fail at
the top are the open items of the sign-off, listed in
[signoff/pending](signoff/pending) with their reasons.

The hand-off views of release 1.1 are those that `make handoff` writes from
run 022's layouts, and its manifest names commit f68c5ff. The commits
after it add `make checks` to the landing checks and bring the documents,
run records, trunk report, picture and `runs/signoff.csv` (written by the
closing run's `--record`, which the top's release run compared against) to
run 022. They also drop the pending row of the project's clock check, which
names no sign-off item. None of them changes an input of the layouts.

### Release 1.0

Release 1.0 is commit c06071e (run 019). The partition's release bars
passed (SIGNOFF PASS, 29 passed), and the top's failed on drc and goals.
The project's clock check failed on the skew within the top (67.7 ps
against 60 ps).

## RTL freeze

The RTL is frozen at commit 532b79b. After it, an RTL change needs a
reason from a sign-off report, a review or a failing test, named in its
commit message. The changes since: each partition's scan_clk pin fed from
its gate (commit fc2a960, backed out in 2d3f41e and applied again in
9ad0de5; reason: flat timing in shift mode, run 011), and held low in
functional mode by a clock mux (commit 6295c01; reason: the partition's
power check, run 013), and each partition's link clock mux moved into the
top in front of its lnk_clk pin, with the partition's scan_clk pin and the
top's scan clock muxes removed (commit 0ae2f49; reasons: the top's
sign-off items constrained clock/shift and endpoints/shift, and the
surviving select inverter of the top's scan clock mux). The link side's
registers that the link reset does not reset take it from a registered
copy (commit 81d883b; reason: `make formal-link-reset`, which fails on the
RTL before it), and CRD_RECLAIM resets to 0 (commit 6232f0c; reason: the
four-port line-rate run of the testbench, `make line-rate`, which fails on
the RTL before it). Growth and takes above a share of each queue keep a
reserve in the pool (commit dbd2b76; reason: the late-start and follow
runs of `make line-rate`, which fail on the RTL before it). A take of a
quiet port returns its entry to the pool, growth past the share waits
while a port has just gone quiet, the floor is 2 and CRD_WINDOW resets to
14 (commit a7650f9; reason: the lineafter2 and lineafter4 runs of `make
line-rate`, which fail on the RTL before it). Growth past the share of a
queue is held only by a quiet port that holds more than its floor there,
and a queue keeps its reserve only while an entry sits at its floor or
below its share with its port sending (commit 3757077; reason: the
linelight runs and lineafter4 seed 20 of `make line-rate`, which fail on
the RTL before it).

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
| `make pnr` | floorplan and placement of both levels with scan chains, the partition's tree, routing, ECO and GDS, its timing views (one a corner, both modes), the top's placement and global-route trial, pictures, the floorplan and chain checks |
| `make layout` | the top's trunk, trees, routing, ECO of both modes and GDS, then the floorplan and chain checks on both final layouts (the ECO first re-aims the top's trees, brings their leaves into one window and evens out the partitions' trunks on extracted wires, runs 020, 021 and 023; `TOP_TREE_ECO=0` leaves that out) |
| `make equiv-final` | both routed netlists proved equal to their RTL |
| `make shift-sim` | a shift through every scan chain of both routed levels |
| `make sim-reset` | the four-state reset simulation |
| `make checks` | the project's clock, gate, flat-timing, cell and bump checks |
| `make trunk-report TRUNK_RUN=<run>` | the clock check at SS and FF, written as the document "Silverside-TDX clock trunk report" |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back, with a manifest |
| `make handoff-bad` | after `make handoff`: each read of the hand-off run on a broken copy of a view, where it must fail |
| `make check-stage CHECK_STAGE=5_1_grt` | the flat clock and gate checks on the top's tree or global-route stage, with that stage's estimated wires |
| `make check-drc-nested` | after the top's whole sign-off: every marker of its drc rule M4.W.3 lies on a register file's pin inside a partition |
| `make check` | `signoff run --only lock,design,bench,coverage,mutants` on both levels |
| `make probes` | every bench run in the simulator, with probes bound into the RTL: read-to-write cycles and queue gates (`PROBE_RTL` points it at a trial copy of `rtl/`) |
| `make line-rate` | the line-rate runs on the probe bench with seeds 1 to 8 each (lineafter4 1 to 32), judged on the messages that the agents take: four ports from reset (`+test=linerate`) and with one port starting late (`+test=linelate`), at least 5.52 per core cycle and 394 Gb/s at every port, and the 18-byte load at one port after one other port (`+test=linefollow`), after two (`+test=lineafter2`) and after the four-port load (`+test=lineafter4`) sent and stopped, and beside light traffic at the other three (`+test=linelight`), at least 1.84 per core cycle and 394 Gb/s |
| `make delim-bench` | the delimiter's unit bench in the simulator: quiet after resets and a flush (`DELIM_RTL` points it at a trial copy of `rtl/`) |
| `make mutant-copy MUTANT=<name>` | `build/mutants/<name>/rtl`, a copy of `rtl/` with `tests/mutants/<name>.patch` applied |
| `make formal-delim` | the formal check of the walk's skip markers |
| `make formal-first-ptr` | the formal check that the link side writes first_ptr_q before it reads it (`FIRST_RTL` points it at a trial copy of `rtl/`) |
| `make formal-link-reset` | the formal check that the Gray commit pointer steps by at most one bit and freezes at a value that it held when the link reset asserts between edges, each flop bit taking either of its next values (`LINK_RST_RTL` points it at a trial copy of `rtl/`) |
| `make formal-top30` | the proof that the walk never reads an entry in which mutant top30's table differs from the design's (`TOP30_TASK=short` must fail, `TOP30_TASK=reach` covers the difference) |
| `make model` | the protocol models in `model/rumur/` (outside CI) |
| `make signoff` | both levels rebuilt from synthesis to GDS with their ECOs, the whole sign-off of the partition and then the top, and the project's checks, the shift simulation and the reset simulation, each step logged in `build/signoff_steps/` |
| `make release` | the release bars of both levels on the layouts of `make signoff` |

`build/` may be a link to a folder elsewhere; every result rebuilds from the
committed files.

## Testing

The test command is `.ci/run`, which runs `make ci` in two lanes side by
side. The first runs lock, design, bench, coverage and mutants of both
levels, the probe bench, the line-rate runs, the delimiter's unit
bench, the proofs of its skip markers, of the link side's first frame
pointer, of the commit pointer across a link reset and for mutant top30, the
reference model's unit tests and the four-state reset simulation. The
second runs synthesis, equivalence, placement of both levels with the
floorplan and chain checks, the partition's route and ECO to
GDS, the early sign-off on both placed layouts, the top's route and ECO to
GDS with the floorplan and chain checks on both final layouts, the proof of
both routed netlists, the shift simulation of both and the project's own
layout checks (`make checks`). A step fails on a result that
signoff/pending does not list. It ends with a line of passed and failed
steps. The whole sign-off is not in CI, since it takes about an hour a
level. `.ci/run` first checks the tools, KLayout's Python module
(`$PYTHON_EXE`, else python3), which the partition's views need, and at
least 20 GB free beside the build folder (`CI_MIN_FREE_GB`), which peaks at
8.6 GB, since a disk that fills midway fails every later step without
naming the cause. Where the environment names no `FLOW_HOME` or
`PDK_ROOT`, it takes the machine's `/opt/orfs/flow` and `/opt/pdk`. A
clean checkout of commit 08f911e ran `.ci/run` in 61 minutes on 15 cores
with an empty HOME, beside the partition's whole sign-off: all 18 steps
passed (10 RTL checks, 8 build steps), and its layouts and netlists of both
levels equal those of run 027 byte for byte. The line-rate runs took 550 s
of it and the top's layout 34 minutes; a clean checkout of commit 89fe249
had run it in 30 minutes on an idle machine. A clean checkout of commit 53166a5 ran it in 32 minutes from an
environment with no HOME, FLOW_HOME, PDK_ROOT or PYTHON_EXE and a PATH of
the system's folders only, with the same result on run 025's layouts.
