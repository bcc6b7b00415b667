..
   ==========================================================================
   runs.rst: table of layout and synthesis runs
   ==========================================================================

Runs
====

Each run that decided something has a record beside this table. Figures of
placed runs are after placement repair with estimated wires and ideal
clocks. WNS and TNS are for core_clk, hold is the worst over all clocks, and
area is the cell area without macros. Final figures are the flow's.

``signoff.csv`` holds the figures that the last whole sign-off run of each
level wrote with ``--record`` (run 027 for the partition, run 026 for the top); signoff writes it, and it is not
edited by hand.

===  ========  =========  ==========  =========  ========  ========  =====  ============  =====================================
Run  Level     Stage      WNS (ps)    TNS (ns)   Hold      Overflow  DRC    Area (um2)    Decided
===  ========  =========  ==========  =========  ========  ========  =====  ============  =====================================
001  both      synthesis  -184 / -62  n/a        n/a       n/a       n/a    17,676 /      L = 2 (counts at L = 2, 3, 4)
                          (estimate)                                        31,137
002  tdx_top   global     -545.8      -268.6     +13.2     11,369    n/a    18,443        one row of twelve banks, not
               route                                                                      R90 stacks (49,627 overflow)
003  tdx_port  placement  -8.9        -0.03      -9.3      n/a       n/a    11,790        partition meets the placed target
003  tdx_top   placement  -557.2      -153.2     -1.7      4,534     n/a    14,696        reset distribution must be
                                                                                          pipelined
004  tdx_port  final      +3.9        0.0        +13.7     0 short   0      12,335        partition routes clean; first whole
                                                                                          sign-off, misses from scan and one
                                                                                          check that fired before reset
005  tdx_top   placement  +62.3       0.0        +9.8      0 short   n/a    15,033        setup repair on the global
                                                                                          placement's wires closes the top
006  tdx_port  final      +17.8       0.0        +7.7      0 short   0      12,748        scan chains stitched; receive hold
                                                                                          timed from the clock at the pin
006  tdx_top   global     -42.3       -0.32      n/a       0 short   748    16,760        bank row on M4 tracks; top strips
               route                                                                      need the grid kept out of them
007  tdx_port  final      +11.9       0.0        +6.2      0 short   0      12,690        whole sign-off fails only crossings
                                                                                          (now listed) and sdc (pending)
007  tdx_top   final      +12.6       0.0        +12.3     0 short   0      16,762        grid out of the strip under the
                                                                                          partitions routes clean, but leaves
                                                                                          the strip's buffers unfed (ir 37.9%)
008  tdx_port  final      +9.6        0.0        +12.2     0 short   0      12,799        receive hold bound from the budget's
                                                                                          reference and an ECO after the route:
                                                                                          whole sign-off passes
008  tdx_top   final      +12.8       0.0        +12.4     0 short   0      16,748        strip fed by its own M6 pair, M5 and
                                                                                          M6 pitches halved: top drop within
                                                                                          its 2% for its own cells, 4.1%
                                                                                          with the partitions' current
009  tdx_port  final      +9.6        0.0        +12.2     0 short   0      12,799        lane buffer checks armed after reset;
                                                                                          whole sign-off passes again
009  tdx_top   final      +12.8       0.0        +12.4     0 short   0      16,748        partition LEF supply in pieces, GDS
                                                                                          merge with renamed vias: drop 1.53%,
                                                                                          gate-level 22 of 22; top SIGNOFF
                                                                                          OPEN: drc M4.W.3 on register-file
                                                                                          pins (tool), shift views, goal
010  tdx_top   final      n/a         n/a        n/a       0 short   n/a    n/a           four trials to even out the gate
                                                                                          outputs (drive and gate cells after
                                                                                          the route, lift buffers, trunk width):
                                                                                          none kept, derates alone take 23.5 ps
011  tdx_top   final      +11.0       0.0        +12.2     0 short   0      16,714        resets held in shift mode, flat check
                                                                                          without unsampled scan checks: top
                                                                                          SIGNOFF OPEN (drc and shift-mode
                                                                                          constrained as tool rows, goal)
012  tdx_top   final      +10.9       0.0        +12.6     0 short   0      16,704        partitions' scan clock from their gates:
                                                                                          shift-mode flat timing met at SS, 7.7 ps
                                                                                          short at FF; top whole run failed levels
                                                                                          (partition run due again); backed out
013  tdx_port  final      +9.6        0.0        +12.2     0 short   0      12,799        run 009's layout; whole sign-off
                                                                                          passes with the top's scan clock muxes
013  tdx_top   final      +19.1       0.0        +10.1     0 short   0      16,692        scan clock landed, shift views in an
                                                                                          ECO session, link reset share 400 ps:
                                                                                          flat timing met in both modes
014  tdx_top   global     -41.7       -0.20      +2.1      0 short   n/a    16,811        gates at the root: gate outputs 7.0 ps,
               route                                                                      top skew 71.7 ps; R90 stacks have no
                                                                                          pin access and columns overflow, so
                                                                                          the row and its outline stay
015  tdx_port  final      +9.4        0.0        +12.2     0 short   0      12,807        no dont-use cell at either level, link
                                                                                          reset share 309 ps in the partition
015  tdx_top   final      +11.4       0.0        +12.5     0 short   0      16,892        core reset share 350 ps at the top's
                                                                                          pins (four threads, not signed off)
016  tdx_port  final      +16.4       0.0        +12.1     0 short   0      12,680        no link clock mux or scan_clk pin;
                                                                                          one view a corner with scan arcs
016  tdx_top   final      +13.6       0.0        +12.2     0 short   0      17,141        link clock muxes under the partition
                                                                                          pins, one ECO session: sign-off
                                                                                          slack 39 of 39
017  tdx_port  final      +16.4       0.0        +12.1     0 short   0      12,680        closure build: whole sign-off passes
                                                                                          (setup +25.6, hold +7.1 ps)
017  tdx_top   final      +18.2       0.0        +12.2     0 short   0      17,112        gates at the root with one partition
                                                                                          view: gate outputs 6.6 ps, top skew
                                                                                          67.7 ps; SIGNOFF OPEN (drc tool row,
                                                                                          outline goal)
018  tdx_top   global     -6.0        -0.01      +5.0      0 short   n/a    16,760        trees aimed afresh and banks hung
               route                                                                      before the lifts: top skew 75.6 ps
                                                                                          against 74.1 ps, set by two banks;
                                                                                          no script change kept
019  tdx_port  final      +16.4       0.0        +12.1     0 short   0      12,680        closing make signoff from a clean
                                                                                          checkout of c06071e: layout equal to
                                                                                          run 017's, SIGNOFF PASS (28 passed)
019  tdx_top   final      +18.2       0.0        +12.2     0 short   0      17,112        layout equal to run 017's; SIGNOFF
                                                                                          OPEN (drc tool row, outline goal),
                                                                                          clock check fails on the top's skew;
                                                                                          release 1.0 at c06071e, release bars
                                                                                          partition PASS, top FAIL on the same
                                                                                          two items
020  tdx_top   final      +18.1       0.0        +10.7     0 short   0      17,223        trees and banks re-aimed on extracted
                                                                                          wires in the ECO: top skew 59.0 ps,
                                                                                          all own checks pass; behind
                                                                                          TOP_TREE_ECO, off by default; top
                                                                                          SIGNOFF OPEN (drc, goals), setup
                                                                                          +2.1 ps
021  tdx_top   final      +29.2       0.0        +11.4     0 short   0      17,228        leaves brought into one window in the
                                                                                          ECO (trial 2, six threads): top skew
                                                                                          55.0 ps at SS, 56.5 ps at FF, all own
                                                                                          checks pass; committed in f68c5ff
022  tdx_port  final      +16.4       0.0        +12.1     0 short   0      12,680        closing make signoff from a clean
                                                                                          checkout of f68c5ff: layout equal to
                                                                                          run 019's, SIGNOFF PASS (28 passed)
022  tdx_top   final      +29.2       0.0        +11.4     0 short   0      17,228        tree step on by default; 10 of 10
                                                                                          steps pass, make checks passes (top
                                                                                          skew 55.0 ps); SIGNOFF OPEN (drc tool
                                                                                          row, outline goal), setup +34.0 ps;
                                                                                          release 1.1 at f68c5ff, the top's
                                                                                          release bars FAIL on the same two
                                                                                          items
023  tdx_port  final      +7.6        0.0        +12.3     0 short   0      12,715        RTL repairs; partition skew 51.0 ps,
                                                                                          six register-file buffers on one net
023  tdx_top   final      +22.6       0.0        n/a       0 short   0      17,173        clock check fails: top 60.0 ps,
                                                                                          block 123.1 ps; trials T to Q: trunks
                                                                                          evened in the ECO, register-file
                                                                                          buffers spread, wake budget; trial
                                                                                          Q's partition fails electrical
024  tdx_port  final      +18.4       0.0        +12.4     0 short   0      12,639        closing run at 4633e98: scan tree
                                                                                          sized for slew, SIGNOFF PASS (28
                                                                                          passed)
024  tdx_top   final      +30.7       0.0        +10.1     0 short   0      17,322        partition trunks evened in the ECO;
                                                                                          10 of 10 steps pass, make checks
                                                                                          passes (top skew 58.6 ps, block
                                                                                          111.6 ps); SIGNOFF OPEN (drc tool
                                                                                          row, outline goal), setup +29.5 ps
025  tdx_port  final      +18.4       0.0        +12.4     0 short   0      12,639        credit share (top RTL only): layout
                                                                                          equal to run 024's, SIGNOFF PASS (28
                                                                                          passed) at 53ffe23
025  tdx_top   final      +23.4       0.0        +12.3     0 short   0      17,079        scan_en nets split to 64 loads after
                                                                                          placement, fast sizes in the ECO's
                                                                                          leaf window; make checks passes (top
                                                                                          skew 58.1 ps); SIGNOFF OPEN (drc tool
                                                                                          row, outline goal), setup +14.5 ps
026  tdx_top   final      +24.5       0.0        +11.1     0 short   0      17,321        quiet take, F = 2, window 14: clock
                                                                                          check fails, top skew 64.5 ps (bank 0
                                                                                          of queue 3 hung a level late)
026  tdx_port  final      +18.4       0.0        +12.4     0 short   0      12,639        layout equal to run 025's, SIGNOFF
                                                                                          PASS (28 passed) at 01c08cb
026  tdx_top   final      +32.5       0.0        +10.7     0 short   0      17,274        each bank feed tried with every cell;
                                                                                          make checks passes (top skew 57.7
                                                                                          ps); SIGNOFF OPEN (drc tool row,
                                                                                          outline goal), setup +31.0 ps
027  tdx_top   final      +23.9       0.0        +12.4     0 short   0      17,143        per-queue hold, kept reserve: clock
                                                                                          check fails, top skew 60.0 ps (leaves
                                                                                          of one buffer grown each for itself)
027  tdx_port  final      +18.4       0.0        +12.4     0 short   0      12,639        rebuilt from unchanged inputs,
                                                                                          equal in the CI dry run; SIGNOFF PASS
                                                                                          (28 passed) at 08f911e
027  tdx_top   final      +20.9       0.0        +12.2     0 short   0      17,246        leaves judged with their siblings;
                                                                                          make checks passes (top skew 55.0
                                                                                          ps); top sign-off setup +18.3 ps,
                                                                                          hold +9.6 ps, not finished at landing
===  ========  =========  ==========  =========  ========  ========  =====  ============  =====================================
