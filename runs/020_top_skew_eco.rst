..
   ==========================================================================
   020_top_skew_eco.rst: top trees evened out in the routed ECO session
   ==========================================================================

Run 020: the top's trees evened out on extracted wires in its ECO session
=========================================================================

The routed top of runs 017 and 019 misses the skew within the top: 67.7 ps
at SS with derates against 60 ps. This run adds a step to the top's ECO
session, which reads the detailed-routed database. The step
(``flow/tdx_top/eco_trees.tcl``) extracts the wires, hangs each bank level
with its queue's registers, chooses the lift buffers of the sixteen trees
against each other and routes the changed nets again, and the existing
repair follows. The trials below are scratch builds at six threads from a
copy of run 019's build: the partition and the top up to the global route
are run 019's, and the top's detailed route, ECO and final stage were run
again. The step is committed behind ``TOP_TREE_ECO``, which is 0 by
default, so that the top still builds the released layout. Turning it on
needs a whole sign-off of the top first.

1 Cause
-------

Run 018's record ("Run 018: where the top's skew comes from, and three
trials before the route", section 1) traced the 67.7 ps to 12.0 ps between
the means of queue 4's tree and the east switch's tap, 27.2 ps of their
tails and 28.5 ps of OCV. Nothing aims the trees after the global route,
and each queue tree came 4.9 to 9.7 ps earlier over the detailed route.

On the extracted wires of the ECO session the sixteen trees read as
follows, at SS with derates and from the block's port, before any change.

==================  =====  =====  =====
Tree                Early  Late   Width
==================  =====  =====  =====
queue 0             368.9  435.6  66.7
queue 1             360.6  431.4  70.8
queue 2             366.6  432.7  66.1
queue 3             373.9  437.8  63.9
queue 4             368.2  438.2  70.0
queue 5             364.2  427.0  62.8
tap of east switch  359.2  420.8  61.6
other nine taps     359.9  419.9  57.0
                    to     to     to
                    371.7  431.1  63.8
==================  =====  =====  =====

The worst pair across two trees is 79.1 ps there. The clock check gives
back about 11 ps of derate on the clock mux and root buffer, which every
such pair shares, and reads 67.7 ps. Queues 1 and 4
are the two widest trees, and with each the earliest sink of one against
the latest of the other, the two pairs add up to their two widths.
Without narrowing either tree, the worst pair can come no lower than
their mean width, 70.4 ps, or about 59 ps in the check.

2 What was done
---------------

With ``TOP_TREE_ECO = 1`` the ECO session runs these steps ahead of the
repair:

- The routed wires are extracted with the flow's rules, and the SPEF is
  written and read back, so that every arrival below is taken on them.
- Each bank's own buffer takes the cell (BUFx6f, BUFx4 or BUFx2 in each
  threshold voltage) that brings the bank within 3 ps of the middle of its
  queue's registers. The feeds stay, since a new feed can only be judged
  once it is routed.
- The lift buffers of the trees in the two worst cross-tree pairs try each
  of those nine cells in turn, and the change that narrows the pairs most
  is kept, until no change gains 0.2 ps.
- The buffers that drive the extreme sinks of those trees then try their
  own size in every threshold voltage and the next size up and down.
- The changed cells are legalized, their nets routed again within an
  incremental global route session and a detailed route.

Trial 1 chose the lifts by the spread of all sixteen windows, a pair
within one tree included, so it stopped at queue 1's own width (70.8 ps)
and had no tail step. A second run judged the worst cross-tree pair alone.
Its lifts reached 70.4 ps, and then no tail change gained, since the two
widest trees leave two pairs of equal width that one change can't narrow
together. It was stopped before its repair. Trial 2, the committed script,
counts the second pair at half weight.

3 Results
---------

The changes of trial 2 were these, as the session's log gives them::

    eco: g_queue\[5\].u_queue.g_bank\[1\].u_bank.u_macro -7.6 ps from its queue's registers, BUFx4_ASAP7_75t_SL leaves +2.5
    eco: g_queue\[0\].u_queue.g_bank\[1\].u_bank.u_macro -6.5 ps from its queue's registers, BUFx6f_ASAP7_75t_L leaves +1.8
    eco: clk_lift26748 to BUFx4_ASAP7_75t_L, worst pair 78.3 ps
    eco: clk_lift26712 to BUFx2_ASAP7_75t_SL, worst pair 75.4 ps
    eco: clk_lift26727 to BUFx2_ASAP7_75t_L, worst pair 70.8 ps
    eco: clkbuf_leaf_66_clk_trunk_net26476 to BUFx16f_ASAP7_75t_SL, worst pair 70.3 ps
    eco: worst pair of trees 70.3 ps from 70.8 after the tails

Five banks took another buffer cell (both banks of queues 0 and 2, and
bank 1 of queue 5), since they had hung 4.4 to 7.6 ps ahead of their
registers. Bank 0 of queue 4, 1.0 ps ahead on these wires, kept its cell.
Eight lifts changed their cell. The east switch's tap and one more tap of
the switch came about 3 ps later, queues 0, 2, 3 and 4 came 3 to 8 ps
earlier, and queue 1 stayed within 1 ps. The tail step made the leaf
buffer of queue 4 that drives ``ring_flit_q[231]`` faster. The incremental
route rewired 26 nets with no violation left, and the repair ended with 0
router violations. The ECO session took about 7 minutes at six threads,
against about 2 minutes in run 019.

The figures of the clock check (``make check-clocks``, flat at SS with
derates, and the same check at FF as ``make trunk-report`` runs it), of the
flow's final stage and of the flat timing check (``make check-flat``) are
given in the next table, times in ps. The flow's
setup and hold are those of core_clk.

========================================  ========  ========  ========  =====
Figure                                    Run 019   Trial 1   Trial 2   Limit
========================================  ========  ========  ========  =====
skew within the top                       67.7      59.5      59.0      60
same, nominal                             35.3      27.2      26.8
skew across the block                     118.6     116.4     116.4     120
skew within the top, FF                   52.3      not read  56.6      60
skew across the block, FF                 93.4      not read  97.6      120
gate outputs                              6.6       6.6       6.6       25
core insertion, latest sink               489.1     489.1     489.1     650
worst pair of trees in the ECO session    79.1      70.8      70.3
gate enables, SS and FF                   met       met       met       met
flow setup, SS                            +18.2     +28.3     +18.1
flow hold, SS                             +33.2     +32.6     +33.2
flow setup, FF                            +161.1    +164.7    +162.9
flow hold, FF                             +12.2     +10.3     +10.7
flat setup, functional, SS                +18.6     +20.7     +18.1
flat hold, functional, FF                 +17.1     +17.9     +17.9
flat hold, shift, SS                      +30.5     +30.5     +30.5
flat hold, shift, FF                      +12.1     +10.3     +10.7
flat setup, partition 3 into the top, SS  +18.6     +38.8     +38.1
router violations                         0         0         0
cells                                     130,256   130,541   130,443
SLVT share of the top (%)                 15.1      not read  16.1      35
========================================  ========  ========  ========  =====

The check's worst pair now lies between the two widest trees, as
section 1 foretold::

    PASS skew core_clk top                           59.0 ps, limit 60  (19039 sinks, g_queue[4].u_queue.out_body_q[246]$_DFFE_PP_/CLK late against g_queue[1].u_queue.read_ptr_q[4]$_DFF_P_/CLK)
    PASS skew core_clk block                        116.4 ps, limit 120  (63531 sinks, u_port2/u_rxbuf.g_bank[0].u_rf.u_macro/rclk late against g_queue[1].u_queue.read_ptr_q[4]$_DFF_P_/CLK)

Every figure of the check passes, and so do the gate and flat timing
checks in both modes at both corners. The committed script was then run
once more through ``make pnr-tdx_top-route``, ``make pnr-tdx_top-final``
and ``make checks``, which gave every figure of trial 2 again, and its
cell and bump checks passed as well (0 of 5 checks failed). With the east tap later, the
partition 3 edge into the switch gained 19.5 ps of setup at SS in the flat
check (worst now ``lane_flit[166]`` into ``east_flit_q[934]``). The worst
setup at SS of trial 2 lies on the agent output ``agt3_flit[64]``, whose
budget counts from the mean clock arrival of the top's registers, 2.0 ps
earlier than in run 019. The hold cost falls on shift mode at FF, 1.4 ps
less than in run 019 and still over the flow's margin of 10 ps.

4 Failures and what was not checked
-----------------------------------

- Trial 2 meets 60 ps by 1.0 ps only. The bound is the mean width of
  queues 1 and 4 with derates, and no choice of lifts can go below it. The
  tail step gained 0.5 ps, since each extreme sink has neighbours within a
  fraction of a ps behind it. More needs narrower queue trees, as section
  4 ("Next build") of "Run 018: where the top's skew comes from, and three
  trials before the route" says.
- The trials themselves were not signed off. The layout rebuilt from the
  committed script was (section 6).
- The trees were evened out at SS alone. At FF the skew within the top
  rose from 52.3 to 56.6 ps (``u_credit.g_port[0].gray_q[99]`` late
  against bank 1 of queue 4), and the skew across the block from 93.4 to
  97.6 ps. Both stay within their limits, but a session that judges both
  corners would keep more in hand. The trunk report was not written again.
- The banks' feeds stayed where they were. Every bank now lies within
  3.5 ps nominal of its queue's other sinks, so no new feed was needed on
  this layout.
- The detailed route was run again from run 019's global-route stage, and
  the database it wrote was not compared with run 019's before its ECO.
- One run stopped on a fault of the script (a section repeated, which
  tried to resize a buffer already kept untouched) before it changed any
  routed net.
- The shift simulation (16 of 16 and 80 of 80 chains) and the floorplan
  and chain checks on both final layouts passed. The hand-off views and
  the trunk report were not written from this layout.

5 Rebuild from the committed script
-----------------------------------

The step was then moved into ``flow/tdx_top/eco_trees.tcl`` behind
``TOP_TREE_ECO`` (commit 31009b1). A copy of run 019's build at that commit
ran ``make pnr-tdx_top-route pnr-tdx_top-route-count pnr-tdx_top-final
TOP_TREE_ECO=1`` at the Makefile's eight threads, which routes the top
again from run 019's global route, and then the floorplan and chain
checks, ``make equiv-final``, ``make shift-sim`` and ``make checks``. Every
figure of trial 2 came out again: 59.0 ps within the top, 116.4 ps across
the block, flow setup +18.1 ps at SS and hold +10.7 ps at FF, 130,443
cells and 17,223 um2 of cell area, with 0 router violations. The routed
netlist was proved equal to the RTL, the shift simulation passed 16 of 16
and 80 of 80 chains, and 0 of 5 of the project's checks failed.

6 Top sign-off of the rebuilt layout
------------------------------------

The top's whole sign-off (``signoff run signoff/tdx_top.toml -j 8``,
without ``--record``, 68 minutes) ran on the layout of section 5, with
the partition's report of run 019 in place for its levels check, since
the partition is run 019's. It ended::

    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 498 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' at (965.49, 71.69) in tdx_top ... and 495 more
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 1.6367e+05 (at most 1.53e+05)
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF OPEN tdx_top (not signed off): 28 passed; open: drc, goals; not applicable: frozen, antenna, rebuilt, faults

``make check-drc-nested`` found all 498 markers on the register files'
pins inside the partitions. The sign-off's slack is thinner than on the
released layout, as the next table shows, times in ps.

================================  ========  ========
Figure                            Run 019   Run 020
================================  ========  ========
setup, functional, SS             +3.3      +2.1
hold, functional, FF              +11.8     +10.5
hold, shift, FF                   +8.9      +6.6
drop, top                         1.88%     1.88%
power, top with partitions        649.2 mW  650.3 mW
================================  ========  ========

The worst setup path moved from partition 3's lane bus into the switch's
east merge register to partition 0's into the west one (``u_port0`` to
``u_switch.west_flit_q[1281]``), and the worst hold to the shift path into
partition 3. Every slack item passes, but with less margin than in run
019, so the step stays off until a release rebuilds and signs off both
levels with it.
