..
   ==========================================================================
   024_closing_link_reset_credit.rst: closing run after the RTL repairs
   ==========================================================================

Run 024: closing run after the link reset and credit repairs
============================================================

A clean clone built both levels from synthesis to GDS at eight threads
with ``make signoff``'s build steps, from files equal to those of commit
4633e98 in every build input, and then ran the remaining steps of ``make
signoff`` at that commit: the routed equivalence, the whole sign-off of the
partition and then the top (``-j 8``, ``--record``), the project's checks,
the nested drc check, the shift simulation and the reset simulation. The
build repeats trial Q of run 023 with the partition's scan tree sized for
slew (commit 4633e98). Its top equals trial Q's top (final DEF byte for
byte), and the partition differs from trial Q's in one inverter of the
scan enable's tree.

1 Steps
-------

Every step passed. The build steps took 17, 288 and 791 s (synthesis,
partition to GDS, top to GDS, each with 0 router violations); the rest are
given below.

================  ======  ========  =============================================
Step              Result  Time (s)  Outcome
================  ======  ========  =============================================
equiv-final       pass    19        both routed netlists equal to the RTL
signoff-tdx_port  pass    1558      SIGNOFF PASS, 28 passed
signoff-tdx_top   pass    3523      SIGNOFF OPEN, 27 passed (drc, goals open)
checks            pass    66        0 of 5 checks failed
check-drc-nested  pass    2         482 markers, all on register-file pins
shift-sim         pass    3         16 of 16 and 80 of 80 chains
sim-reset         pass    1         no unknown control output after reset
================  ======  ========  =============================================

The remaining steps were started once more after a first start was stopped
by hand in its first step, so the routed equivalence shows its cached
result.

The sign-offs ended::

    SIGNOFF PASS tdx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 3516 s
            fail rule/M4.W.3: 482 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' at (965.49, 71.69) in tdx_top ... and 479 more
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 1.6367e+05 (at most 1.53e+05)
    SIGNOFF OPEN tdx_top (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, rebuilt, faults, record

The drc row is a 'tool:' row and was tried again: 482 markers, each on the
M4 supply pins of a register file inside a partition, as ``make
check-drc-nested`` reads them. The outline goal is the one of runs 014 to
022. Both stay listed in ``signoff/pending``. The line-rate goals read
397.5 Gb/s (four ports) and 399.4 Gb/s (one port, 18 bytes), judged by the
messages that the agents take.

2 Partition
-----------

The partition's whole sign-off passes all 28 checks. Its figures against
run 022 are given below (``runs/signoff.csv`` holds every figure that the
closing sign-offs wrote).

===============================  ========  ========
Figure                           Run 022   Run 024
===============================  ========  ========
setup, functional, SS (ps)       +25.6     +30.7
hold, worst (ps)                 +7.1      +5.2
power on the workload, TT (mW)   114.0     110.9
drop, VDD and VSS (%)            0.50      0.41, 0.51
skew, core clock (ps)            46.5      37.3
insertion, core clock (ps)       223.4     219.1
cells, synthesized               69,917    70,002
===============================  ========  ========

The worst hold is in shift mode at FF, from ``crd_gray[56]`` into the
credit synchronizer's first stage. Electrical passes (worst slew 0.247 ns
at SS against 0.32 ns). The mutant check catches 27 of 30 mutants, and
proves 2 of the other 3 equivalent, and 19 of 20 control mutants with 1
proved equivalent.

3 Top
-----

The top's sign-off figures against run 022 are given below.

===============================  ========  ========
Figure                           Run 022   Run 024
===============================  ========  ========
setup, functional, SS (ps)       +34.0     +29.5
hold, worst, FF (ps)             +6.3      +9.8
power on the workload, TT (mW)   650.3     639.4
drop, VDD and VSS (%)            1.87,     1.87,
                                 1.64      1.59
cell area (um2)                  16,982    17,076
wire length (m)                  1.993     1.997
skew within the top, SS (ps)     55.0      58.6
skew across the block, SS (ps)   114.3     111.6
===============================  ========  ========

The worst setup at SS is ``u_credit.g_port[0].drain_q[8]`` into
``step_q[8]`` inside the top; the worst hold, 9.8 ps at FF in both modes,
is a queue's count register (``g_queue[3].u_queue.out_count_q``). The
mutant check catches 28 of 30 mutants and proves 1 more equivalent, and 19
of 20 control mutants with the last proved equivalent. Gate-level
simulation passes all 24 runs from random start states.

4 Checks and hand-off
---------------------

The clock check's table, at SS with derates::

    PASS skew core_clk tdx_port                      37.3 ps, limit 60
    PASS insertion core_clk tdx_port                219.1 ps, limit 650
    PASS skew lnk_clk tdx_port                       30.5 ps, limit 60
    PASS skew core_clk top                           58.6 ps, limit 60
    PASS skew core_clk block                        111.6 ps, limit 120
    PASS insertion core_clk block                   487.7 ps, limit 650
    PASS gate outputs                                 7.1 ps, limit 25

At FF the trunk report reads 57.1 ps within the top, 100.7 ps across the
block and 4.5 ps between the gate outputs. Flat timing met every path in
both modes at SS and FF, the ten gate enables met setup and hold at both
corners (setup at least 141.1 ps), and the cell check (SLVT share 17.1% at
the top, 17.6% in the partition) and the bump check passed.

In the same clone ``make handoff`` wrote and read back every view
(24 of 24 steps, manifest of commit 4633e98), and ``make trunk-report TRUNK_RUN=024 TRUNK_COMMIT=4633e98``
wrote ``doc/trunk.rst``. The sign-off's ``--record`` wrote
``runs/signoff.csv``, which was put back before the hand-off so that its
manifest names a clean commit. The pictures of both routed levels in
``doc/img`` are this run's.

A clean checkout of commit 4633e98 ran ``.ci/run`` with an empty HOME in
27 minutes, beside the partition's sign-off and at a lower priority: all
18 steps passed, and its final DEF and netlists of both levels equal this
run's byte for byte. A clean checkout of commit b3c54b6, which changes only
documents and records after 4633e98, did the same in 21 minutes on an
otherwise idle machine. No release run was made.
