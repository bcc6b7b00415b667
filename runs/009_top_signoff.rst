..
   ==========================================================================
   009_top_signoff.rst: lane buffer checks, partition supply pieces, GDS merge
   ==========================================================================

Run 009: the top's gate-level runs and drop mended
==================================================

This run starts from the layouts of run 008 (both levels built at commit
f0108b4) and changes three things, none of which moves a cell or a wire
of either level. The partition was signed off whole at commit 80b4d13, the
top was rebuilt with the scripts of commit 6904644 (``make pnr-tdx_port-views``,
then ``make pnr-tdx_top layout``, eight threads) and signed off whole
(``signoff run signoff/<level>.toml --record``, four threads for the
partition, the partition first). The top took three whole runs, below.
Clean checkouts of commits fc26146 and 78e297e ran ``.ci/run`` with an
empty HOME in 58 and 51 minutes: 10 steps passed, none failed.

Gate-level runs of the top
--------------------------

Run 008's top failed all 22 gate-level runs at time 0 with the lane
buffer's overflow assertion in a partition's RTL. The top's gate-level runs
start every register at random (``+verilator+rand+reset``), and a
partition's core reset is the top's register copy, which takes the reset
value only at the first core edge (specification, section 10.1). Until
then the partition holds its power-up state with its reset released, and
the assertion judged that state. The RTL bench starts from zeros and the
partition's own gate-level bench drives the partition's reset pin at once,
so neither saw it. The lane buffer's two assertions are now armed by a
simulation-only flag at their first edge under reset. The partition's
netlist is byte for byte the same. Before the whole run, the 44 runs of the
top's final netlist (11 tests, a start of ones and three random seeds)
passed in a scratch build of sign-off's own gate-level command.

Drop at the top
---------------

Run 008's top read 4.10% on VDD and 4.60% on VSS at ``u_port3``. The EM
currents that the check writes showed why: the M5 pin straps of each
partition carried current towards the row at the partition's mid-height,
and the M6 to M7 vias on that row carried up to 7.6 mA each while most
others carried none. The drop analysis loads a macro's current at the
centre of each of its supply pin shapes, and the partition's LEF gave each
strap as one shape from bottom to top, so all of a partition's 114 mW was
drawn on one row. A trial with the same sign-off script on the same layout
and power, with only the LEF's straps cut into pieces, read 1.53% on VDD,
against 4.10% with whole straps.

The partition's LEF now gives each M5 supply strap as abutting pieces of
5.4 um, with the joints midway between the top's M6 pairs, so that every
via lands inside one piece (``flow/split_supply_pins.py``, written after
the three corner sessions). The top's grid has the same 11,801 vias onto the
partitions as before.

GDS merge
---------

An own run of the kit's deck on eight 10 um windows of run 008's top GDS
(cut as sign-off cuts them) found the rule M5.AUX.3 ("M5 may not bend") at
every via on the top's M5 straps, about 600 markers a window; sign-off's
drc fails any rule that stock blocks don't break. Both levels stream their
generated vias as cells named ``VIA_<via>``, and the merge joined the
partition's ``VIA_VIA45_1_2_58_58`` (M5 pad 0.126 um) with the top's
(0.12 um, the strap's width). The top now merges a copy of the partition's
GDS whose via cells carry the prefix ``tdx_port_``
(``flow/rename_gds_cells.py``); its shapes are the partition's, layer by
layer. The same eight windows of the new GDS show no rule beyond the stock
ones but ACTIVE.LUP.1, which the cut without a tap gives.

Partition
---------

The whole run (73 minutes) ended in SIGNOFF PASS, 27 checks passed:
setup +8.9 ps at SS, hold +8.4 ps at FF, drop 0.41% and 0.49%, power
114.2 mW, gate-level 22 of 22, coverage 100% of lines and branches,
mutants passed.

Top
---

A first whole run at commit fc26146 was stopped after 26 minutes: its
gatesim passed all 22 runs but failed on the 22 pending rows that no
longer had a miss to cover. With those rows and the drop rows removed,
the whole run at commit 07d9def (``-j 10``, 70 minutes) ended so:

.. code-block:: text

   PASS  lock, size, structure, design, placement, bench (19 of 19), grid,
         crossings (8 of 8), coverage, equiv, rtl, parasitics, electrical
         (13 of 13), slack (45 of 45), corners, macros (11 of 11), gatesim
         (22 of 22), power, mutants, lvs, ir, routing, levels
   FAIL  drc          3 of 4 items passed, 4219 s
           fail rule/M4.W.3: 290 of 'M4 vertical width may not be an even
           integer multiple of its minimum width' at (971.07, 72.46) in
           tdx_top ... and 287 more; stock blocks have none
   ERROR sdc, exceptions, clocks, constrained: openroad had not finished
         after 60 minutes (patience = 3 triples every time-out)
   OPEN  goals        bench_port_gbps 240.6 (at least 394), pending
   SIGNOFF FAIL tdx_top (not signed off): 23 passed; failed: drc, clocks,
         sdc, constrained, exceptions; open: goals

Setup +7.4 ps and hold +11.8 ps (slack), power 642.2 mW with the four
partitions' 114.2 mW each, drop 1.53% on VDD (10.7 mV at (768.4, 142.3))
and 1.70% on VSS (11.9 mV at (529.8, 101.0)), both in the bank channels,
as for the top's own cells alone in run 008. Mutants 28 of 30 and 19 of
20: the survivors are a queue's "no grant being registered" idle term,
stuck at 1 and inverted in queue 0's copy, which the queue's registered
wake covers (specification, section 9.2), and the partition's skip_sel.
The partition's copy in the top's GDS matched the partition's own GDS
(lvs).

Every M4.W.3 marker lies on an M4 supply pin of a register file inside a
partition (``make check-drc-nested``: 150 in u_port1, 80 in u_port2, 60
in u_port3, none elsewhere; the check failed once on an added marker
outside them). They are the partition's 0.216 x 0.096 um via pads on the
kit's 0.096 um pins. The partition's own drc leaves out markers inside a
black box's pins, but the top sees the register files only inside the
partition's GDS, not as black boxes of its own; the item stands as a
'tool:' row. The eight trial windows above missed these pins.

The constraint audit of the slow corner (the run shared by sdc,
exceptions, clocks and constrained) took over 60 minutes on the routed
top, where it took 8.5 minutes on the placed layout's early run: it visits
each of the 4,619 ports twice, and the receive data ports into the
partitions' views were the slowest. The top's configuration now has
``patience = 3``, and the third whole run, at commit 78e297e (``-j 8``,
82 minutes, beside a landing run), ended so:

.. code-block:: text

   PASS  lock, size, structure, design, placement, grid, bench, crossings,
         coverage, equiv, rtl, parasitics, electrical, slack (45 of 45),
         corners, macros, gatesim (22 of 22), power, lvs, ir, routing,
         mutants, exceptions (3 of 3), clocks (10 of 10), sdc (27 of 27),
         levels
   OPEN  constrained  16 of 19 items passed, 4846 s
           input_delay/shift, clock/shift, endpoints/shift: the partitions'
           functional views in shift mode (pending)
   OPEN  drc          3 of 4 items passed, 4946 s
           rule/M4.W.3: 290 markers (pending, tool)
   OPEN  goals        bench_port_gbps 240.6 (at least 394), pending
   SIGNOFF OPEN tdx_top (not signed off): 26 passed; open: drc,
         constrained, goals

The figures match the second run's: setup +7.4 ps, hold +11.8 ps, 89,195
timed endpoints, 16 exceptions over 2,596 endpoints. ``make
check-drc-nested`` on this run's markers passed again.

Own checks
----------

``make checks`` on both final layouts of this run gave the figures of run
008, since no cell or wire moved: clocks FAIL (gate outputs 43.9 ps with
derates against 25, top skew 78.7 ps against 60), gates PASS, flat FAIL
(func SS -47.6 ps from scan inputs into the partitions' link-clock chains,
-10.3 ps on 360 agt_ready ends, -9.0 ps from lnk_rst_n2 into u_port2's
link reset synchronizer, -2.1 ps from scan_in[75] into u_port3's credit
return chain; shift hold to -539.9 ps at SS and -252.2 ps at FF into the
partitions' credit synchronizers), cells PASS (SLVT 19.2% and 13.9%),
bumps PASS.

The gate outputs' spread, read at the slow corner on the flat block
without derates: the gates' clock inputs arrive from 215.4 ps
(g_queue_gate[1]) to 231.6 ps (g_part_gate[3]), and the gates add 25.2 to
29.9 ps for the queues and 31.4 to 37.7 ps for the partitions, whose
ICGx1 drives a partition's clock pin; the outputs lie from 240.6 to
263.0 ps, 22.4 ps apart, and 43.9 ps with derates.
