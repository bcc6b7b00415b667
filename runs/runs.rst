..
   ==========================================================================
   runs.rst: table of layout and synthesis runs
   ==========================================================================

Runs
====

Each run that decided something has a record beside this table. Figures of
placed runs are after placement repair with estimated wires and ideal
clocks. WNS and TNS are for core_clk, hold is the worst over all clocks, and
area is the cell area without macros.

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
===  ========  =========  ==========  =========  ========  ========  =====  ============  =====================================
