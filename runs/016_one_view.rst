..
   ==========================================================================
   016_one_view.rst: link clock mux in the top, one partition view
   ==========================================================================

Run 016: one partition view for both modes
==========================================

Cause
-----

The top's sign-off failed constrained clock/shift and endpoints/shift
since run 011. It times a hardened block by one Liberty a corner, and the
partition's view hung the link-side registers on ``lnk_clk``, a pin that
carried no clock in shift mode: the partition's own mux passed its
``scan_clk`` pin there instead. The top's flow worked round it with shift
views and a second ECO session, and the sign-off could not.

Fix
---

Each partition's link clock mux now stands in the top, in front of its
``lnk_clk`` pin, and passes the partition's gate in scan mode (RTL, commit
0ae2f49). The partition loses its ``scan_clk`` pin and its own mux, and
the top loses the scan clock muxes of run 013. Both clock pins of a
partition then carry ``scan_clk`` in shift mode, so the partition's views
are written from its functional constraints without their case analysis,
one a corner, and the shift views and the top's shift ECO session are gone.

The muxes are fixed under the partitions' pins before placement, with the
link ports right under them. A first build left the ports where the
floorplan had put them, up to 110 um along the edge, and the link clock
reached the mux with a 121 ps slew. Its sign-off then read setup at SS
5.0 ps short on a lane bit of partition 0 and shift-mode hold at FF 0.4 ps
short from ``rx3_data[24]``: the leg from the gate to the mux, about 200
um, delays the link side's shift clock against the tester's inputs. The
leg's buffer became a BUFx12f and the top's ECO setup margin went from 10
to 25 ps, and the second build passes.

Results
-------

Partition (``make synth equiv``, ``make pnr THREADS=4``) and top (``make
layout THREADS=4``), then the checks. The builds ran before the branch was
rebased onto the main line, whose later commits change no layout input.

=====================================  ==================  ==================
Figure                                 Run 013             Run 016
=====================================  ==================  ==================
partition slack, sign-off              +8.9 / +8.4 ps      +25.6 / +7.1 ps
partition constrained                  pass                19 of 19 pass
top slack, sign-off                    39 of 39            39 of 39
top setup / hold, sign-off             +20.9 / +8.6 ps     +16.5 / +0.006 ps
top constrained clock/shift            fail (tool row)     pass
top constrained endpoints/shift        fail (tool row)     pass
link insertion, flow, SS               168 ps              145 ps
flat, func, SS, setup                  +18.1 ps            +13.6 ps
flat, shift, FF, hold                  +8.9 ps             +12.1 ps
top cells, flow                        127,997             131,117
router violations                      0                   0
=====================================  ==================  ==================

The top's constrained check passed 19 of 19 items on the first build
(``signoff run signoff/tdx_top.toml --only constrained,slack -j 4``, 60
minutes for constrained), with a note on each of the two pending rows that
nothing failed under it, and the rows are gone. Its slack figures above
are the second build's (``--only slack``). The partition's figures are
from ``--only lock,design,constrained,slack``, all four passing.

Both routed netlists are proved equal to their RTL (``make
equiv-final``), the shift simulation passes 16 of 16 chains of the
partition and 80 of 80 of the top, and the reset simulation passes.

Not run: the whole sign-off of either level, the mutants, power and ir,
the early runs on the placed layouts (whose two pending rows went with the
routed top's) and ``make checks`` apart from the flat check. The top's
hold margin at sign-off is thin: shift mode at FF, ``rx3_data[24]`` into
partition 3, met by 0.006 ps.
