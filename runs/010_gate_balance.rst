..
   ==========================================================================
   010_gate_balance.rst: trials to bring the ten gate outputs within 25 ps
   ==========================================================================

Run 010: gate outputs, four trials, none kept
=============================================

The project's clock check read the ten gate outputs of run 009's top 43.9 ps
apart with derates (limit 25 ps) and 21.4 ps apart nominally. This run tried
four changes to the top's trunk balance, each rebuilt from the tree or the
global route of run 009's placement (``make pnr-tdx_top-cts``, ``-grt`` and
``-route``, eight threads) and judged by ``make check-clocks-flat``. None
closed the gap, and none is kept: the scripts of run 011 balance the trunk
as run 009 did. The builds were scratch builds in ``build/`` at commit
64e600d with uncommitted edits; their figures below are from their logs
and check reports.

Where the gap comes from
------------------------

On run 009's final top, with extracted wires at the slow corner:

- Each gate's clock input arrives 215.4 to 231.6 ps after the ``core_clk``
  port (late, with derates). The four partition gates' inputs are the
  latest: the trunk's far ends.
- The four partition gates (ICGx1, each driving a partition's clock pin)
  take 31 to 38 ps, the six queue gates 25 ps.
- A gate output's late and early arrivals lie about 33 ps apart, and two
  gate outputs share only the mux and root, whose derate gives back
  9.7 ps. The derates alone therefore take about 23.5 ps of the 25 ps,
  which leaves about 1.5 ps of nominal mismatch. The plan counted 170 ps
  of unshared path (17 ps of derate) and 8 ps of nominal mismatch; the
  built trunk has about 250 ps from the port to a gate output, of which
  the branch buffers driving the long trunk wires take about 80 ps.
- The balance after global routing chose each gate's drive buffer from
  three sizes and three thresholds. The queue gates stayed 13 to 19 ps
  early even with the slowest drive buffer (BUFx4 RVT; BUFx3 and BUFx2
  drive the gate's wire slower still, so the steps are coarse), and
  estimates on global routes read the trunk's far ends 10 to 20 ps earlier
  than extraction after detailed routing. The trunk's rule asks for double
  width, which the kit's width table does not allow (0.032, 0.16, 0.288 um
  ...), so the estimate takes half the resistance that the drawn minimum
  width has.

Trials
------

===  ==========================================  ==========  =========  ========  =======================================
No.  Change                                      Gate outp.  Nominal    Top skew  Outcome
                                                 (derated)
===  ==========================================  ==========  =========  ========  =======================================
A    After detailed routing, each gate's drive   n/a         n/a        n/a       stopped: swapping a drive buffer
     buffer (18 cells) and gate (ICGx1 to x3)                                     rerouted the trunk branch it hangs on;
     chosen on extracted wires, changed cells                                     the outputs went from 247.3-263.9 to
     placed and routed again in place                                             247.3-280.5 ps in two passes, and the
                                                                                  larger gates overlapped neighbours
B    After global routing, a lift buffer in      39.1 ps     16.1 ps    85.7 ps   not kept: gate outputs closer, but
     front of each gate that its slowest drive                                    the top's skew rose (a bank 16.6 ps
     leaves more than 8 ps early                                                  late) and flat timing's agt_ready
                                                                                  paths read -26.9 ps
C    B with the trunk's long nets at 0.16 um     n/a         n/a        n/a       stopped at global routing: gate
                                                                                  outputs 269.4 to 309.5 ps
D    B with the trunk at minimum width and       37.6 ps     14.1 ps    106.4 ps  not kept: the queue gates now late,
     double spacing, so that the estimates                                        the partition gates 10 to 20 ps early
     match the drawn wires                                                        after detailed routing
===  ==========================================  ==========  =========  ========  =======================================

Run 009's top read 43.9 ps with derates, 21.4 ps nominal, and 78.7 ps of
skew within the top.

What would close it
-------------------

With about 23.5 ps of derate between any two gate outputs, no choice of
cells on this trunk meets 25 ps with margin. The unshared part of the
path from the port to each gate output has to shrink by about 60 ps, to
the plan's 170 ps: shorter trunk wires per branch buffer (more, smaller
stages), or a deeper shared trunk with the gates nearer its end points.
This is left for a later run; the gate-output figure stays open in the
pending list.

The trials also showed the queue banks' clocks away from the plan's
40 ps lead on their queues' registers: 12 to 23 ps ahead, and one bank
8 to 17 ps behind, in every build (the clock check's trunk report now
lists each bank's lead).
