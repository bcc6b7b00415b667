..
   ==========================================================================
   021_top_leaf_window.rst: the top's leaves brought into one window
   ==========================================================================

Run 021: the top's leaves brought into one window in its ECO session
====================================================================

Run 020 met the skew within the top by 1.0 ps (59.0 ps against 60 ps),
and its record gave the bound: with the lifts alone, the worst pair can
come no lower than the mean width of the two widest trees. This run finds
where each tree's width lies and narrows it in the same ECO session. The
trials are scratch builds at six threads from a copy of run 020's build:
the partition and the top up to the global route are those of runs 019 and
020, and the top's detailed route, ECO and final stage were run again. The
step was then committed (f68c5ff) and built at eight threads by the
closing run, run 022.

1 Cause
-------

A scratch probe read run 020's routed top after its ECO, on extracted wires
at SS with derates, and gave each of the 651 leaf buffers of the sixteen
trees the window of its own sinks (earliest early, latest late arrival).
Times are in ps from the block's port.

==========================================  ============  ============
Figure                                      Early         Late
==========================================  ============  ============
median leaf                                 366.7         424.1
earliest and latest leaf                    361.4         432.1
leaves below 363 or above 430               42            27
==========================================  ============  ============

One leaf's own window is 53.0 to 61.1 ps wide, and the middles of the
leaves' windows lie from 389.8 to 402.9 ps.

The leaves at the two ends lie in clusters of about equal arrival: queue
1's leaves 40 to 51 are all within 0.7 ps of the earliest, and queue 4's
leaves 65 to 72 (BUFx24 in SLVT, the largest buffer) within 0.7 ps of the
latest, together with queue 1's leaves 24 to 29 and one leaf of the credit
unit. One leaf is about 60 ps wide by itself, of which about 11 ps is given
back by the check on the shared mux and root. The rest of the 59.0 ps is
the 13 ps by which the leaves' middles differ. Resizing the one buffer
above the extreme sink, as run 020's tail step did, moves only one leaf of
such a cluster; the next leaf then binds within a fraction of a ps.

2 What was done
---------------

A new part of the ECO's tree step (``flow/tdx_top/eco_trees.tcl``, section
"Leaves into one window") runs after the lifts and tails:

- It sets a window from 3.0 ps below the median leaf's earliest arrival to
  4.5 ps above the median leaf's latest, 363.7 to 428.6 ps here, with 159 of
  the 651 leaves outside it (92 early, 67 late). The window is 64.9 ps wide,
  so a layout with every leaf inside reads about 54 ps in the check.
- Each leaf outside it, the worst first, tries its own size in every
  threshold voltage and two sizes up and down in SLVT and LVT, and keeps
  the cell that brings it most inside, when that gains 0.2 ps.
- For the leaves still outside, the buffers one, two and three levels above
  them try the same cells, judged by the summed miss of every leaf below
  them. Then the leaves still outside try once more.

The changed cells are legalized and their nets routed again with the other
changes of the step, and the existing repair follows.

Trial 1 had the leaves and their parents alone. Trial 2, the committed
form, adds the two levels above and the last pass over the leaves. In the
committed script the window's two offsets are constants, where the trials
read them from the environment.

3 Results
---------

Times in ps. The clock check is ``make check-clocks`` (flat at SS with
derates); the FF figures come from ``make trunk-report`` on the same
layout. Flow setup and hold are those of core_clk; the flat figures are
those of ``make check-flat``.

========================================  ========  ========  ========  =====
Figure                                    Run 020   Trial 1   Trial 2   Limit
========================================  ========  ========  ========  =====
leaves, earliest early                    361.4     363.6     363.6
leaves, latest late                       432.1     431.1     429.7
leaves outside the window                 159       34        22
skew within the top                       59.0      56.3      55.0      60
skew across the block                     116.4     114.3     114.3     120
skew within the top, FF                   56.6      not read  56.5      60
skew across the block, FF                 97.6      not read  97.8      120
gate outputs                              6.6       6.6       6.6       25
core insertion, latest sink               489.1     489.1     489.1     650
flow setup, SS                            +18.1     +20.2     +29.2
flow hold, SS                             +33.2     +33.9     +33.9
flow setup, FF                            +162.9    +152.3    +165.9
flow hold, FF                             +10.7     +11.5     +11.4
flat setup, functional, SS                +18.1     not read  +20.7
flat hold, functional, FF                 +17.9     not read  +18.9
flat hold, shift, SS                      +30.5     not read  +30.5
flat hold, shift, FF                      +10.7     not read  +11.4
cells changed by the leaf step            none      131       147
cells                                     130,443   not read  130,653
SLVT share of the top (%)                 16.1      16.0      16.5      35
router violations                         0         0         0
own checks failed (of 5)                  0         0         0
========================================  ========  ========  ========  =====

Of trial 2's 147 changes, 136 are leaves and 11 are buffers above them.
The early side reached the window (363.6 against 363.7). On the late side
22 leaves stay up to 1.1 ps outside, among them the credit unit's leaf
that drives ``assigned_q``, which is now the late end of the check's worst
pair::

    PASS skew core_clk top                           55.0 ps, limit 60  (19039 sinks, u_credit.assigned_q[14]$_DFFE_PP_/CLK late against g_queue[2].u_queue.ring_flit_q[290]$_DFFE_PP_/CLK)
    PASS skew core_clk block                        114.3 ps, limit 120  (63531 sinks, u_port2/u_rxbuf.g_bank[0].u_rf.u_macro/rclk late against g_queue[2].u_queue.ring_flit_q[290]$_DFFE_PP_/CLK)

4 Failures and what was not checked
-----------------------------------

- The trials ran at six threads. Run 022 built the committed script at
  eight threads from a clean checkout: its tree step logged the same
  changes as trial 2, line for line, and its flow figures and clock check
  equal trial 2's (setup +29.2 ps at SS, hold +11.4 ps at FF, 130,653
  cells, 55.0 ps within the top).
- The trees are judged at SS alone. At FF the skew within the top reads
  56.5 ps in trial 2, so FF now has the thinner margin (3.5 ps against
  5.0 ps at SS).
- Neither trial was signed off; run 022 signs off the committed step.
- The shift simulation, the routed equivalence and the hand-off were not
  run on the trials' layouts.
- The late side is not fully inside the window: a leaf whose buffers above
  it are shared with early leaves gains nothing from them, and the step
  does not add or move buffers.
