..
   ==========================================================================
   007_both_levels_signoff.rst: top to GDS, whole sign-off of both levels
   ==========================================================================

Run 007: the top routed clean, and its first whole sign-off
===========================================================

The partition is the build of commit 56242ab (``make synth pnr``, eight
threads), whose constraints and partition RTL are those of this record's
commits. The top was rebuilt at commit 693ec5c with ``make synth-tdx_top
pnr-tdx_top`` and the layout steps of ``make layout`` (eight threads) on
that partition's views.

Top route
---------

The top's detailed route had left 546 violations, 539 of them in the 2.7 um
strip between the south edge and the partitions. The grid caused them: an
M6 pair of the core grid lay across the partitions' south pins at 2.556 to
3.228 um, and M5 stubs every 5.4 um stood in the strip, so that link wires
and their port buffers had to jog round them. The first M6 pair now lies
8.1 um up, and a hook after the grid takes the M3 to M5 stubs and their vias
out of the strips under the partitions. The strip's rails stay and are fed
from the channels and the top region.

A first trial also took the 2,752 link port buffers out and routed with 0
violations, but sign-off requires a buffer at every port (electrical), so
they are back; with the grid out of the strip the top still routes with 0
violations.

An ECO after detailed routing repairs hold and setup on extracted wires
with 10 ps margins (971 hold buffers, 106 repair buffers), since sign-off
read one scan hop 7.1 ps under hold at FF and the agt_ready paths 4.7 ps
short at SS where the flow read -2.7 and +1.2 ps.

=========================  ===========  ===========  ==========  =========
Stage                      core_clk     Link clocks  Hold        Cells
=========================  ===========  ===========  ==========  =========
top placement              +8.1 ps      +134.9 ps    +7.7 ps     110,449
top tree                   -1.5 ps      +159.8 ps    +8.1 ps     111,195
top global route           +4.3 ps      +160.4 ps    +7.9 ps     129,926
top final (after ECO)      +12.6 ps     +160.7 ps    +12.3 ps    131,117
=========================  ===========  ===========  ==========  =========

The figures are the flow's, slow corner for setup and fast for hold.
Global routing left 1,326 gcell edges in the reserve of the adjusted
capacity, none short of tracks, and detailed routing and the ECO left 0
router violations. The core clock's insertion is at most 451.0 ps at SS;
the gate outputs lie 49.8 ps apart with derates in the flow's figures.

Constraints
-----------

Two crossings that the flow had timed and sign-off had been expected to
leave out were timed by sign-off: scan_in into the partitions' chains
(-1.06 ns at SS) and the core reset registers into the partitions' link
clocks (-0.53 ns). The scan ports' paths are now false in functional mode,
where scan_en holds at 0 (the routed netlists are proved equal to the RTL
under that constant), and the core to link crossing takes the one-period
bound that the partition itself uses.

Partition sign-off
------------------

The whole run on the partition (``signoff run signoff/tdx_port.toml -j 4
--record``, 63 minutes) ended in SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 443 s
           fail unlisted/func: 4 crossings with no [[crossing]] entry: u_crd_ret.u_crd_sync.q[85] (lnk_clk) to scan_out[12] (core_clk), ...
   PASS  slack        45 of 45 items passed, 1159 s
   PASS  ir           2 of 2 items passed, 2321 s
   PASS  gatesim      22 of 22 items passed, 2861 s
   PASS  mutants      2 of 2 items passed, 3297 s
   FAIL  sdc          23 of 24 items passed, 3762 s
           fail input_delay/func: rx_data[0], rx_data[100], rx_data[101] and 520 more: [-0.1699, 0.4301] ns against the mean clock arrival at SS (min at most 0, max at least 0.6)
   SIGNOFF FAIL tdx_port (not signed off): 25 passed; failed: crossings, sdc

Setup slack is +22.6 ps at SS and hold +3.5 ps at FF (shift), the drop
0.60% on VDD and 0.57% on VSS at the old feed points, power 114.5 mW on
the workload, 87,457 placed cells at 66.8%. The scan outputs' crossing is
now listed (a scan output is read in shift mode only), and a rerun of
crossings, slack, constrained, exceptions and sdc on the same layout passed
all but sdc. The sdc item stands in signoff/pending: the receive hold
bound, set from the clock at the pin, takes over the 600 ps budget's
reference in sign-off's reading. With the top's M6 pairs moved, the
partition's feed points were written again and ir was rerun on the same
layout (``--only ir``): 0.62% on VDD and 0.60% on VSS.

Top sign-off
------------

A first whole run on the top without link port buffers was stopped after
about an hour, once structure (agt<a>_tag[23], fixed at 0 by the tag
layout), crossings (paths into partition pins), electrical (the missing
port buffers) and slack (-4.7 ps on agt_ready, as above) had failed. The
first two are listed in the configuration now, the last two are mended in
the layout.

The second whole run (``signoff run signoff/tdx_top.toml -j 4 --record``)
on the build of commit 693ec5c, with the port buffers back, was cut off
after about an hour when its machine stopped; its report is lost. The
checks it had reported by then:

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, crossings (8 of 8),
         equiv, rtl, coverage, bench (19 of 19), power, parasitics,
         electrical (13 of 13), slack (45 of 45), corners, lvs, macros
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 37.9 % (at most 2), 265 mV at input2077 (1138.08, 0.27)
           fail drop/VSS: 39.6 % (at most 2)

gatesim, mutants, drc, clocks, routing, constrained, exceptions, sdc,
levels and record had not reported. The drop lies in the strips under the
partitions: with the stubs gone, the rails of the link port buffers there
are fed only from the channels, up to 160 um away. Run 008 feeds them.

Own checks
----------

``make checks`` on both final layouts of this run:

- clocks: FAIL. The ten gate outputs lie 40.2 ps apart (limit 25) and skew
  within the top is 81.2 ps (limit 60), counting the bank clock pins that
  the tree clocks about 18 ps ahead of the queues' registers. Insertion
  (467.5 ps core, 199.9 ps link), skew in the partitions (33.0 ps core,
  39.9 ps link) and across the block (111.0 ps) meet their limits.
- gates: PASS, every gate enable at SS and FF.
- flat: FAIL. Func SS setup -31.4 ps on 549 ends, led by agt_ready paths,
  whose budget counts from the mean arrival of every register of the block
  in the flat session; -87.3 ps on the link reset from
  g_port_ctl[3].inner_hold_q into u_port3's link reset synchronizer, since
  the top and the partition each take the whole 709 ps bound; shift hold
  up to -504.8 ps at SS and -226.1 ps at FF into the partitions' credit and
  link reset synchronizers' D pins and from scan inputs into their
  link-clock chains. Func FF met.
- cells: PASS (SLVT 16.7% partition, 14.4% top).
- bumps: PASS once the partition's feed points were written again.
