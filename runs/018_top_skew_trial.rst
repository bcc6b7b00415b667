..
   ==========================================================================
   018_top_skew_trial.rst: skew within the top, traced, and tree trials
   ==========================================================================

Run 018: where the top's skew comes from, and three trials before the route
===========================================================================

The routed top of run 017 misses the skew within the top: 67.7 ps at SS with
derates against 60 ps, between ``g_queue[4].u_queue.ring_flit_q[231]``
(late) and ``u_switch.east_flit_q[524]`` (early). This run reads that
layout tree by tree and rebuilds the top from run 017's placement and
partition to the tree and the global route in three trials. The builds are
scratch builds at eight threads. Nothing was routed or signed off, and no
script change of this run is landed: any change needs a full rebuild of the
top and its whole sign-off first.

1 Cause
-------

Each of the top's sixteen trees (six queues and ten ungated taps) was read
below its last lift buffer on run 017's final netlist and extraction, flat
with the partitions, with the clock check's loading and without derates.
The trees of the worst pair and the extremes of the others are listed
below, nominal at SS in ps from the block's port.

==================  =====  =====  =====  =====  =========
Tree                Sinks  Min    Mean   Max    Max - Min
==================  =====  =====  =====  =====  =========
queue 0             1990   387.8  401.1  415.0  27.2
queue 1             1990   379.6  393.4  410.9  31.3
queue 2             1990   385.9  398.5  412.2  26.3
queue 3             1990   393.7  406.0  416.9  23.2
queue 4             1990   387.6  401.4  417.4  29.8
queue 5             1990   380.8  395.1  407.2  26.4
tap of east switch  1275   378.2  389.4  400.8  22.6
other nine taps     5824   378.9  390.5  410.5  17.1 to 24.5
                           to     to
                           391.3  400.0
==================  =====  =====  =====  =====  =========

The 67.7 ps of the worst pair divide as the next table shows.

==================================================================  ====
Part                                                                ps
==================================================================  ====
mean of queue 4 above the mean of the east switch's tap             12.0
latest sink of queue 4 above its tree's mean                        16.0
earliest sink of the east tap below its tree's mean                 11.2
nominal, the pair                                                   39.2
OCV, 5% late and early on the unshared path, less the shared root   28.5
with derates                                                        67.7
==================================================================  ====

The trees' means are set in the flow by ``tree_mean`` in balance.tcl, the
late SS arrival averaged over every fifth register with the banks left out.
After the tree, ``balance_trees`` (cts_post.tcl) adds lift buffers until a
tree's mean lies within 3 ps below the target, the latest partition pin plus
the view's tree latency less 25 ps, and then picks the last lift's cell. A
tree that overshoots stays late, so the means lie 449.0 to 457.0 ps against
453.2 ps. On the global routes ``tune_trees`` (grt_post.tcl) chooses every
lift's cell again and leaves the means 431.2 to 434.7 ps by its own reading.
The banks are hung after that, and nothing aims the trees after the global
route.

That balance does not hold. Read again in a session of its own
(``make check-stage CHECK_STAGE=5_1_grt``), run 017's global-route stage
already has its means at 401.8 to 414.2 ps, and the routed layout at
389.4 to 406.0 ps. Queue 3 is the latest tree in both readings, and
queue 4 among the latest. They are the two queues whose banks hang on the
net right below the tree's last lift buffer (a BUFx6f), where the feeds of
both banks load the root of the whole tree. The other queues feed their banks from a first-level net
of the tree, driven by a BUFx12f to BUFx24. A bank's feed has no global
route while it is chosen, so the lifts were tuned without the feed's wire.

The rest is the trees' own spread. The queue trees span 23 to 31 ps
nominal and the taps 17 to 25 ps. With about 28 ps of OCV, two trees with
equal means still meet 60 ps only if their tails lie within about 31 ps,
and queue 1 alone spans 31.3 ps, so matched means alone will not be enough.

2 Trials
--------

Trial 1 changed how the trees are aimed:

- each tree is aimed by the middle of its register range rather than its
  mean, with the offset taken once a tree, since a lift moves all its
  registers alike;
- after the tree, every lift's cell is chosen again within 1 ps, as on the
  global routes, so that a tree that overshot can come earlier;
- the global-route tuning works within 1 ps instead of 2 ps.

The offsets came out between -0.5 and +1.8 ps, so the middle of the range
buys little over the mean. Choosing the lifts again after the tree brought
the flow's means to 452.0 to 454.5 ps, and the skew within the top at the
tree stage from 69.3 to 66.0 ps, where the latest sink is now a bank of
queue 3, hung 13 to 15 ps late at that stage. On the global routes it read
78.5 ps against run 017's 74.1 ps, with queue 3's tree 13 ps later than the
rest (mean 420.5 ps against 401.5 to 408.7), and the flow's setup fell
further. It is not kept.

Trials 2 and 3 started from run 017's tree stage with run 017's scripts
and changed only grt_post.tcl. Trial 2 hangs the banks first, routes their
feeds and only then chooses the lifts. That brought queues 3 and 4 level
with the rest: the sixteen means lie 401.5 to 409.2 ps on the global
routes, against 401.8 to 414.2 ps in run 017. A bank hung before the lifts
moves with its tree, though, and bank 0 of queue 4 ended 12 ps late
(437.4 ps nominal against its registers' 426.5 ps at the 99.5th
percentile), which set the worst pair. Trial 3 hangs the banks once more
after the lifts are chosen.

The figures of each stage are from ``make check-stage`` (flat clock and gate
checks on the stage's netlist and estimated wires, derated at SS) and from
the flow's stage figures (setup at SS on core_clk, failing ends in
parentheses), as the next table shows. Tree means are nominal, from the
same reading as section 1.

==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                      017, tree   Trial 1,    017,        Trial 1,    Trial 2,    Trial 3,    017, final
                                        tree        global      global      global      global
                                                    route       route       route       route
==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
skew within the top         69.3        66.0        74.1        78.5        80.4        75.6        67.7
same, nominal               35.7        32.1        40.7        44.9        46.6        42.4        35.3
skew across the block       112.2       108.6       115.1       115.8       114.4       118.6       118.6
gate outputs                6.5         6.5         7.0         7.1         7.0         7.0         6.6
gate enables, SS and FF     met         met         met         met         met         met         met
spread of the tree means    10.2        not read    12.4        19.0        7.7         7.8         16.6
flow setup, core_clk        -11.7 (4)   -38.4 (37)  -7.4 (13)   -13.6 (17)  -6.0 (4)    -6.0 (4)    +18.2
==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Trial 3 kept the trees of trial 2, and the flow's own figures show its
top registers 75.6 ps apart with derates, against 85.4 ps in run 017. The
check still reads 75.6 ps, now between two banks: bank 0 of queue 4, which
``hang_bank`` could bring no nearer than 15.0 ps behind its queue's
registers, and bank 1 of queue 3, 13.4 ps ahead of its own. The early bank
also takes the skew across the block to 118.6 ps. Neither trial meets 60 ps
at the global route, so no script change is kept, and trial 3's order in
grt_post.tcl is described here for the next build instead.

3 Failures and what was not checked
-----------------------------------

- Trial 1's setup at the tree stage, -38.4 ps, lies on
  ``u_credit.release_assigned_q[3]`` to ``u_credit.release_sum_q[6]``. Both
  registers hang on one tap's tree and share its buffers down to the last
  level, so the loss is in the data path that the repair after the tree left
  slower (FAx1 cells of the regular threshold), not in the clock. It counts
  as a loss all the same.
- At the tree stage the banks of queues 3 and 4 hang 13 to 15 ps late in
  both builds, since ``hang_bank`` finds no earlier net there. They are hung
  again on the global routes.
- The thin sign-off path (``u_port3/lane_flit[67]`` into
  ``u_switch.east_flit_q[323]``, +3.3 ps) was not timed at these stages,
  since the stage check runs the clock and gate checks only. The setup
  figures above are the flow's own.
- The tree readings of section 1 come from a scratch script with the clock
  check's loading, which is not part of the project.
- None of the trials was routed, so the drift from the global route to
  the routed layout was not seen for them. In run 017 each queue tree came
  4.9 to 9.7 ps earlier over that step.

4 Next build
------------

The skew within the top will not come under 60 ps from the aim of the
trees alone. Three things must hold together, each judged on the routed
layout rather than at the global route:

- The banks' feeds must be in place and routed before the lifts are chosen
  (trial 2), and no bank may hang on the net below a tree's last lift,
  where its feed loads the whole tree.
- Every bank must be hung within a few picoseconds of its queue's
  registers, in both directions. Bank 0 of queue 4 needs an earlier feed
  than any net of its tree now offers, for example a buffer of its own on
  the trunk's end.
- The queue trees must be narrower. They span 23 to 31 ps nominal on the
  routed layout, and the OCV on the unshared path takes about 28 ps, so
  two matched trees leave almost nothing of the 60 ps.

The lifts should then be chosen once more on the extracted wires in the
ECO session. Any such change needs a full rebuild of the top and its whole
sign-off before it is landed.
