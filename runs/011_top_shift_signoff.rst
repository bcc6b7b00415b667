..
   ==========================================================================
   011_top_shift_signoff.rst: shift-mode constraints, flat check, top sign-off
   ==========================================================================

Run 011: the top's shift mode looked at again
=============================================

This run changes the top's shift-mode constraints and the project's flat
timing check, rebuilds the top from its tree and signs it off whole. The
partition is the layout of runs 008 and 009, signed off whole in run 009.

Builds
------

The top was rebuilt from the tree of run 009's placement with the scripts
of commit 0f71186 and the shift constraints of commit 98db482
(``make pnr-tdx_top-cts pnr-tdx_top-grt pnr-tdx_top-route``, the route
count, ``pnr-tdx_top-final`` and ``pnr-check``, eight threads). A clean
checkout of commit cbf84ab then ran ``.ci/run`` with an empty HOME in 38
minutes, all 10 steps passed, and its build of both levels equals this one
byte for byte (``6_final.def`` and ``6_final.v`` of each level), so the
layouts rebuild from the committed files, the partition's included.

The flow's final figures: setup +11.0 ps at SS and hold +12.2 ps at FF in
both modes, 0 router violations, 128,703 cells and 16,714 um2 of cells.

Shift-mode constraints of the top
---------------------------------

Flat timing of run 009 read -9.0 ps at SS from ``lnk_rst_n2`` into
partition 2's link reset synchronizer, on a path with 12 hold buffers at the
top that shift mode had asked for. The resets are held off in scan mode
(specification, section 11), and the top's shift constraints now hold the
reset inputs at their inactive level. The flow's hold repair then inserts
1,460 buffers after global routing, where run 009 inserted 1,625, and the
flat path meets.

The functional clock inputs reach no register in shift mode. They now take
the tester's input delays like the other inputs, and sign-off's
``constrained`` passes ``input_delay/shift``, which listed ``lnk_clk0`` to
``lnk_clk3`` as unclocked inputs.

Shift views of the partition, tried
-----------------------------------

The remaining shift-mode items, ``clock/shift`` and ``endpoints/shift``,
come from timing the top in shift mode with the partition's functional
view, whose link-side registers hang on the ``lnk_clk`` pin. A shift view
was written from the partition's shift constraints, with ``core_clk`` given
a clock of its own so that each arc keeps the pin that clocks its
registers, and with the scan flops' checks on D left out (see below). The
top's sign-off could not use it: a [[macro]] takes one Liberty for each
corner, and a trial configuration with a mode's variable in the lib path
failed its corners check with the path as written (``there is no file
...tdx_port${view}_slow.lib``, and the same with ``$view/``). The two items
stand as 'tool:' rows, and flat timing in shift mode stands in for them.

The shift view was also tried in the top's flow, for its shift-mode
scenes. The route's ECO then padded the scan inputs into the partitions'
link-clock chains with about 1,000 hold buffers, which the functional
constraint on those paths (one core period from the scan inputs' budget)
cannot take; the view was dropped and is not written.

Flat timing
-----------

The scan flops (SDFH) take SI when SE is 1 and D when it is 0. The kit's
Liberty conditions each of their checks on SE, which the timer does not
apply: a flat session with ``scan_en`` held at 1 still checked D. Flat
timing of run 009 read shift-mode hold misses of up to 540 ps on the
credit synchronizers' D pins, which shifting never samples, and functional
misses of 47.6 ps on SI pins, which functional mode never samples. The
check now shows that every scan flop holds SE at the mode's value (77,197
of them), then takes those checks off; a shift session read with the
functional constraints fails on all 77,197. It also runs the timer's setup
check (unclocked registers, unconstrained ends, loops, several clocks),
which failed on a session with ``lnk_clk3`` deleted (3,437 unclocked pins).

On this run's layouts (``make checks``):

==================  =========================================================
Session             Result
==================  =========================================================
func, SS            setup -25.5 ps on 599 ends, all agt_ready paths into
                    the queues; hold and the link clocks meet
func, FF            meets
shift, SS           hold -363.7 ps on 10 ends, from scan inputs into the
                    first flops of the partitions' link-clock chains
shift, FF           hold -164.6 ps on 8 ends, the same paths
all                 check_setup clean; inputs without an input delay in
                    functional mode: the resets (bounded by set_max_delay)
                    and scan_clk
==================  =========================================================

The agt_ready misses come from the budget's reference. The top's sign-off
counts the port budget from the mean clock arrival of the top's own
registers and meets it (setup +8.8 ps); the flat session counts from the
mean of every register of the block, the partitions' later ones included.
Run 009 read -10.3 ps there; the tree of this build puts the queues'
registers earlier against that mean.

The shift-mode misses are real. In shift mode the partition's link clock
mux passes its ``scan_clk`` pin, and the top feeds that pin from the
``scan_clk`` port through a net that the flow buffered as data (about 20
buffers, 964 ps at SS to ``u_port0``), while the core side gets
``scan_clk`` through the clock mux and the trunk. The link-side chains are
therefore clocked about 560 ps after the core-side ones and after the
tester's reference, and the scan inputs' minimum delay of 0 (the
specification's shift budget) misses hold at their first flops. The top's
sign-off does not see these paths (above). A fix is for a later run: feed
each partition's ``scan_clk`` pin from the clock tree (from its gate's
output, or a branch of the trunk beside it), so that both sides of a
partition shift on one clock.

Clocks
------

The gate outputs lie 46.2 ps apart with derates (23.5 ps nominal) and the
top's skew is 83.9 ps, against 43.9 and 78.7 ps in run 009: the tree of this
build differs with the repair's cells. Run 010 gives the cause of the first.
The second pair is two banks: ``g_queue[0]``'s second bank, clocked 16.6 ps
after its queue's registers, against ``g_queue[3]``'s first bank, 23.6 ps
ahead of its own. Insertion (478.2 ps core, 187.1 ps link), the partitions'
skew (32.3 ps core, 31.9 ps link), the block's skew (111.4 ps) and all ten
gate enables at both corners meet.

Sign-off of the top
-------------------

``signoff run signoff/tdx_top.toml -j 8 --record`` at commit cbf84ab, 62
minutes, beside the landing run:

.. code-block:: text

   PASS  lock, size, placement, design, structure, grid, bench (19 of 19),
         crossings (8 of 8), equiv, coverage, rtl, electrical (13 of 13),
         parasitics, macros (11 of 11), slack (39 of 39), corners, gatesim
         (22 of 22), power, lvs, ir, routing, mutants, clocks (10 of 10),
         exceptions (3 of 3), sdc (27 of 27), levels
   OPEN  constrained  17 of 19 items passed, 3620 s
           fail clock/shift: 4 register clock pins have no clock:
             u_port0/lnk_clk ... [open: tool: ...]
           fail endpoints/shift: 16 endpoints are unconstrained:
             scan_out[16], scan_out[19] ... [open: tool: ...]
   OPEN  drc          3 of 4 items passed, 3728 s
           fail rule/M4.W.3: 290 of 'M4 vertical width may not be an even
             integer multiple of its minimum width' ... [open: tool: ...]
   OPEN  goals        bench_port_gbps 240.6 (at least 394)
   SIGNOFF OPEN tdx_top (not signed off): 26 passed; open: drc,
         constrained, goals

Setup +8.8 ps at SS, hold +11.6 ps, drop 1.48% on VDD (10.3 mV) and 1.74%
on VSS (12.2 mV), power 641.9 mW with the partitions' 114.2 mW each,
gate-level 22 of 22, mutants 28 of 30 and 19 of 20 with the survivors of
run 009. The drc row was tried again, as every 'tool:' row is: the same
290 markers, all on the register files' M4 supply pins inside the
partitions (``make check-drc-nested`` passes).
