..
   ==========================================================================
   004_port_first_signoff.rst: partition routed and signed off once
   ==========================================================================

Run 004: first whole sign-off of the partition
==============================================

The partition was taken from placement to GDS with ``make pnr-tdx_port`` and
``make pnr-tdx_port-layout`` at commit 12ca7fa, and the whole sign-off ran
once on the result (``make signoff`` for the partition alone, four jobs, 61
minutes on a loaded machine). The scan flops were swapped in but the chains
were not stitched.

Layout
------

The figures below come from the stage reports of that build (slow corner
unless named, estimated wires up to global route, extracted after routing).

============  ============  ============  ===========  ==========  =========================
Stage         core_clk WNS  lnk_clk WNS   Hold (fast)  Cells       Note
============  ============  ============  ===========  ==========  =========================
placement     -43.7 ps      +248.2 ps     -4.7 ps      81,935      ideal clocks
tree          +0.9 ps       +167.8 ps     n/a          85,665      core insertion 192 to 216 ps
global route  +0.7 ps       +157.4 ps     n/a          86,538      53 edges in the reserve, none short
final         +3.9 ps       +165.4 ps     +13.7 ps     86,538      0 router violations
============  ============  ============  ===========  ==========  =========================

The final utilization is 64.9% of the core. The core clock reaches the flops
between 181 and 202 ps at the slow corner and the register files between 189
and 210 ps.

Sign-off
--------

The run ended in SIGNOFF FAIL with 23 checks passed. Its summary lines:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  gatesim      0 of 18 items passed
   FAIL  structure    3 of 6 items passed
   FAIL  constrained  17 of 19 items passed
   FAIL  exceptions   2 of 3 items passed
   ERROR record       0 of 1 items passed
   figures: ... synth_cells=70536 power_mw=110.99 setup_slack_ns=0.021005
            hold_slack_ns=0.010168 timed_endpoints=31862

Causes and fixes:

- gatesim: the agent queue's overflow check in the top fired at the first
  edge of a random start, before reset had reached the queue. The check now
  waits for the first reset (commit 65a1ee7), and gatesim alone then passed
  18 of 18.
- structure and constrained: the 14,559 scan inputs of the unstitched scan
  flops are undriven and untimed, and the scan ports are unread or constant.
  Both follow from the missing chains.
- exceptions: the false path to scan_out matches nothing while scan_out is
  tied low. It matches once the chains end there.
- record: runs/signoff.csv has no row yet. It is written by a run with
  ``--record`` once the checks pass.

Not checked in this run: the partition's own IR drop was taken with ideal
supplies on its 30 M5 pin shapes, since the partition is fed from the top's
grid. DRC ran on 48 of 238 windows, as the sign-off command draws them.
