..
   ==========================================================================
   017_closure_build.rst: both levels rebuilt with the closure's changes
   ==========================================================================

Run 017: both levels rebuilt and signed off with the closure's changes
=====================================================================

Both levels were rebuilt from synthesis on one tree that holds the changes
of runs 014 to 016: no dont-use cell and each level's share of the shared
crossings (run 015), one partition view for both modes with the link clock
mux in the top (run 016), and the ten gates at the root with a trunk each
(run 014). The partition was built at eight threads at commit c283e5b and
the top at commit 3d5116b; the commits after them change no input of either
layout. Both whole sign-offs ran on these layouts.

Merging the trunk of run 014 with the link clock muxes of run 016
------------------------------------------------------------------

Run 016 fed each link clock mux's scan input through a leg buffer fixed
beside the partition's gate before placement. With the gates at the root,
that place is up to 400 um from the partition, so the trunk now moves the
leg beside the partition's ``core_clk`` pin, where the gate's own trunk
ends, and the leg runs round the partition's corner from there. Two tree
steps stopped on the way::

    [ERROR ODB-0359] Attempt to change the origin of FIRM instance link_leg_buf158
    [ERROR RSZ-3006] insertBufferBeforeLoads: Failed to insert buffer before
                     loads for net _024412_: link_leg_buf158 is under dont_touch

The leg is now freed before it moves and released while the trunk's chain
goes in before its input, and both are kept again with the trunk's cells.

The partition's synthesis after the RTL change of run 016 gave 69,917
cells, so the floorplan sized a smaller partition (160.7 x 139.4 um,
22,395 um2) and a block of 1143.7 x 143.1 um (163,666 um2). The bump grid
followed the outline, and the top's supply feed points were written again
(``make ir-sources``).

Sign-off
--------

The partition's whole run (``make signoff-tdx_port SIGNOFF_JOBS=6``, with
``--record``) ended::

    SIGNOFF PASS tdx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole run (``-j 8 --record``, 66 minutes) ended::

    OPEN  drc          3 of 4 items passed, 3728 s
            fail rule/M4.W.3: 570 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' at (965.49, 71.69) in tdx_top ... and 567 more
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 1.6367e+05 (at most 1.53e+05)
    SIGNOFF OPEN tdx_top (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, rebuilt, faults, record

``make check-drc-nested`` then found all 570 markers of M4.W.3 on the
supply pins of the register files inside the partitions, as in run 013.
Constrained passed 19 of 19 at the top in both modes, and the early runs of
the CI dry run passed it on the placed top too.

Own checks
----------

``make checks`` ran on these layouts. Flat timing met every path in both
modes at SS and FF, every gate enable met setup and hold at both corners,
the cell and bump checks passed (the bumps after the feed points were
written again), and the clock check failed on one figure::

    PASS gate outputs                                 6.6 ps, limit 25
    FAIL skew core_clk top                           67.7 ps, limit 60
    PASS skew core_clk block                        118.6 ps, limit 120
    PASS insertion core_clk block                   489.1 ps, limit 650

``make equiv-final`` proved both routed netlists equal to the RTL,
``make shift-sim`` shifted 16 of 16 partition chains and 80 of 80 top
chains, ``make sim-reset`` passed, and ``make handoff`` wrote and read back
every view (24 of 24 steps). ``make trunk-report`` wrote the trunk report
of this run.

Figures
-------

================================  ==================  ==================
Figure                            Run 013             Run 017
================================  ==================  ==================
partition slack, sign-off         +8.9 / +8.4 ps      +25.6 / +7.1 ps
top slack, sign-off               +20.9 / +8.6 ps     +3.3 / +8.9 ps
top setup / hold, flow            +19.1 / +10.1 ps    +18.2 / +12.2 ps
gate outputs, SS                  50.5 ps             6.6 ps
skew within the top, SS           80.9 ps             67.7 ps
skew across the block, SS         106.7 ps            118.6 ps
core insertion, SS                487.5 ps            489.1 ps
link insertion, SS                187.0 ps            164.9 ps
drop, top VDD / VSS               1.53 / 1.69%        1.88 / 1.64%
drop, partition VDD / VSS         0.41 / 0.49%        0.41 / 0.50%
power, top with partitions        643.6 mW            649.2 mW
power, partition                  114.2 mW            114.0 mW
die, partition                    22,603 um2          22,395 um2
die, block                        164,780 um2         163,666 um2
cells, partition / top routed     91,186 / 127,997    90,305 / 130,256
mutants, partition                29 and 18           29 and 18
mutants, top                      27 and 19           29 and 19
top checks passed                 26                  27
================================  ==================  ==================

Not met or not run
------------------

The top's setup slack at sign-off is 3.3 ps at SS, against 20.9 ps in run
013, on partition 3's lane bus into the switch's east merge register
(``u_port3/lane_flit[67]`` to ``u_switch.east_flit_q[323]``): the top's
trees are lifted to lie just ahead of the partitions' registers, so the
partition's launch comes later than the merge register's capture. The skew within the top and the
outline goal stay open. Skew across the block meets 120 ps with 1.4 ps to
spare. The closing ``make signoff`` from a clean checkout was not run: the
figures above come from the same steps run one by one on the build of the
main line, which a clean checkout of commit ad652a3 rebuilt in the CI dry
run with equal layouts. The release runs were not made.
