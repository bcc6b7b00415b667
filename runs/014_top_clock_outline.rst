..
   ==========================================================================
   014_top_clock_outline.rst: gates at the root, bank arrangements at L = 2
   ==========================================================================

Run 014: gates at the root, and the bank arrangements that fit the outline goal
===============================================================================

Run 010 showed why the ten gate outputs could not meet 25 ps: they sat
along the trunk, about 250 ps from the port, and shared only the mux and the
root, so the derates alone took 23.5 ps. This run moves the gates to the root
and tries again, at L = 2, the bank arrangements that fit the top's outline
goal of 153,000 um2. The builds are scratch builds of the top at eight
threads from run 013's synthesis and partition, judged at placement, after
the tree (``make check-stage``, flat clock and gate checks on the stage's
netlist and estimated wires) and at global route.

Clock structure
---------------

The ten gates stand in one row under the clock entry, below the room at the
banks' pin edges, each behind the root buffer and each driving one buffer
beside it. That buffer starts the gate's own trunk: three further stages to
a partition's ``core_clk`` pin, where the scan clock mux now stands, and two
to the middle of a queue, where the queue's tree starts. An ungated trunk
runs beside each gated one to a tap that takes the ungated registers nearest
to it. The enable registers of each region are fixed beside its gate, and the
gates take the SLVT twin of the RTL's ICGx1, which took the gate from about
50 ps to 16 ps. The partition trunks are balanced by the cells of their
stages, the inner ones from their end back (BUFx4 in two stages, about 55 ps
slower). The trees are lifted to lie 25 ps ahead of the partitions'
registers, the banks hang level with their queue's registers, and the trunk
rule asks for double spacing alone, so the router draws what the estimate
takes.

The bank read paths of run 013's routed top kept at least 145 ps of setup at
SS with the banks 11 to 20 ps ahead, and the bank inputs at least 37 ps of
hold at FF with no hold buffer. The planned 40 ps lead is therefore dropped:
it would have counted in full against the 60 ps of skew within the top.

Bank arrangements
-----------------

The partition keeps its height (its floorplan values are byte for byte those
of run 013), and the top region takes the 353.8 um that its cells and banks
need at 62%: a block of 1024.1 x 143.6 um (147,095 um2).

======================================  =========  =========  =============================
Arrangement                             Placed     Trial      Outcome
                                        WNS (ps)   overflow
======================================  =========  =========  =============================
row of twelve, 476.9 um (run 013)       +0.9       2,580      routes clean, 164,780 um2
row of twelve, gates at the root        -34.6                 carried on, below
R90 stacks, gates along the trunk       -19.0      2,004      as below
R90 stacks, gates at the root           -295.5                queue 1's logic strung
                                                              through the 4.4 um gaps
                                                              between stacks
R90 stacks, gaps kept empty             -18.0      4,759      global route stops: no
                                                              access point on any of the
                                                              6,252 bank pins (DRT-0073)
columns of two upright banks            -365.2     84,441     14.6% of the die over
                                                              routable, M6 over 39,000
======================================  =========  =========  =============================

.. code-block:: text

   [ERROR DRT-0073] No access point for g_queue\[3\].u_queue.g_bank\[0\].u_bank.u_macro/rd_out[0]
   (fakeram7_64x256). 6252 pins have none

The kit's bank has all its signal pins on M4 along its left 46.8 um edge,
48 nm apart. Turned R90 or R270, that edge lies across the M4 tracks, and the
router found no access point on any of them. Moving every bank so that its
pins sit on the M5 tracks left the same 6,252 pins without access, in a pin
access run of its own. Upright banks fit 353.8 um only in two tiers, which leave 46
um of M2 and M4 for the queue buses across the region, and the columns
overflowed by 84,441 tracks. The row is therefore kept, and the outline goal
stays open at 164,780 um2. On the row, the gates at the root cost the placed
timing 35 ps: the partitions' enable registers now stand 400 um from their
partitions, so the wake synchronizers' crossing (709 ps bound) and a
partition's reset copy reach them late, which the repairs after the tree
mostly mend. Run 002's stacks were judged by a global-route
trial alone, which does not look for pin access.

Results
-------

The carried build keeps the row of run 013's outline, with the new clock
structure, through the tree and global route. The figures of run 013 are
from its final layout, where its clock check ran; this run's are from the
stage named, with the estimated wires of that stage.

==========================  ======================  ======================  ======================
Figure                      Run 013, final          This run, tree          This run, global route
==========================  ======================  ======================  ======================
die area                    164,780 um2             164,780 um2             164,780 um2
gcell edges short           0 (global route)        n/a                     0 (2,737 over the
                                                                            adjusted capacity)
flow setup at SS            +19.1 ps (-30.4 at      -16.2 ps, 12 ends       -41.7 ps, 24 ends
                            global route)                                   (-0.20 ns)
flow hold at FF             +10.1 ps (+2.8 at       +8.0 ps                 +2.1 ps
                            global route)
gate outputs, derated       50.5 ps (27.5 nominal)  6.5 ps                  7.0 ps (2.9 nominal)
skew within the top         80.9 ps                 72.1 ps                 71.7 ps (38.7 nominal)
skew across the block       106.7 ps                100.0 ps                103.9 ps
insertion, latest sink      487.5 ps                499.7 ps                479.3 ps
skew within a partition     32.3 ps                 32.3 ps                 32.3 ps
gate enables                met                     met at SS and FF        met at SS and FF
==========================  ======================  ======================  ======================

The tree column is the second build of the row, with the top's trees at the
partition's 25 ps, which left the tree at -16.2 ps where 15 ps had left
-26.9 ps. At global route the first build read -32.6 ps on 4 ends, 83.8 ps of
skew within the top and 104.3 ps across the block, so neither setting is
better on every figure, and the partition's is kept. The global route column
is the third, in which the banks are aimed 10 ps ahead of their queues'
registers when their feeds are chosen: the second read them up to 18.8 ps
late once the new feeds were routed, and 77.4 ps of skew within the top.

The gate outputs now share all but the gate: 85 to 88 ps early and 100.6 to
103.7 ps late at global route, against 214 to 275 ps along run 013's trunk.
The partition pins lie about 270 ps after the port at global route, the
queue and ungated trees 25 ps ahead of the partitions' registers, and the
enables keep their setup and hold at SS and FF with their registers beside
the gates.

The skew within the top is not met. Two of its sinks under different gates
share only the mux and the root, and the lift buffers that bring the top's
trees up to the partitions' registers (six BUFx4 and a BUFx6f on the worst
path, about 137 ps) are as unshared as the trees themselves: about 33 ps of
the 71.7 ps is OCV, as the budget foresaw, and the nominal spread of 38.7 ps
is half again the budget's 25 ps. Each queue's own nominal skew is 17 to 24
ps and the ungated trunk's 28 ps, and the trees' means lie 383 to 394 ps,
against the 3 ps to which the lift buffers aim them. The banks now lie
within 7.5 ps of their queues' registers.

Flat timing on the global-route stage (``make check-stage CHECK_STAGE=5_1_grt``
with the functional flat checks) reads the same end:

.. code-block:: text

   FAIL setup core_clk   wns    -41.2 ps  tns     -594.7 ps  failing ends 107
   PASS hold  core_clk   wns     33.3 ps  tns        0.0 ps  failing ends 0
   FAIL setup u_port3  edge wns    -41.2 ps  from u_port3/u_core.u_delim.ann_valid[0]$_SDFF_PP0_/QN
        to u_alloc.ann_valid_q[6]$_DFF_P_/D

The lane buses and the other partitions' edges meet at SS (setup at least
20.1 ps, hold at least 95.9 ps), and every path meets at FF (hold +7.6 ps).
The gate enables keep at least 121 ps of setup at SS.
The worst setup end, from partition 3's announcement to the allocator,
carries two hold buffers at its D pin, and the top's 25 ps lead
on the partitions costs the paths from the partitions as much. Run 013 went
from -30.4 ps at global route to +19.1 ps after the routed ECO, but the rule
for this run is a non-negative flow at global route, so the layout was not
routed.

Tries that failed
-----------------

- Stacks of banks turned R90 (above): no pin access.
- Columns of two upright banks (above): 84,441 overflow.
- Queue trunks with one repeater and inner partition trunks of BUFx12f: the
  inner partitions' pins arrived 55 ps early, beyond what the end cell alone
  can take up, so every stage of an inner trunk is now chosen.
- Top trees held to 10 ps on the stacks' placement: setup at SS after the
  tree fell to -33.9 ps.
- Banks hung with the trunk's nets left out and then every kept net left
  out: the banks came 13 to 43 ps late; a net between lift buffers is now
  opened for the bank's feed alone.
- Banks hung level with their registers at global route: up to 18.8 ps late
  once their feeds were routed; they are now aimed 10 ps ahead there.

What is left
------------

- Skew within the top: the trees' means brought within a few picoseconds
  after the route, and a structure with less lift, such as the partitions'
  trunks made faster with the kit's 0.16 um M6 and M7 widths.
- Setup at global route on the paths from the partitions to the allocator.
- The outline goal, which no arrangement of the kit's banks meets.
- Route, ECO, final checks and sign-off of the new structure.
