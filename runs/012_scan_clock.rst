..
   ==========================================================================
   012_scan_clock.rst: partitions' scan clock from their gates, top sign-off
   ==========================================================================

Run 012: the link-side chains shift on the tree
===============================================

Run 011's flat timing read shift-mode hold misses of up to 363.7 ps at SS
from the scan inputs into the first flops of the partitions' link-clock
chains: the partition's link clock mux passes its ``scan_clk`` pin in scan
mode, and the top fed that pin from the ``scan_clk`` port through a net that
the flow buffered as data, about 560 ps behind the core side.

Changes
-------

- RTL (commit fc2a960): each partition's ``scan_clk`` pin takes its gate's
  output, which in scan mode passes ``scan_clk`` from the top's clock mux
  and the trunk (the gate's test enable holds it open). In functional mode
  the partition's mux passes ``lnk_clk`` and the pin is not used. The
  partition is unchanged.
- Trunk (commit 47bb62e): a first build with the gate driving both of the
  partition's clock pins, 64 um apart along its edge, put the partition
  gates' outputs 80 to 100 ps after the queue gates' at the tree (243.2 to
  321.6 ps). A BUFx4 beside each partition gate now drives the
  ``scan_clk`` pin, and the gate outputs after global routing lay at
  242.3 to 262.8 ps, as in run 011.
- Flat timing (commit 45a07d4): the top's port budgets are given again
  against the top's own registers (see below).

Builds
------

Synthesis, equivalence, placement and ``make layout`` of the top at eight
threads, commit 47bb62e. Flow: setup +10.9 ps at SS, hold +12.6 ps at FF,
0 router violations, 128,319 cells, 16,704 um2 of cells. The routed netlist
is proved equal to the RTL (``make equiv-final``), and the bench, design,
structure and crossing checks passed on the new RTL before the layout. A
clean checkout of commit 47bb62e ran ``.ci/run`` with an empty HOME in 40
minutes, all 10 steps passed, and its build of both levels equals this one
byte for byte.

Flat timing
-----------

With the link sides on the tree, flat timing in shift mode met at SS, but
read 36.7 ps short at FF on 1,318 ends, all the agent outputs: their shift
budget counts from the mean clock arrival of the registers in the session,
which in the flat block takes in the partitions' registers, now near the
core side's. The agent inputs' functional budget had the same cause
(-25.5 ps in run 011, -31.0 ps on this build). The top's sign-off sees the
partitions as views and counts only the top's own registers. The flat
constraints now give the agent ports' functional budgets and the tester's
shift budgets again against the top register nearest to the mean of the
top's own, with the values of the top's constraints; a clock that reaches
none of the top's registers fails the check (seen with ``lnk_clk0``).

On run 012's layouts (``make checks``): functional mode meets at SS and
FF, shift mode meets at SS, and shift mode at FF misses hold by 7.7 ps on
one end, ``scan_in[16]`` into the first flop of partition 0's first
link-clock chain, which no level's flow times (the top's flow sees the
partition's functional view in shift mode too). The gate outputs lie 53.2
ps apart with derates (30.2 ps nominal), the partition gates a little later
with the buffer's input on their outputs; the top's skew is 79.5 ps, and
every bank now lies 17.8 to 25.1 ps ahead of its queue's registers.

Sign-off of the top
-------------------

``signoff run signoff/tdx_top.toml -j 8 --record`` at commit 47bb62e, 65
minutes, beside the landing run (``runs/signoff.csv`` keeps run 011's
figures, since this layout is not kept):

.. code-block:: text

   PASS  lock, size, placement, design, structure, grid, bench, crossings,
         equiv, coverage, rtl, electrical, parasitics, macros, slack (39 of
         39), corners, gatesim (22 of 22), power, lvs, ir, routing,
         mutants, clocks, exceptions, sdc
   OPEN  constrained (clock/shift, endpoints/shift), drc (M4.W.3, 218
         markers), goals (bench_port_gbps)
   FAIL  levels       0 of 1 items passed
           fail tdx_port: build/signoff/tdx_port/report.json says PASS, but
           changed since: rtl/top/tdx_top.sv
   SIGNOFF FAIL tdx_top (not signed off): 25 passed; failed: levels

Setup +10.6 ps, hold +12.0 ps, drop 1.47% and 1.67%, power 643.4 mW,
mutants 28 of 30 and 19 of 20. The partition is tested where it stands, by
the top's bench, so its whole run counts the top's RTL among its inputs,
and a change to the top's RTL needs the partition's whole run again before
the top's. Both did not fit before this landing: the change is backed out
on main (commit 2d3f41e), the top rebuilds to run 011's layout, and run
011's sign-off stands. To land it, apply commits fc2a960 and 47bb62e again,
run the partition's whole sign-off and then the top's. The one end that
misses at FF needs the top's flow to time the partitions' shift paths, for
which a shift view of the partition (written and tried in run 011) would
serve the flow's shift scenes.
