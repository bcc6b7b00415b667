..
   ==========================================================================
   005_top_placed_timing.rst: top placed within the period
   ==========================================================================

Run 005: top placement timing
=============================

Run 003 left the top at -557.2 ps on core_clk and -516 to -820 ps on the link
clocks after placement. The core reset crossed the block in one cycle, the
core reset into the partitions' link side was timed as a link-clock path, and
the wake and credit logic were too deep. Commit 6aede18 pipelined the core
reset (one register copy per region), added edge registers beside each
partition, bounded the core-reset crossing into the link clocks and split
the credit logic. That brought the top to -114.7 ps (26 ends).

The remaining paths ran from the far partitions (P0 and P3) to the centre,
for example u_port0/ann_valid to u_alloc.ann_valid_q at -73 to -115 ps. Each
such wire crosses the inner partition on its way of about 400 um, and no
repeater can stand over a partition. The repair before legalization only
sized buffers for slew. Commit 3df438d repairs setup on the global
placement's wires, gives the partition's ann_valid pins their own register
copy, and makes the queue prefetch's room count a thermometer code so that
agt_ready only selects.

Figures are from the flow's placement report (slow corner, ideal clocks,
estimated wires, 5% derates and the uncertainties).

=======================  =====================  ========  ===========  =======  =======
Run                      core_clk WNS (ends)    TNS (ps)  Link clocks  Hold     Cells
=======================  =====================  ========  ===========  =======  =======
commit 056482b           -114.7 (26)            -539      +391.7       +9.5     109,747
path fixes only          -74.3 (32)             -565      +389         +9.6     110,922
commit 3df438d           +62.3 (0)              0         +389.0       +9.8     109,478
=======================  =====================  ========  ===========  =======  =======

The placement seeds 3 and 7 gave +67.1 and +56.8 ps. The global-route trial
on the placed top had 946 gcell edges in the reserve of the adjusted
capacity by 965 tracks, none short of tracks. The partition placed at
-24.7 ps (6 ends) with its new output copy, against -43.7 ps (163 ends)
before. The bench figures did not move.

Left open: the flow's floorplan step repairs timing before the platform's
barred cells are excluded, so 12,909 barred cells remain at the top's
placement and about 7,000 in the partition. The functional-mode paths from
scan_in to the chain heads fail once the chains are stitched (-229 ps on
core_clk, -565 to -622 ps into the link chains) and need the chain heads
at their pins and scan_en held in the functional constraints.
