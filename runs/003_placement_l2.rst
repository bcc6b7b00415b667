..
   ==========================================================================
   003_placement_l2.rst: both levels placed at L = 2
   ==========================================================================

Run 003: both levels placed at L = 2
====================================

Both levels were synthesized at L = 2 and placed to detailed placement with
the row arrangement (commit 52da0aa, ``make synth pnr THREADS=8``). The figures
are after the placement's timing repair, with wires estimated from the
placement and ideal clocks. No tree, hold repair or routing was run.

=====================  ==============  ===============
Figure                 tdx_port        tdx_top
=====================  ==============  ===============
Outline                160.7 x 139.4   476.9 x 143.1
                       um              um (region)
Placed cells           81,628          104,661
Utilization            62.8%           75.1%
core_clk WNS           -8.9 ps         -557.2 ps
core_clk failing ends  8               2,916
Link clock WNS         +184.0 ps       -516.2 to -820.2 ps
Setup TNS              -0.03 ns        -153.2 ns
Hold WNS               -9.3 ps         -1.7 ps
Global-route overflow  not run         4,534
=====================  ==============  ===============

The partition meets the placement target of -35 ps. Its worst paths end at
the lane buffer's slot registers.

Every failing path of the top starts at the core reset synchronizer. Its
output is the synchronous reset of every core-clock register in the block and
crosses the whole 1144 um outline in one cycle, which costs 557 ps at
``u_clk_ctl``. The same net reaches each partition's ``core_rst_n`` pin,
where the partition's view times it against the link clock (-516 to
-820 ps), although inside the partition it only feeds a link-clock reset
synchronizer. The next group, at -403 ps, is the wake synchronizer of a
partition far from its gate's enable register. The fixes that follow are a
pipelined reset distribution with equal delay to every region, a bounded
crossing for the reset into the link clock, and the wake path placed or
registered at the gate.

The block outline is 1143.7 x 143.1 um against the plan's 920 x 117 um,
because the top is about twice its estimate and the row of twelve banks sets
the top region's width at 476.9 um.
