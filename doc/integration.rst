.. ==========================================================================
.. integration.rst: notes for chip integration of Silverside-TDX
.. ==========================================================================

====================================
Silverside-TDX integration notes
====================================

1 Block
=======

Silverside-TDX is delivered as one hard block, ``tdx_top``, in ASAP7. Its
placed outline is 1143.7 x 143.1 um, larger than the 920 x 117 um of the plan,
because the top is about twice its estimate and the twelve queue banks stand in
one row (Silverside-TDX specification, section 12.1). It contains four placed
copies of the hardened partition ``tdx_port`` and 44 SRAM macros. The block
sits between the PHY row to the south and the coherence mesh to the north. Its
function and ports are given in the Silverside-TDX specification and the
Silverside-TDX interface.

2 Hand-off views
================

``make handoff`` writes the views of both levels from their final layouts
into one folder, ``build/handoff/``, as listed below. The corners are SS
(0.63 V, 100 C), TT and FF, and the modes are ``func`` and ``shift``.

============  ===================  =======================================================
View          Levels               Content
============  ===================  =======================================================
GDS           tdx_top, tdx_port    layout, with the four partitions merged into the top
LEF           tdx_top, tdx_port    abstract with pins, blockages and supply pins, the
                                   partition's as the top's layout reads it
Liberty       tdx_top, tdx_port    timing model per corner, the partition's as the top's
                                   layout reads it
Netlist       tdx_top, tdx_port    routed gate-level Verilog with scan chains stitched, the
                                   top instantiating tdx_port four times
SPEF          tdx_top, tdx_port    parasitics per corner, the partition's read under
                                   each instance u_port0 to u_port3
SDC           tdx_top, tdx_port    constraints per mode
Trunk report  tdx_top              insertion delay and skew per clock region
============  ===================  =======================================================

Each Liberty view is written from an SDC without a driving cell on the clock
ports, in a session with one corner, so that no view carries the slow corner's
clock-to-output or a driving cell's delay twice. The partition's view is also
written without case analysis on its scan ports, so that it carries the scan
arcs and serves both modes. The top's views are timed with
the partitions' views and the top's extracted parasitics. Paths that the
constraints except with ``-through`` or ``-to`` keep their plain timing in the
models. The SRAM views of the kit are typical only. Timing that rests on them
carries a 10% derate and is an estimate.

The SDC views source the sign-off command's SDC helper, as the project's
constraints do, so a session that reads them needs that helper. The kit's
extraction rules hold a single model, so the SPEF of every corner is
the same final extraction of the layout flow. The trunk report is the document
"Silverside-TDX clock trunk report".

The folder holds a manifest, ``MANIFEST``, which lists every file with its
level, corner, mode, source and SHA-256, and the commit it was built from
(marked dirty when the work tree had changes). Each view is read back once it
is written, and ``make handoff`` fails if any read fails:

- every Liberty view is read by the timer, and its pins and their directions
  equal the LEF's and the netlist's, and its clock pins are the ports that its
  constraints put clocks on,
- the pins of every LEF view equal the labels of the GDS's own cell, each
  label lying on a shape of its pin,
- every SDC view is read against the routed netlist with no name unmatched.

``make handoff-bad`` runs each read once on a broken copy of a view (a
renamed LEF pin, a cut Liberty file, a clock pin without its flag and an SDC
naming an absent port), and fails unless every read fails there.

3 Instantiation
===============

``tdx_top`` has no parameters. Its sizes (two lanes per port, six agents) come
from package ``tdx_pkg`` and are fixed in the hardened views. For simulation of
the chip, the RTL is read in this order: rtl/tdx_pkg.sv, rtl/lib/, rtl/port/
and rtl/top/. The simulation models of the two SRAM macros are in rtl/models/,
and the clock gate cell needs the kit's or the project's simulation model.

The chip connects all ports of the block. The link partner of each port and
each agent must keep to the rules of the Silverside-TDX interface, sections 2
and 3. Note in particular that an agent must take any offered flit without
waiting for a later one, and that the throughput figures assume a partner
credit loop of 50 ns outside the block. With two lanes per port, one port holds
the line rate for a mean message size of 18 bytes or more, and the four ports
together for 24 bytes or more. One port with 9-byte messages reaches about 240
Gb/s (Silverside-TDX specification, section 5.1).

4 Clocks and resets
===================

The clocks at the boundary are listed below.

==========  ===========  ================================  ================  ===========
Clock       Frequency    Source and entry                  Insertion delay   Setup unc.
==========  ===========  ================================  ================  ===========
core_clk    1.41 GHz     chip PLL, middle of north edge    at most 650 ps    21 ps
lnk_clk<p>  781.25 MHz   PHY p, south edge under P<p>      at most 380 ps    38 ps
scan_clk    100 MHz      test controller, north edge       no limit          38 ps
==========  ===========  ================================  ================  ===========

Hold uncertainty is 10 ps on all clocks. The link clocks are asynchronous to
the core clock and to each other. The insertion delays are measured from the
block's clock port to any flop and are reported in the trunk report.

The resets may assert at any time, alone or together. Their requirements at the
boundary are given here.

==============  ====================  ==================================================
Reset           Minimum length        Requirement
==============  ====================  ==================================================
core_rst_n      9 core_clk cycles     asynchronous assertion, every link partner
                                      restarted with it
lnk_rst_n<p>    4 lnk_clk<p> cycles   asynchronous assertion, the partner's transmitter
                                      of port p restarted with it
==============  ====================  ==================================================

A core reset resets the link side of every port. The chip must therefore
restart the transmitter of each partner (sequence 0, credit counts 0) with it,
for example by asserting all lnk_rst_n<p> together with core_rst_n. The block
itself leaves the core reset three core cycles after core_rst_n rises. The
effect of each reset is given in the Silverside-TDX interface, section 6.

A link reset must be held for its minimum length, which keeps the link side in
reset until the top has taken over the hold. The block catches a shorter pulse
and still flushes the port, but the port's link side may then run for a few
cycles in between. A message of the port whose grant was not yet issued when
the reset arrived is lost with the link, even when its frame was acked, so the
chip's protocol layer must treat a link reset as a loss of the link's traffic.

5 Scan
======

The block is full scan, with 80 chains of at most 2,000 flops. The chains are
stitched in the layout and end at the block's scan ports. Bits 15:0 carry the
top's chains and bits 16+16p to 31+16p the chains of partition p. A chain stays
within one level and one functional clock domain.

In test, ``scan_mode`` is held at 1. It selects ``scan_clk`` at each clock mux,
holds the resets deasserted and enables the clock gates through their test
inputs. ``scan_en`` at 1 shifts the chains at 100 MHz. In the shift mode each
port is timed against ``scan_clk`` with 5 ns of input and output delay, but
for ``core_rst_n`` and ``lnk_rst_n<p>``, which the chip must hold inactive
(high) while the chains shift; the shift constraints take them as constant.
The reset synchronizers are not in the chains. In functional mode ``scan_en`` is
held at 0, no register takes the value of a scan input, and the scan outputs
must not be used, so the block's functional constraints treat every path
from ``scan_in`` and to ``scan_out`` as false.

6 Power
=======

The supplies are VDD and VSS. The block's grid runs M1 to M7 straps and an
M8/M9 mesh, and is fed from M9 bumps on a 40 x 30 um grid centred on the
outline (Silverside-TDX specification, section 13). The plan's outline gave 46
bumps of each net, and the count is taken again on the placed outline. The
chip must feed all bump sites. The static drop stays within 3% per rail, shared
as 1.0% inside a partition and 2.0% in the top grid. The IR analysis takes 3.0
mW per 64 x 256 bank and 1.2 mW per 64 x 64 macro, with the logic's power from
the sustained workload run. The block has one power domain and no power switch.

7 Pin sides
===========

The pins of the block are placed by edge, as the next table shows. The
partitions lie from west to east as P0, P1, the top region, P2 and P3, with P2
and P3 mirrored.

==========  ===========================================================================
Edge        Pins
==========  ===========================================================================
north       agt<a>_valid, agt<a>_ready, agt<a>_flit and agt<a>_tag above the queue of
            agent a in the top region, core_clk at the middle, core_rst_n, scan_clk,
            scan_mode, scan_en, scan_in and scan_out beside it
south       rx<p>_*, ack<p>_*, crd<p>_*, lnk_clk<p> and lnk_rst_n<p> under partition p
east, west  none
==========  ===========================================================================

Inside each partition the receive, ack and credit pins lie on its south edge
(M5), and the lane buses, control, ``core_clk`` and scan pins on the edge that
faces the top region (M4).

8 Sign-off state
================

The sign-off state of each level is kept in the README's table of targets and
measured results.
