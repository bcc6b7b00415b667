..
   ==========================================================================
   022_closing_eco_trees.rst: closing run with the top's tree ECO on
   ==========================================================================

Run 022: closing run from a clean checkout, with the top's tree ECO on
======================================================================

A clean checkout of commit f68c5ff ran ``make signoff`` once, with the
Makefile's thread counts (eight threads for the layout steps, four for the
rest, ``-j 8`` and ``--record`` for the sign-offs). Commit f68c5ff turns on
the top's tree step of runs 020 and 021 by default: the trees and banks
re-aimed on extracted wires, and the leaves brought into one window. The
run rebuilt both levels from synthesis to GDS with their ECO stages, signed
off the partition and then the top, and ran the project's checks.

The partition's layout equals that of runs 017 and 019 (final DEF and
netlist byte for byte), and every figure of its sign-off report equals run
019's but the simulator's own run time. The top equals run 019's up to its
global route (DEF byte for byte); its ECO differs by the tree step, whose
log matches trial 2 of run 021 line for line.

1 Closing run
-------------

Every step passed, in 135 minutes.

================  ======  ========  =============================================
Step              Result  Time (s)  Outcome
================  ======  ========  =============================================
synth             pass    24        both netlists
pnr               pass    395       partition to GDS, 0 router violations
layout            pass    1395      top to GDS, 0 router violations
equiv-final       pass    28        both routed netlists equal to the RTL
signoff-tdx_port  pass    2316      SIGNOFF PASS, 28 passed
signoff-tdx_top   pass    3802      SIGNOFF OPEN, 27 passed (drc, goals open)
checks            pass    156       0 of 5 checks failed
check-drc-nested  pass    3         570 markers, all on register-file pins
shift-sim         pass    7         16 of 16 and 80 of 80 chains
sim-reset         pass    0         no unknown control output after reset
================  ======  ========  =============================================

The layout step took 1395 s against 840 s in run 019: the top's ECO
session now extracts its wires once more and runs the tree step before
its repair.

The sign-offs ended::

    SIGNOFF PASS tdx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 3792 s
            fail rule/M4.W.3: 570 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' at (965.78, 72.46) in tdx_top ... and 567 more
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 1.6367e+05 (at most 1.53e+05)
    SIGNOFF OPEN tdx_top (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, rebuilt, faults, record

The drc row is a 'tool:' row and was tried again here: 570 markers, each on
the M4 supply pins of a register file inside a partition, as ``make
check-drc-nested`` reads them. The outline goal is the one of runs 014 to
019. Both stay listed in ``signoff/pending``.

The top's sign-off figures that moved against run 019 (``runs/signoff.csv``,
written by this run's ``--record``):

===============================  ========  ========
Figure                           Run 019   Run 022
===============================  ========  ========
setup, functional, SS (ps)       +3.3      +34.0
hold, shift, FF (ps)             +8.9      +6.3
power on the workload, TT (mW)   649.2     650.3
cell area (um2)                  16,866    16,982
wire length (m)                  1.984     1.993
===============================  ========  ========

The worst setup at SS is now ``u_alloc.grant_q[5]`` into the switch's
``edge_grant_q[5]`` inside the top; partition 3's lane bus into the east
merge register, the worst path of run 019, is no longer the worst.
The worst hold, in shift mode at FF, is again ``rx3_end[0]`` into
partition 3, the receive pad path of run 017, 2.6 ps thinner. Functional
hold at FF keeps +11.2 ps. The static drop reads 1.87% on VDD and 1.64% on
VSS against 2%. The top's mutant run left the same two survivors as run
019: top 30 (proved equivalent by ``make formal-top30``) and the queue
idle's grant term, which the probe bench catches.

The clock check's table, at SS with derates::

    PASS skew core_clk tdx_port                      46.5 ps, limit 60
    PASS insertion core_clk tdx_port                223.4 ps, limit 650
    PASS skew lnk_clk tdx_port                       32.7 ps, limit 60
    PASS insertion lnk_clk tdx_port                 147.0 ps, limit 380
    PASS skew core_clk top                           55.0 ps, limit 60
    PASS skew core_clk block                        114.3 ps, limit 120
    PASS insertion core_clk block                   489.1 ps, limit 650
    PASS insertion lnk_clk2 P2                      165.0 ps, limit 380
    PASS gate outputs                                 6.6 ps, limit 25

At FF the trunk report reads 56.5 ps within the top, 97.8 ps across the
block and 4.3 ps between the gate outputs. Flat timing met every path in
both modes at SS and FF (functional setup +20.7 ps at SS, hold +18.9 ps at
FF; shift hold +11.4 ps at FF). The ten gate enables met setup and hold at
both corners (setup at least 129.2 ps), and the cell check (SLVT share
16.5% at the top, 19.2% in the partition) and the bump check passed.

2 After the run
---------------

In the same checkout ``make handoff`` wrote and read back every view (24
of 24 steps, manifest of commit f68c5ff), and ``make trunk-report
TRUNK_RUN=022 TRUNK_COMMIT=f68c5ff`` wrote ``doc/trunk.rst``. The sign-off's
``--record`` rewrote ``runs/signoff.csv``; the hand-off was written again
with that file put back, so that its manifest names a clean commit. The
routed top's picture (``doc/img/tdx_top_final.png``) is this run's.

3 Release run and landing checks
--------------------------------

The same checkout then ran ``make release-tdx_top``, the top's release bars
on the same layouts, in 61 minutes, with ``runs/signoff.csv`` as the
closing run's ``--record`` had written it. It failed on the two items that
the whole run leaves open, since a release takes no pending row::

    FAIL  drc          3 of 4 items passed, 3627 s
            fail rule/M4.W.3: 570 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' at (965.78, 72.46) in tdx_top ... and 567 more
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 1.6367e+05 (at most 1.53e+05)
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL tdx_top (not signed off): 28 passed; failed: drc, goals; not applicable: frozen, antenna, rebuilt, faults

The partition's release bars were not run again, since its layout and
sign-off figures equal those of release 1.0 (run 019), whose partition
release run passed with 29 checks. Commit f68c5ff is tagged
``release-1.1``.

A clean checkout of commit 3c2be21, which adds ``make checks`` to the
landing checks' build lane and changes no input of the layouts, ran
``.ci/run`` with an empty HOME on an otherwise idle machine in 38 minutes:
16 of 16 steps passed, the RTL checks in 21 minutes and the build lane in
38, with its layout step at 1315 s and ``make checks`` at 113 s. Its final
DEF and netlists of both levels equal this run's byte for byte.

4 Not met
---------

The block's outline (163,666 um2 against 153,000 um2) and the drc row stay
open with the causes and trials of run 014 and of the drc stand-in. The
skew across the block keeps 5.7 ps to its limit, short of the 100 ps aimed
at, and the skew within the top 5.0 ps at SS and 3.5 ps at FF. The top's
hold in shift mode at sign-off keeps 6.3 ps at FF.
