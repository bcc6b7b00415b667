..
   ==========================================================================
   002_bank_arrangement.rst: global-route trial of the top region's banks
   ==========================================================================

Run 002: bank arrangement of the top region
===========================================

The plan leaves two arrangements of the twelve queue banks to a global-route
trial of the top region. Both were placed at L = 4 on the same netlists and
routed globally on M1 to M7 without detailed routing.

===========================  ====================  =====================
Figure                       R90 stacks            One row of twelve
===========================  ====================  =====================
Block outline                1228.8 x 154.4 um     1311.3 x 164.2 um
Total overflow               49,627                11,369
Die area over capacity       9.4%                  0.9%
Tightest gcell               164%                  145%
Overflow M2 / M4 / M6        10,301 / 15,493 /     532 / 377 / 3,977
                             18,774
Placed core_clk WNS          -1128.5 ps            -545.8 ps
===========================  ====================  =====================

The stacks' overflow lies in the band under the banks and at the east end of
the region, where the merges meet the queue buses, as the review's cut
across the banks predicted. The row leaves the full height below the banks
for the switch, and its worst spot is at the outputs of queues 2 and 3 next
to the central clock and test pins.

A first stacks run reached 111,067 overflow because the far partitions'
lane repeaters and transport registers used the thin strip under the inner
partitions as a route. The strip was fenced so that only the top's port
buffers may stand there, which halved the overflow; that fence stays in both
arrangements.

The row was chosen. It makes the top region 477 um wide at L = 2, so the
block is longer than the plan's 920 um.
