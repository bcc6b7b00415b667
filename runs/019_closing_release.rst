..
   ==========================================================================
   019_closing_release.rst: closing and release runs from a clean checkout
   ==========================================================================

Run 019: closing and release runs from a clean checkout
=======================================================

A clean checkout of commit c06071e ran ``make signoff`` once, with the
Makefile's thread counts (eight threads for the layout steps, four for the
rest, ``-j 8`` and ``--record`` for the sign-offs). It rebuilt both levels
from synthesis to GDS with their ECO stages, signed off the partition and
then the top, and ran the project's checks. The same checkout then ran
``make -k release``, the release bars of both levels on those layouts.
Commit c06071e is the release commit.

Both layouts equal those of run 017: the final DEF and netlist of each
level byte for byte, and the GDS record for record but for the library and
structure dates. The CI dry run of commit fdadc0d, which changes no input
of the layouts, built the same DEF and netlists. Every figure of both
sign-off reports equals run 017's, except the simulator's own run time.

1 Closing run
-------------

The steps ended as follows, in 125 minutes.

================  ======  ========  =============================================
Step              Result  Time (s)  Outcome
================  ======  ========  =============================================
synth             pass    25        both netlists
pnr               pass    401       partition to GDS, 0 router violations
layout            pass    840       top to GDS, 0 router violations
equiv-final       pass    28        both routed netlists equal to the RTL
signoff-tdx_port  pass    2283      SIGNOFF PASS, 28 passed
signoff-tdx_top   pass    3759      SIGNOFF OPEN, 27 passed (drc, goals open)
checks            fail    177       clock check: skew within the top
check-drc-nested  pass    4         570 markers, all on register-file pins
shift-sim         pass    8         16 of 16 and 80 of 80 chains
sim-reset         pass    0         no unknown control output after reset
================  ======  ========  =============================================

The sign-offs ended::

    SIGNOFF PASS tdx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 3750 s
            fail rule/M4.W.3: 570 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' at (965.49, 71.69) in tdx_top ... and 567 more
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 1.6367e+05 (at most 1.53e+05)
    SIGNOFF OPEN tdx_top (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, rebuilt, faults, record

The drc row is a 'tool:' row and was tried again here. The markers are the
570 of run 017, each on the M4 supply pins of a register file inside a
partition, as ``make check-drc-nested`` reads them. The top's mutant run
left two survivors: top 30 (now proved equivalent, section 3) and the
queue idle's grant term, which the probe bench catches.

The clock check's table, at SS with derates::

    PASS skew core_clk tdx_port                      46.5 ps, limit 60
    PASS insertion core_clk tdx_port                223.4 ps, limit 650
    PASS skew lnk_clk tdx_port                       32.7 ps, limit 60
    PASS insertion lnk_clk tdx_port                 147.0 ps, limit 380
    FAIL skew core_clk top                           67.7 ps, limit 60
    PASS skew core_clk block                        118.6 ps, limit 120
    PASS insertion core_clk block                   489.1 ps, limit 650
    PASS insertion lnk_clk1 P1                      164.9 ps, limit 380
    PASS gate outputs                                 6.6 ps, limit 25

Flat timing met every path in both modes at SS and FF (functional setup
+18.6 ps at SS, hold +17.1 ps at FF; shift hold +12.1 ps at FF). The ten
gate enables met setup and hold at both corners (setup at least 129.2 ps),
and the cell and bump checks passed.

In the same checkout, during the top's sign-off, ``make handoff`` wrote and
read back every view (24 of 24 steps, manifest of commit c06071e), and
``make trunk-report`` wrote the trunk report of this run with the figures
of run 017. Neither writes an input of the sign-off: its report lists 42
inputs, all RTL, bench, constraint, netlist, layout and view files.

2 Release runs
--------------

``make -k release`` then ran ``signoff run ... --release`` at both levels
on the same layouts, in 113 minutes, where nothing may be open. The
partition's run passed every release bar, its record check among them
(26 figures within 2% of ``runs/signoff.csv``)::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS tdx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run failed on the two items that its whole run leaves open, since
a release takes no pending row::

    FAIL  drc          3 of 4 items passed, 4266 s
            fail rule/M4.W.3: 570 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' at (965.49, 71.69) in tdx_top ... and 567 more
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 1.6367e+05 (at most 1.53e+05)
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL tdx_top (not signed off): 28 passed; failed: drc, goals; not applicable: frozen, antenna, rebuilt, faults

Both release bars that fail stay listed in ``signoff/pending`` with their
reasons: the drc row as a 'tool:' row with ``make check-drc-nested`` as its
stand-in, and the outline goal after the three arrangements of run 014.

3 Verification after the release commit
---------------------------------------

Two commits after the release commit add formal checks for the last two
surviving mutants, and neither changes an input of the layouts or of the
sign-off:

- ``make formal-first-ptr`` proves on the partition that the link side
  reads ``first_ptr_q`` only after a frame start has written it since the
  full reset (partition mutant 109: equivalent). It passes in 2 s and fails
  on two scratch copies whose resets let the read come first.
- ``make formal-top30`` runs the delimiter with the mutant's table beside
  its own and proves that the walk never looks up an entry in which they
  differ, on the stream that the link side commits (top mutant 30:
  equivalent). It passes in 3.5 minutes and fails at step 6 when frames
  shorter than 6 DWs are let through.

The sign-off draws its mutants and judges them with its own bench, so it
still counts both as survivors (29 of 30 at both levels, within the bars).

The landing checks now run in two lanes side by side, the RTL checks and
the build of both levels. A clean checkout of commit 31009b1 ran
``.ci/run`` with an empty HOME in 41 minutes, all 15 steps passed, beside
the top's release run: 18 minutes for the RTL checks and 41 for the build.
Its layouts equal those of this run (DEF and netlists byte for byte). No
dry run was made on an idle machine. The build lane's longest steps, pnr
and layout, took 401 s and 840 s in this run against 792 s and 1027 s
beside the release run, so the lane alone should take about 30 minutes.

4 Not met
---------

The skew within the top (67.7 ps against 60 ps), the block's outline
(163,666 um2 against 153,000 um2) and the drc row stay open with the causes
and trials of runs 014 and 018. The top's setup at sign-off keeps 3.3 ps at
SS and the skew across the block 1.4 ps.
