..
   ==========================================================================
   008_strip_feed_signoff.rst: strip feed, denser top grid, both levels whole
   ==========================================================================

Run 008: the strip fed, the partition signed off, the top's drop still open
===========================================================================

Both levels were rebuilt from an empty ``build/`` at commit 78cdc4a (``make
synth pnr-tdx_port pnr-tdx_port-layout pnr-tdx_port-views``, six threads,
then ``make pnr-tdx_top layout``, eight threads), and signed off whole with
``signoff run signoff/<level>.toml -j 4 --record``, the partition first.
A clean checkout of commit 0f8605a ran ``.ci/run`` with an empty HOME in
45.6 minutes: 10 steps passed, none failed.
The grid trials below ran in scratch copies of the same flow.

Strip feed
----------

Run 007's top read 37.9% of drop on VDD at the link port buffers under the
partitions, whose rails the grid fed only from the channels. The strip now
gets an M6 pair of its own 1.0 um up, which the M7 straps crossing it feed,
and the grid's hook takes out only the M5 stubs within 0.3 um of a
partition pin (74 at the 5.4 um pitch, 152 at 2.7 um), with the M3 and M4
pieces and vias in their columns. Sign-off ir (``--only ir``) on that top,
routed with 0 router violations, counted the top's own cells only (185 mW),
since no sign-off report of the partition existed yet on this machine; the
whole run below adds the partitions' 114.2 mW each:

==============================  ========  ========  ===========================
Grid (top)                      VDD       VSS       Worst point
==============================  ========  ========  ===========================
M5 every 5.4 um, M6 every 10.8  2.90%     3.22%     bank channels, (696.8, 142.3)
M5 every 2.7 um, M6 every 10.8  1.83%     2.00%     bank channels, (529.8, 102.1)
M5 every 2.7 um, M6 every 5.4   1.47%     1.70%     bank channels, (529.8, 101.0)
==============================  ========  ========  ===========================

The strip itself then drew at most 9 mV. The drop in the top region lay in
the 10.8 um pin channels between the banks, where the queues' output logic
is densest. A trial that rebuilt the grid in a copy of the routed database
(OpenROAD's pdngen and analyze_power_grid with sign-off's layer values)
halved the drop with the M5 pitch halved and took 30% off with the M6 pitch
halved; wider M7 straps took 2%. The last grid row stands. Its M6 pairs take
about 14% of the M6 tracks over the partitions, and the top still routed
with 0 router violations (global routing 2,909 gcell edges in the reserve
of the adjusted capacity, none short). A trial of M5 straps of 0.216 um was
stopped before its drop was read, and one with the trunk's wires at 0.16 um
left the gate outputs further apart at the tree (76.2 ps with derates,
against 61.6) and was stopped.

Partition
---------

The receive ports' hold bound now counts from the budget's reference
register, back by the mean arrival, so that sign-off reads the budget as
written. The partition's route ends with an ECO on extracted wires, as the
top's does, since a first build of this flow left a scan input's first hop
in shift mode at FF 0.02 fs short in sign-off (+2.2 ps in the flow). After
the ECO the flow reads setup +9.6 ps at SS and hold +12.2 ps at FF, the
link clock +126.8 ps (the receive paths need fewer hold buffers now that
the slow corner's bound is its own), 91,186 cells at 66.8%, 0 router
violations.

The first whole run on this layout (67 minutes) passed every check but sdc,
which failed only because the pending row of the receive budget had
nothing left to cover. With that row removed and the partition's feed
points written again from the top's denser M6 (1,475 points per net, make
ir-sources), the second whole run (65 minutes) ended in SIGNOFF PASS:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 974 s
   PASS  ir           2 of 2 items passed, 2218 s
   PASS  mutants      2 of 2 items passed, 3309 s
   PASS  sdc          24 of 24 items passed, 3876 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdx_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +8.9 ps at SS (scan_in[3] into the link-clock chain), hold +8.4 ps
at FF (rx_data[90] into its receive register, now against the edge at the
pin), drop 0.41% on VDD and 0.49% on VSS, power 114.2 mW on the workload
at TT, mutants 29 of 30 and 18 of 20, coverage 100% of lines and branches,
gate-level simulation 22 of 22.

Top
---

The top was built three times in this run. The build of commit 78cdc4a read
setup +12.9 ps at SS and hold +12.3 ps at FF in the flow. Its placed
layout's early sign-off then failed exceptions (the scan outputs' false
path had no comment of its own) and constrained (the functional false path
from every scan input took the one-period bound off the paths into the
partitions' link-clock chains). With the scan inputs false only into
core_clk, the build of commit af73e4e read -156.5 ps on that bound: it
counts from the clock edge at the pin, while the scan inputs' delay
counted from the mean arrival of the top's registers, 451 ps later. The
scan inputs' functional delay now counts from core_clk at the pin. A first
whole run on that build stopped at once on lock, since a budget's
reference may not be set outside the locked files; the scan inputs' own
functional budget went, and the whole run below ran at commit 0f8605a on
the build of commit f0108b4 (the configuration changes nothing in the
layout). That build reads setup +12.8 ps at SS and hold +12.4 ps at FF in
the flow, the link clocks at least +165.1 ps, 128,907 cells, 0 router violations after
the ECO.

The whole run on the top (``signoff run signoff/tdx_top.toml -j 4
--record``, started after the partition's PASS) had reported these when
this record was written, 75 minutes in:

.. code-block:: text

   PASS  lock, size, structure, design, placement, grid, equiv, bench (19 of
         19), crossings (8 of 8), coverage, rtl, electrical (13 of 13),
         parasitics, slack (45 of 45), corners, macros (11 of 11), power,
         lvs, routing
   FAIL  ir           0 of 2 items passed, 1644 s
           fail drop/VDD: 4.1011 % (at most 2), 28.7 mV at u_port3 (1066.16, 72.618)
           fail drop/VSS: 4.6033 % (at most 2), 32.2 mV at u_port3 (1066.45, 72.618)
   FAIL  gatesim      0 of 22 items passed, 4287 s
           fail synth/test=workload: fails from seed3: %Error: tdx_lanebuf.sv:320: Assertion failed in tdx_tb.dut.u_u_port0.u_core.u_lanebuf: lane buffer overflow

drc, mutants, clocks, constrained, exceptions, sdc and levels had not
reported. The drop counts the partitions' 114.2 mW each, drawn through
the top grid over them (642 mW in all); the grid trials above counted only
the top's own 185 mW. The gate-level failure fires the lane buffer's
overflow assertion in a partition's RTL under both top netlists, on every
test, while the RTL bench, the partition's own gate-level runs and the
proofs of both top netlists pass; its cause is not traced yet. Both stand
in signoff/pending.

Own checks
----------

``make checks`` on both final layouts of commit f0108b4:

- clocks: FAIL. The ten gate outputs lie 43.9 ps apart with derates
  (limit 25) and skew within the top is 78.7 ps (limit 60), counting the
  bank clock pins. Insertion (474.3 ps core from the block port, 187.0 ps
  link), skew in the partitions (32.3 ps core, 31.9 ps link) and across
  the block (106.9 ps; 128.1 ps on the build of commit 78cdc4a) meet their
  limits.
- gates: PASS, every gate enable at SS and FF.
- flat: FAIL. Func SS setup -47.6 ps from scan inputs into the partitions'
  link-clock chains, -10.3 ps on 360 ends led by agt_ready paths and
  -9.0 ps from lnk_rst_n2 into u_port2's link reset synchronizer; shift
  hold up to -539.9 ps at SS and -252.2 ps at FF into the partitions'
  credit synchronizers' D pins. Func FF met.
- cells: PASS (SLVT 19.2% partition, 13.9% top).
- bumps: PASS, with the feed points written from this top.
