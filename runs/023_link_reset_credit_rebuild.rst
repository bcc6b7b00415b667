..
   ==========================================================================
   023_link_reset_credit_rebuild.rst: rebuild after the two RTL repairs
   ==========================================================================

Run 023: rebuild after the link reset and credit repairs, and its clocks
========================================================================

Two RTL defects were mended. The link side's registers that the link reset
does not reset took the asynchronously asserted link reset into their next
values, so the frozen commit pointer could take a value that it never held
and its Gray copy could jump by several bits (commit 81d883b, shown by
``make formal-link-reset``). CRD_RECLAIM reset to 16, which kept entries idle
in each queue's pool, and the four-port 24-byte load fell short of line rate
(commit 6232f0c, shown by ``make line-rate``). Both levels were built again
from synthesis at eight threads, from a clean checkout of commit 6232f0c.

1 Trials before the repairs
---------------------------

The credit repair was chosen on the testbench's four-port run over 40,000
core cycles with seed 1, with each setting written as the reset value in a
scratch copy of the RTL. The partner of that first trial still built each
frame whole at its start and drew its messages evenly, so the figures are
lower than those of the final bench, but their order is the same.

==============  ==============================
CRD_RECLAIM     Messages per core cycle
==============  ==============================
16 (before)     5.15
8               5.27
4               5.31
2               5.29
0               5.46
==============  ==============================

Any reclaim level above 0 holds entries in the pool and hands the credit of a
reclaiming take to a later growth, so only 0 was kept. With the final bench,
whose partner draws each message by credit as its beat goes out, the RTL
before the repair delivers 5.30 messages per cycle and the present RTL 5.578
to 5.594 over seeds 1 to 4 (``make line-rate``).

2 First build
-------------

The first build passed synthesis, the partition's route and the top's
route with 0 router violations, and both levels' routed netlists were
proved equal to their RTL. Its partial sign-off (``--only slack,electrical``)
met setup and hold at both levels: +18.4 ps and +11.8 ps in the partition,
+16.1 ps and +7.0 ps at the top. The project's clock check failed two
items at SS::

    PASS skew core_clk tdx_port                      51.0 ps, limit 60
    PASS insertion core_clk tdx_port                241.6 ps, limit 650
    FAIL skew core_clk top                           60.0 ps, limit 60
    FAIL skew core_clk block                        123.1 ps, limit 120

At FF the trunk report read 65.8 ps within the top. The partition's latest
sinks were the receive buffer's read clocks: six of their own buffers hung
on one tree net, which ran late with its flops, and the partition's
insertion rose from 223.4 to 241.6 ps against run 022. The partitions'
trunks on the top also differed: partition 1 reached its pin 8.5 ps after
partition 3 on extracted wires.

3 Clock trials
--------------

Each trial changed one cause and was judged by the clock check and the
trunk report at SS and FF, on the first build's placement where only the
ECO changed.

=====  ==========================================  ======  ======  ======  ===========
Trial  Change                                      Top SS  Block   Top FF  Other
=====  ==========================================  ======  ======  ======  ===========
--     first build                                 60.0    123.1   65.8    --
T      leaf step judged at FF too                  --      --      --      placement
                                                                           overlap
D      leaf window's low edge 3 ps above the       --      --      --      placement
       median                                                              overlap
E2     partition trunks evened in the ECO          60.1    119.1   65.7    --
P      partition feeds at most two register-file   59.4    114.6   58.2    top setup
       buffers a net (new build)                                           -32.3 ps
Q      P, the wake's 300 ps budget and E2,         58.6    111.6   57.1    setup
       with fixed buffers kept to their width                              +30.7 ps
=====  ==========================================  ======  ======  ======  ===========

Trials T and D let the leaf step grow a fixed buffer (a bank's own
buffer), which the placement could not move aside, and the fill stage
stopped on an overlap (DPL-0033); their clocks were not measured. The leaf
step now tries only cells of the same width on a fixed buffer. Judging the
leaves at FF as well brought the FF leaves within 68.0 ps of each other but
widened them at SS, and was dropped. Evening the partition trunks alone
brought the block under its limit by 0.9 ps, and left the top's own skew,
which the trunks do not reach, at 60.1 ps.

Trial P's new partition changed the top's placement. Its top missed setup
on the paths at the partitions' edge: the reset copy into partition 3 (an
inverter that it shares with the credit logic was placed 170 um away) and
the wake into the top's synchronizers, which the partition drove 360 ps
after its clock with a 200 ps slew. The wake had been budgeted with the
link-side returns (700 ps of output delay) while the top's crossing bound is
709 ps in all; the partition now takes 300 ps of it (commit f0a8966). Trial
Q, with all three changes, met every clock limit at both corners and setup
at +30.7 ps in the flow, and ``make checks`` passed all five checks.

4 Partition sign-off of trial Q
-------------------------------

The partition's whole sign-off of trial Q failed one check, electrical,
with 27 passed::

    FAIL  electrical   11 of 13 items passed, 212 s
        slew/func/SS: 10 pins over; worst rebuffer2416/A 0.3491 ns (at most 0.32)

The ten pins are one net of the scan enable's tree, an INVx1 that drives
nine inverters. Both modes hold scan_en by case analysis, so the flow's
repairs never time that tree; with the case analysis taken off, the flow's
own extraction reads 0.361 ns there. The partition's ECO now sizes such
drivers with the case analysis off (commit 4633e98). In the next build it
sized that one inverter, the partition's views changed only in scan_en's
arcs and its area, and the top's placement, tree and final DEF came out
equal to trial Q's byte for byte. That build is the closing run, run 024.

Not measured: trials T and D's clocks (their layouts stopped at the fill
stage), trial P's sign-off, and trial Q's top sign-off, which was stopped
once its partition had changed.
