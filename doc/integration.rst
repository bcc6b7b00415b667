.. ==========================================================================
.. integration.rst: notes for chip integration of Silverside-TDX
.. ==========================================================================

====================================
Silverside-TDX integration notes
====================================

1 Block
=======

Silverside-TDX is delivered as one hard block, ``tdx_top``, in ASAP7 for a
1.41 GHz core clock. It contains four placed copies of the hardened partition
``tdx_port`` (``u_port0`` to ``u_port3``) and 44 SRAM macros (eight register
files in each partition and the twelve banks of the six agent queues in the
top). The block sits between the PHY row to the south and the coherence mesh to
the north. Its function and ports are given in the Silverside-TDX
specification and the Silverside-TDX interface.

``tdx_top`` has no parameters. Its sizes (two lanes per port, six agents) come
from package ``tdx_pkg`` and are fixed in the hardened views. For simulation of
the chip, the RTL is read in this order: rtl/tdx_pkg.sv, rtl/lib/, rtl/port/
and rtl/top/. The simulation models of the two SRAM macros are in rtl/models/.
The clock gate and the clock muxes instantiate kit cells (``ICGx1``, ``INVx1``
and ``AO22x2``), which need the kit's simulation models or the project's in
tb/tdx_cells.sv.

The chip connects all ports of the block. The link partner of each port and
each agent must keep to the rules of the Silverside-TDX interface, sections 2
and 3. Note in particular that an agent must take any offered flit without
waiting for a later one, and that the throughput figures assume a partner
credit loop of 50 ns outside the block. One port holds the line rate for a
mean message size of 18 bytes or more, and the four ports together for 24
bytes or more (Silverside-TDX specification, section 5.1).

Figures that the final run will change carry the run they come from. The run
records cited are "Run 013: the link-side chains shift on the tree, both
levels signed again", "Run 014: gates at the root, and the bank arrangements
that fit the outline goal" and "Run 016: one partition view for both modes",
with runs 009 to 012 for a few older figures.

2 Outline and pins
==================

2.1 Outline
-----------

The outline follows from the synthesis counts, and the layout now being built
has a die of 1143.72 x 143.1 um (163,666 um2). The core area is the whole die.
From west to east the block holds P0, a 12 um channel, P1, the top region, P2,
a 12 um channel and P3. P2 and P3 are mirrored (MY), so that the lane buses and
the ``core_clk`` pin of each partition face the top region. Every partition is
160.704 x 139.356 um and stands 2.688 um above the south edge. The strip under
it holds the buffers of its link ports and its link clock mux, and a 1.056 um
strip lies above it. The places along the block are listed below, in um.

=================  ========  ========  ===========
Region             West x    East x    Orientation
=================  ========  ========  ===========
P0 (``u_port0``)   0         160.704   R0
channel            160.704   172.704
P1 (``u_port1``)   172.704   333.408   R0
top region         333.408   810.312
P2 (``u_port2``)   810.312   971.016   MY
channel            971.016   983.016
P3 (``u_port3``)   983.016   1143.72   MY
=================  ========  ========  ===========

The twelve queue banks stand in one row along the north edge of the top
region, two for each agent queue. Each queue and its agent pins take one span
of the north edge, as the next table shows (um).

=====  ========  ========
Agent  West x    East x
=====  ========  ========
0      334.5     411.8
1      413.984   491.284
2      493.468   570.768
3      572.952   650.252
4      652.436   729.736
5      731.92    809.22
=====  ========  ========

2.2 Pins
--------

Every signal pin lies on M5, on the north or south edge. The east and west
edges carry no pins. The supplies are brought in on M9 (section 3). The pin
regions of each interface are listed below. Fractions along a partition are
counted from its edge away from the top region, which is its west edge for P0
and P1 and its east edge for P2 and P3.

=====================================  =====  ===========================================
Pins                                   Edge   Region and order
=====================================  =====  ===========================================
rx<p>_data[255:0]                      south  under partition p, 2% to 28% of its width,
                                              in bit order
rx<p>_end, _eop, _sop, _start,         south  under partition p, 32% to 58%, in this
_valid, rx<p>_data[511:256]                   order, the data in bit order
lnk_clk<p>                             south  under partition p at 30% (x about 48.2,
                                              220.9, 922.8 and 1095.5 um), right below
                                              its link clock mux
ack<p>_*, crd<p>_beat, crd<p>_msg      south  under partition p, 62% to 98%
lnk_rst_n<p>                           south  within partition p's span, placed by the
                                              pin placer
agt<a>_valid, _ready, _flit, _tag      north  within the span of queue a
core_clk                               north  x = 571.86 um, between queues 2 and 3
core_rst_n, scan_clk, scan_mode,       north  x = 571.27 to 572.45 um, beside core_clk
scan_en
scan_in, scan_out [31+16p:16+16p]      north  over partition p, 1 um in from its ends
scan_in, scan_out [7:0]                north  over P1
scan_in, scan_out [15:8]               north  over P2
=====================================  =====  ===========================================

Each receive, ack and credit pin lies straight under the partition pin that it
feeds or takes, so the order of a link follows the partition's own pins and is
mirrored under P2 and P3. The exact places of every pin are given by the LEF
view (section 8).

3 Power
=======

The supplies are VDD and VSS, at 0.7 V in the typical corner that the static
drop analysis uses. The block has one power domain and no power switch. Its
grid is listed below (Silverside-TDX specification, section 13.3). Straps come
in VSS and VDD pairs, and the spacing is the gap within a pair. Sizes are in
um.

=====  =====  =======  =====  ==================================================
Layer  Width  Spacing  Pitch  Placement
=====  =====  =======  =====  ==================================================
M1     0.018                  rails along the cell rows
M2     0.018                  rails over the M1 rails
M5     0.12   0.072    2.7    outside the partitions, stubs in the strips under
                              the partitions
M6     0.288  0.096    5.4    whole block from 8.1 um up, on the partitions' M5
                              supply pins
M6     0.288  0.096           one pair in the strip under the partitions, 1.0 um
                              up
M7     0.544  0.128    10.8   whole block
M8     1.6    1.6      7.5    one pair centred on each bump row, three between
M9     1.6    1.6      20     one pair centred on each bump column, one midway
=====  =====  =======  =====  ==================================================

The grid expects bumps on a 40 x 30 um grid centred on the outline, each with a
16 um square opening over the M9 straps of its own net. An outline W um long
and H um tall holds round(W / 40) columns and round(H / 30) rows. A site carries
VDD when its row and column indices add to an even number and VSS otherwise.
The chip must feed every site. The grid script and the project's bump check
both take the sites from the outline, so the straps follow the bumps when the
outline changes. The current outline gives the pattern below.

=======  =======================================
Item     Value
=======  =======================================
Columns  29, at x = 11.86 + 40k um (k = 0 to 28)
Rows     5, at y = 11.55 + 30j um (j = 0 to 4)
VDD      73 bumps, where j + k is even
VSS      72 bumps, where j + k is odd
=======  =======================================

The static drop must stay within 3% per rail. The drops of the two levels add,
so the budget is shared as 1.0% inside a partition and 2.0% in the top grid. The
figures below are those of the sign-off drop check, with the power of the
sustained workload at TT.

=====================  ===============  ======  ======
Figure                 Measured         Budget  Run
=====================  ===============  ======  ======
drop in a partition    0.41% VDD,       1.0%    013
                       0.49% VSS
drop in the top grid   1.53% VDD,       2.0%    013
                       1.69% VSS
power of a partition   114.2 mW                 013
power of the block     643.6 mW                 013
=====================  ===============  ======  ======

4 Clocks
========

4.1 Clock ports
---------------

The clocks enter at the ports listed below. The link clocks are asynchronous
to the core clock and to each other. Hold uncertainty is 10 ps on every clock.
Each clock stays within 300 ppm of its frequency. In functional mode every
lnk_clk<p> must run, also while its link is down.

==========  ==========  ============================================  ===========
Clock       Frequency   Entry                                         Setup
                                                                      uncertainty
==========  ==========  ============================================  ===========
core_clk    1.41 GHz    north edge between queues 2 and 3, from the   21 ps
                        chip PLL
lnk_clk<p>  781.25 MHz  south edge under partition p, from PHY p      38 ps
scan_clk    100 MHz     north edge beside core_clk, from the test     38 ps
                        controller
==========  ==========  ============================================  ===========

``core_clk`` passes a clock mux, which selects ``scan_clk`` in scan mode, and
one root buffer. Ten gates stand together under the entry, one for each
partition and one for each agent queue, each with a trunk of its own to its
region, and an ungated trunk serves the allocator, credits, configuration and
clock control (Silverside-TDX specification, section 9.1). Each
``lnk_clk<p>`` passes a link clock mux in the strip under partition p, which
feeds the partition's ``lnk_clk`` pin, and then the partition's own tree.

4.2 Latency and insertion
-------------------------

The block's constraints carry no source latency. Each clock is ideal at its
port, and every insertion is counted from there.

The budgets of the agent ports count from the core clock edge at the top's
register nearest the mean arrival of the top's own registers (section 7). When
the chip balances its clock and budgets its side of those ports, the block's
``core_clk`` pin must therefore be taken as a sink with that mean arrival as
its insertion. The link ports' budgets count from the edge at the
``lnk_clk<p>`` pin itself, since every link-side register lies in a partition
whose view carries its tree, so each ``lnk_clk<p>`` pin is taken as a sink
with no insertion. The insertion figures below come from the Silverside-TDX
clock trunk report, sections 2 and 3, in ps. The specification's budget puts
the top's registers 370 to 395 ps and a partition's 395 to 417 ps after the
port at SS (Silverside-TDX specification, section 9.4).

======================================  ==============  ==============  =====  ===
Figure                                  SS              FF              Limit  Run
======================================  ==============  ==============  =====  ===
core_clk, mean of the top's registers   392.0 to 395.2  244.9 to 254.0         025
(each queue and the ungated trunk)
core_clk, mean of a partition's core    438.2 to 443.6  277.1 to 297.9         025
core_clk, latest sink                   485.7           328.2           650    025
lnk_clk<p>, mean of the link side       165.6 to 165.9  103.9 to 104.0         025
lnk_clk<p>, latest sink                 189.5           120.8           380    025
======================================  ==============  ==============  =====  ===

The hand-off SDC holds the mean arrival of the delivered layout (section 7).

4.3 Modes
---------

The block has two modes, set by ``scan_mode`` and ``scan_en``. The settings
in each are listed below.

==============================  ==================================  ===============================
Item                            func                                shift
==============================  ==================================  ===============================
scan_mode                       0                                   1
scan_en                         0                                   1
core clock mux                  passes core_clk                     passes scan_clk
link clock mux of partition p   passes lnk_clk<p>                   passes partition p's gate
                                                                    output
test enable of the ten gates    0, each gate follows its enable     1, every gate held open
resets                          from core_rst_n and lnk_rst_n<p>    held released by scan_mode
scan flops                      take D                              take SI
constraints                     func SDC                            shift SDC
==============================  ==================================  ===============================

``scan_mode`` selects ``scan_clk`` at the core clock mux, holds every gate open
through its test enable, turns each link clock mux to its partition's gate and
holds the reset synchronizers and the core reset copies released. Both clock
pins of a partition then carry ``scan_clk``, and both of its sides shift on one
tree. ``scan_en`` drives only the scan multiplexers of the flops.

5 Resets
========

Each reset asserts asynchronously and is released through a synchronizer in the
domain that it serves. The minimum lengths are derived in the Silverside-TDX
specification, section 10.3, with every clock running, and are listed below.

============  ====================================  ================================================
Reset         Minimum length                        Clocks that must run
============  ====================================  ================================================
core_rst_n    9 core_clk cycles (6.38 ns)           core_clk and every lnk_clk<p>
lnk_rst_n<p>  4 lnk_clk<p> cycles (5.12 ns)         core_clk and lnk_clk<p>
============  ====================================  ================================================

The block's ports behave as follows while one reset alone is asserted and
after it ends (Silverside-TDX interface, section 6).

============  ===========================================  ==============================================
Reset alone   Ports during the reset                       After the reset
============  ===========================================  ==============================================
core_rst_n    agt<a>_valid falls at once, agt<a>_ready     the block leaves reset at the third core edge
              and every rx<p> ignored, every ack<p>_valid  after core_rst_n rises, crd<p>_beat reads 64
              0, every crd<p>_beat and crd<p>_msg 0        and each message count rises to 4
lnk_rst_n<p>  rx<p> ignored, ack<p>_valid 0, crd<p>_beat   the link side leaves reset, and crd<p>_beat
              and crd<p>_msg 0, the other links and every  and the message counts restart, as the
              agent port run on                            Silverside-TDX interface, section 6, gives
============  ===========================================  ==============================================

A core reset also resets the link side of every port, so the chip must restart
the transmitter of each partner (sequence 0, beat and message counts from 0)
with it, for example by asserting every ``lnk_rst_n<p>`` together with
``core_rst_n``. Queued flits are lost with a core reset.

A link reset flushes port p. A message of port p is delivered when its grant
was issued before the top's sequence for the port left IDLE, which happens
within four core cycles of the pin's fall, and is discarded otherwise, even
when its frame was acked. Flits of port p already in a queue are delivered. The
chip's protocol layer must therefore treat a link reset as a loss of that
link's traffic. A pulse shorter than the minimum still starts the flush, but
the link side can then run for a few cycles between the pulse and the top's
hold.

6 Scan
======

The block is full scan. Every flop but the reset synchronizers is a scan flop,
and each chain stays within one level and one functional clock domain and ends
at block ports. The chains are listed below. The lengths are those of the
stitch in the layout now being built.

===================  ===========  ======  ==========================  =====
Scan port bits       Level        Chains  Flops a chain               Limit
===================  ===========  ======  ==========================  =====
15:0                 top          16      1,187 to 1,188              2,000
31+16p:16+16p        partition p  16      926 to 927 on the core      2,000
                                          side (12 chains), 858 to
                                          859 on the link side (4)
===================  ===========  ======  ==========================  =====

Every chain shifts on ``scan_clk``, at up to 100 MHz. The tester drives each
scan input and samples each scan output 5 ns from the ``scan_clk`` edge at the
reference register (section 7). A test runs in this order:

1. With every clock stopped low, ``scan_mode`` rises to 1. The clock muxes are
   plain AND-OR cells, which can pass a short pulse when their select changes
   under a running clock.
2. ``core_rst_n`` and every ``lnk_rst_n<p>`` are held high for the whole test,
   and ``core_clk`` and ``lnk_clk<p>`` stay quiet. The shift constraints take
   the resets as constant.
3. ``scan_en`` rises to 1, and the chains are loaded with at least as many
   ``scan_clk`` cycles as the longest chain holds.
4. ``scan_en`` falls to 0 for the capture cycles on ``scan_clk``, and then
   rises again to unload, which can overlap the next load.
5. With every clock stopped low, ``scan_mode`` falls to 0, and a core reset
   with every link reset (section 5) brings the block to a known state.

The block's constraints cover the func and shift modes only, so capture cycles
are not timed as a mode of their own.

7 Port budgets
==============

The external delays that the block is built for are listed below
(Silverside-TDX interface, section 1.4). All minimum delays are 0. Every input
is driven by a ``BUFx2_ASAP7_75t_L`` and every output carries a 10 fF load.

=======================  ======  ========================  ========  ========
Ports                    Mode    Clock and reference       Input     Output
=======================  ======  ========================  ========  ========
rx<p>_*                  func    lnk_clk<p> at the pin     510 ps
ack<p>_*, crd<p>_*       func    lnk_clk<p> at the pin               640 ps
agt<a>_ready             func    core_clk, reference       320 ps
                                 register
agt<a>_valid, _flit,     func    core_clk, reference                 320 ps
_tag                             register
scan_in                  func    core_clk at the pin       320 ps
every data port and      shift   scan_clk, reference       5,000 ps  5,000 ps
the functional clocks            register
=======================  ======  ========================  ========  ========

The budgets against ``core_clk`` and ``scan_clk`` count from the clock edge at
a reference register. This is the top's register nearest the mean clock
arrival of the top's own registers on the routed layout, found at the FF
corner. At every corner the budget counts from that register's own arrival.
The partitions' registers are left out of the mean because the top's sign-off
sees them only through their views. Counted against the mean of every register
of the block, the agent inputs read 25.5 ps short at SS (run 011), and the
agent outputs 36.7 ps short in shift mode at FF (run 012), so the chip must
take the reference of the hand-off SDC.

The project's constraints find the reference through a helper of the sign-off
command, which a chip team does not have. ``make handoff`` therefore writes a
copy of each mode's constraints (flow/handoff/write_sdc.tcl) in which two
procedures take its place. ``at_mean_arrival`` returns the reference register's
clock pin for each clock that has one, and ``mean_clock_arrival`` returns the
mean arrival found at FF. The rest of the file is the project's constraints
as they stand. The link clocks reach none of the top's own registers, so their
budgets count from the pin.

In functional mode the resets are asynchronous and bounded by 709 ps from their
pins to the first synchronizer stage, with no hold check. The scan inputs keep
their budget, but their paths into ``core_clk`` are false, since ``scan_en`` is
held at 0. The scan outputs are false, since the tester reads them in shift
mode only. In shift mode the resets are held high, as section 6 requires.

8 Hand-off views
================

``make handoff`` writes the views of both levels from their final layouts into
one folder, ``build/handoff/``, as listed below. The corners are the kit's SS,
TT and FF, and the modes are ``func`` and ``shift``.

============  ===================  =======================================================
View          Levels               Content
============  ===================  =======================================================
GDS           tdx_top, tdx_port    layout, with the four partitions merged into the top
LEF           tdx_top, tdx_port    abstract with pins, blockages and supply pins, the
                                   partition's as the top's layout reads it
Liberty       tdx_top, tdx_port    timing model for SS, TT and FF, the partition's as the
                                   top's layout reads it
Netlist       tdx_top, tdx_port    routed gate-level Verilog with scan chains stitched, the
                                   top instantiating tdx_port four times
SPEF          tdx_top, tdx_port    parasitics for SS, TT and FF, the partition's read
                                   under each instance u_port0 to u_port3
SDC           tdx_top, tdx_port    constraints per mode, with the reference registers and
                                   mean arrivals of the layout (section 7)
MANIFEST      both                 every file with its level, corner, mode, source and
                                   SHA-256, and the commit it was built from
============  ===================  =======================================================

The kit's extraction rules hold a single model, so the three SPEF files of a
level are the same final extraction of the layout flow. The manifest marks the
commit as dirty when the work tree had changes.

Each Liberty view is written from an SDC without driving cells, in a session
with one corner, so that no view carries the slow corner's clock-to-output or a
driving cell's delay twice. The top's views are written from its functional
constraints, with the partitions' views and the top's extracted parasitics,
and model functional mode only. Shift-mode timing at the chip must therefore
read the netlist, the SPEF and the shift SDC. The partition's views are
written without case analysis on its scan ports, so that one view a corner
carries the scan arcs and serves both modes. Paths that the constraints except
with ``-through`` or ``-to`` keep their plain timing in the models.

Each view is read back once it is written, and ``make handoff`` fails if any
read fails.

- Every Liberty view is read by the timer, its pins and their directions
  equal the LEF's and the netlist's, and its clock pins are the ports that its
  constraints put clocks on.
- The pins of every LEF view equal the labels of the GDS's own cell, each label
  lying on a shape of its pin.
- Every SDC view is read against the routed netlist with no name unmatched, and
  none of them still reads the sign-off command's helper.

``make handoff-bad`` runs each read once on a broken copy of a view (a renamed
LEF pin, a cut Liberty file, a clock pin without its flag and an SDC naming an
absent port), and fails unless every read fails there.

The insertion and skew of each clock region are given in a separate document,
the Silverside-TDX clock trunk report, which ``make trunk-report`` writes from
a final layout. ``make handoff`` does not write it, and it must be made from
the same layout as the views. The scan chain lists are written with the layout
but are not among the views.

9 Limitations
=============

The known limitations of the block are listed here.

- The block is not signed off. The delivered layout is that of run 027,
  built from the files of commit 636cf69. On it the partition's whole
  sign-off passes. The top's whole sign-off of run 027 had passed every
  check that had ended when this was written, with its mutant check and
  drc still running. On run 026 it ended open on drc rule M4.W.3 and the
  outline goal, with all 586 markers of M4.W.3 on the M4 supply pins of the
  register files inside the partitions, where the project's nested drc
  check stands in.
- The top's setup at sign-off keeps 18.3 ps at SS, from agt3_ready into
  queue 3's output register, and its hold 9.6 ps at FF in both modes, from
  queue 5's input register into the switch (run 027); the partition's
  shift-mode hold keeps 5.2 ps at FF, into its credit synchronizer. The leg of about 200 um from the end of
  a partition's trunk to its link clock mux delays the link side's shift
  clock against the tester's inputs.
- The partition's one view carries the receive registers' checks on D into
  shift mode, where they sample SI, so the top pads the receive inputs' hold
  for shift mode as well. The buffered leg to each link clock mux toggles with
  the partition's gate in functional mode too.
- The skew within the top is 55.0 ps at SS against 60 ps (run 027), 5.0 ps
  to spare, after the top's ECO re-aims its trees on extracted wires. The
  ECO judges the trees at SS alone, and at FF, where the targets set no
  skew limit, the skew within the top is 58.0 ps. The skew across the
  block is 111.6 ps at SS against 120 ps, short of the 100 ps aimed at.
- The outline, 163,666 um2 in run 027, misses its goal of 153,000 um2, since
  the row of twelve banks sets the width of the top region. Stacks of banks turned R90 fit the goal but
  leave the router no access point on any bank pin, and columns of upright
  banks overflow global route (run 014).
- Flat timing leaves out the checks that a mode does not sample on the scan
  flops (SI in functional mode, D in shift mode), after it shows that every
  scan flop holds SE at the mode's value. The kit's Liberty conditions those
  checks on SE, which the timer does not apply.
- The SRAM views of the kit are typical only. Their timing carries a 10% derate
  at every corner, so every figure that rests on them is an estimate, and the
  drop analysis adds a fixed 3.0 mW to each bank and 1.2 mW to each register
  file.
- The top's drop check loads a macro's current at the centre of each of its
  supply shapes, so the partition's LEF gives its M5 supply straps in 5.4 um
  pieces. With whole straps the same layout read 4.10% on VDD and 4.60% on VSS.
  The drop inside a partition fed through the top's grid is not analysed as one
  network, and each level meets its own share.
- The top's GDS merge reads a copy of the partition's GDS whose via cells carry
  the prefix ``tdx_port_``, since both levels stream differently drawn vias
  under one name. The top's own generated vias keep names such as
  ``VIA_VIA45_1_2_58_58``, which the chip's merge must keep apart from its
  other blocks'.
- The lane buffer's two assertions judge the buffer only after its first reset,
  through a simulation-only flag, because gate-level runs from a random
  power-up state fired them before the first core edge.
- In Verilator, a link reset released in the time step of a core clock edge
  lost that edge for the ungated trunk's processes. The project's bench lets
  1 ps pass after each release.
- Some mutants survive the sign-off's bench within its bars: the partition's
  delimiter skip_sel (shown unreachable by the project's proof of the skip
  markers), walk_moved's reset term (caught by the delimiter's unit bench)
  and a constant in first_ptr_q's reset value, and in the top a term of a
  queue's idle, which the queue's wake covers (caught by the probe bench).
  A stuck bit of the partition's next-start table (o_first, bit 4) also
  survives and has not been analysed.
- The trunks ask for double spacing at minimum width, and no trunk is
  shielded from the lane buses beside it.
- One port with 9-byte messages is held to the limit of two lanes, 2
  messages per core cycle, against the 3.68 that its line rate brings. That
  load is the target of four lanes, not of the two that the block has.
- A port that stops sending keeps the message credits that its partner
  holds and those still on their way to it, until it sends again or its link
  is reset: about 13 entries per agent and class after the 18-byte load
  alone and about 10 after the four-port load. The entries of its flits still
  in the block go back to the pool (Silverside-TDX specification, section
  7.3). A port that sends the 18-byte load alone after three ports that each
  sent it alone and stopped therefore carries only 0.6 to 0.7 messages per
  core cycle, against the 1.84 of its line rate, until those links send
  again or are reset.
- A partner whose port has been quiet holds its floor of 2 credits per agent
  and class once its flits are taken, besides any credits that it had not
  spent. More come back as it sends: each announced message grows its entry
  by one, and the takes of a port that keeps sending return credits, so the
  window doubles in each loop of about 87 ns.
- The link side's registers that the link reset does not reset take it from
  one flop behind the reset synchronizer. That flop samples the
  synchronizer's asynchronous assertion and can go metastable at it, and it
  drives the commit pointer's logic in the next ``lnk_clk`` cycle.
