..
   ==========================================================================
   026_quiet_take.rst: closing run after the quiet take
   ==========================================================================

Run 026: closing run after the quiet take
=========================================

A port that stopped sending kept every entry that it held, because the
takes of its last flits gave their entries back to its partner as credits.
After two ports had each sent the 18-byte load alone and stopped, a third
found only its floor and 2 entries of each queue; after all four had sent
the 24-byte load and stopped, a lone port found about 33. The credit rules
now return the entry of a quiet port's take to the pool, hold growth past
the share while a port has just gone quiet, and set F = 2 and CRD_WINDOW =
14 (commit a7650f9, specification, sections 7.2 to 7.4). The partition's
RTL did not change. Both levels were built again from synthesis at eight
threads in a clean clone of the main line, and the first build of the top
failed the project's clock check, which one flow mend closed.

1 Line-rate runs before and after
---------------------------------

The testbench gained two line-rate runs (commit 50371a9). lineafter2 sends
the 18-byte load alone at three ports in turn (to cycle 8,000, from 9,000 to
17,000, and from 18,000) and measures the third; lineafter4 sends the
24-byte load at all four ports to cycle 8,000 and then the 18-byte load at
one of them from cycle 9,000. ``make line-rate`` now runs all five runs on
seeds 1 to 8 each. Its results before and after the change are given below
(messages per core cycle at the port that sends alone, or in all for the
four-port runs, and the lowest judged port's Gb/s).

==========  ===================================  ===================================
Run         Before (RTL of run 025)              After (commit a7650f9)
==========  ===================================  ===================================
linerate    8 of 8 pass, 5.567 to 5.577,         8 of 8 pass, 5.567 to 5.575,
            396.3 to 397.4 Gb/s                  396.2 to 397.1 Gb/s
linelate    8 of 8 pass, 5.569 to 5.580,         8 of 8 pass, 5.567 to 5.578,
            396.2 to 397.2 Gb/s                  396.6 to 397.4 Gb/s
linefollow  8 of 8 pass, 1.868 to 1.879,         8 of 8 pass, 1.868 to 1.878,
            400.2 to 400.5 Gb/s                  400.1 to 400.4 Gb/s
lineafter2  0 of 8 pass, 0.810 to 0.827,         8 of 8 pass, 1.863 to 1.869,
            173.7 to 177.2 Gb/s                  397.9 to 399.1 Gb/s
lineafter4  0 of 8 pass, 1.564 to 1.633,         8 of 8 pass, 1.849 to 1.869,
            334.2 to 348.9 Gb/s                  395.5 to 399.7 Gb/s
==========  ===================================  ===================================

Scratch runs of the bench (not in the repository) found the cause and chose
the rules. A lone port with windows of 14 holds 252 entries over its 18
agents and classes. While it sends, its partner holds or has on their way
about 150 of those credits, and the other 100 are flits and credits in the
block, which came back to the partner through the takes. A copy
of the RTL that returned every take of a stopped port to the pool, told by
the bench when the port stopped, passed lineafter4 (1.862 to 1.875) but not
lineafter2 at a window of 17 (1.541), since a lone port that held 17
entries per agent and class kept 14 of them. The rules that the block can
apply without knowing the future came next:

- A take of a port quiet for 2 cycles returns its entry, and the port's next
  announcement grows it again. This sheds the entries of a stopped port's
  last frame, about 1 per agent and class, and costs nothing while the port
  sends (linerate 5.572, port18 1.892 at seed 1).
- In the last cycles of the four-port load, the entries that the first
  ports to stop returned grew the windows of the others, which stopped a
  few cycles later (a trace of port 0 went from 187 to 195 entries just
  before its own quiet takes). Holding growth past the share while a port
  is quiet for 4 to 62 cycles took lineafter4 from 1.825 to 1.868 to 1.853
  to 1.868 on seeds 1 to 8. A sparse port whose quiet count sits in that
  range 92% of the time left a lone 18-byte port at 1.865.
- lineafter2 then needs 2 x 39 + 42 + 3F + R within 128. F = 3 read 1.78
  to 1.81, F = 4 1.70 to 1.73, and a window of 15 1.69 to 1.72, so F = 2
  and a window of 14. A window of 13 leaves the one-port 18-byte load
  394.1 to 394.9 Gb/s and linefollow 1.843 to 1.846 messages per cycle
  (seeds 1 and 2), too close to the goals.

The reference model follows the rules, and the directed credit cases are
written around flits that wait in a held queue. Each case fails on a copy
of the RTL without its own rule. The message model lets any take above the
floor return its entry and passes (5,104,304 states, commit 84c6d4e).

2 Flow fault
------------

The first build failed the clock check with 64.5 ps of skew within the
top against 60 ps. Bank 0 of queue 3 was clocked 18.9 ps after its queue's
registers once routed::

    FAIL skew core_clk top   64.5 ps, limit 60  (19063 sinks,
         g_queue[3].u_queue.g_bank[0].u_bank.u_macro/clk late against
         g_queue[0].u_queue.out_body_q[138]$_DFFE_PP_/CLK)

The step that hangs each bank's clock buffer on its queue's tree chose the
feed at the buffer's present cell and then the cell. The best feeds lay a
level early (-21.1 ps) and a level late (+21.0 ps), and it took the late
one, which no cell can bring in. Each of the 12 ranked feeds is now tried
with each of the nine cells (commit 4f3904c). On the same placement every
bank then hangs within 3 ps of its aim after the ECO but one (+8.3 ps), and
the check reads 57.7 ps.

===========================  ==========  ==========
Figure (flow, check)         Build 1     Build 2
===========================  ==========  ==========
setup, SS (ps)               +24.5       +32.5
hold, FF (ps)                +11.1       +10.7
skew within the top, SS      64.5        57.7
skew across the block, SS    110.0       113.9
===========================  ==========  ==========

3 Sign-off
----------

The partition's layout is that of run 025, byte for byte (DEF and
netlist), since none of its inputs changed. Its whole sign-off ran at
commit 01c08cb with ``--record`` and passed all 28 checks (SIGNOFF PASS):
setup +30.7 ps at SS, hold +5.2 ps at FF in shift mode, 108.3 mW on the
new workload (110.9 mW in run 025), 0.40% and 0.50% drop. Its mutant check
catches 28 of 30 and proves 2 more equivalent (survivors 17, 29 and 94),
and 19 of 20 control mutants with the last proved equivalent.

The top's whole sign-off ran at the same commit with ``--record`` and ended
OPEN on its two listed items, with 27 checks passed::

    OPEN  drc          3 of 4 items passed, 2810 s
            fail rule/M4.W.3: 586 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' at (178.23, 62.47) in tdx_top ... and 583 more
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 1.6367e+05 (at most 1.53e+05)
    SIGNOFF OPEN tdx_top (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, rebuilt, faults, record

The drc row is the 'tool:' row of earlier runs, tried again: 586 markers,
each on the M4 supply pins of a register file inside a partition, as
``make check-drc-nested`` reads them. Both items stay listed in
``signoff/pending``. The top's figures against run 025 are given below.

===============================  ========  ========
Figure                           Run 025   Run 026
===============================  ========  ========
setup, functional, SS (ps)       +14.5     +31.0
hold, functional, FF (ps)        +11.4     +10.6
hold, shift, FF (ps)             +11.4     +0.8
power on the workload, TT (mW)   636.6     622.6
drop, VDD and VSS (%)            1.72,     1.66,
                                 1.62      1.61
cells, synthesized               80,221    80,096
cell area (um2)                  16,833    17,028
wire length (m)                  1.970     1.997
skew within the top, SS (ps)     58.1      57.7
skew across the block, SS (ps)   114.2     113.9
===============================  ========  ========

The worst setup at SS runs from ``u_port0/cfg_addr[6]`` into the
configuration registers' write stage. The worst functional hold is a scan
hop between two registers of queue 3 at FF, and the worst shift hold, 0.8
ps at FF, runs from the top's ``scan_in[59]`` into partition 2's scan
input. Coverage is 100% of lines and branches. The mutant check catches 29
of 30 mutants, proves 1 more equivalent and sets 1 aside by its rule for
RAM pins, and catches 19 of 20 control mutants with the last proved
equivalent; the survivors, 30 and 96, are those of run 025. Gate-level
simulation passes all 24 runs from random start states. The bench figures
are 395.7 Gb/s and 5.553 messages per cycle on the four-port workload,
400.2 Gb/s and 1.892 on the one-port 18-byte load, and a stalled queue of
128 flits drained at 0.992 flits per cycle.

4 Checks and hand-off
---------------------

``make checks`` passes on build 2. The clock check reads, at SS with
derates::

    PASS skew core_clk tdx_port                      37.3 ps, limit 60
    PASS skew lnk_clk tdx_port                       30.5 ps, limit 60
    PASS skew core_clk top                           57.7 ps, limit 60
    PASS skew core_clk block                        113.9 ps, limit 120
    PASS insertion core_clk block                   483.6 ps, limit 650
    PASS gate outputs                                 6.1 ps, limit 25

At FF the trunk report reads 63.5 ps within the top, where the targets
set no limit (55.9 ps in run 025), 109.4 ps across the block and 4.9 ps
between the gate outputs. The ten gate enables meet setup by at least
126.0 ps, flat timing met every path in both modes at SS and FF, the SLVT
share is 16.7% at the top and 17.6% in the partition, and the bump check
passed. The routed equivalence, the shift simulation (16 of 16 and 80 of
80 chains) and the reset simulation pass. ``make check-drc-nested`` finds
all 586 markers on the register files' pins. ``make handoff`` wrote and
read back every view (24 of 24 steps) with a manifest of commit 471abdb,
which adds only this run's sign-off record, trunk report and picture to
01c08cb.

A clean checkout of commit 89fe249, which adds only documents and this
record after 471abdb, ran ``.ci/run`` with an empty HOME in 30 minutes:
all 18 steps passed, and its final DEF and netlists of both levels equal
this run's byte for byte. No release run was made.

5 ECO steps on this layout
--------------------------

Every ECO step still changes this run's layouts, so none was retired. On
the top, the tree step brought the worst pair of trees from 104.1 to 69.3
ps at SS with derates and resized 82 buffers of the leaf window. The repair
on extracted wires then found 15 setup ends short of its 25 ps margin (the
worst at 3.4 ps, in the credit counters' edge registers of port 3) and 57
hold ends, mended them and added 979 hold buffers. The partition's ECO,
whose layout is that of run 025, added 1,045 hold buffers for 136 ends
short of its 10 ps margin.

6 Not met and not run
---------------------

A port that sends the 18-byte load alone after three ports that each sent
it alone and stopped gets 0.625 to 0.669 messages per core cycle (133 to
143 Gb/s) in a scratch run (seeds 1 to 4). The three stopped ports keep 225
to 239 of their 252 credits each, and no rule of the block can take back
what a partner holds. The lineafter4 run keeps 9 thousandths of a message
per cycle to its goal on seeds 1 and 8. Two ports that send the 18-byte
load at once carry 1.73 to 1.74 messages per core cycle each in scratch
runs (1.70 before), which was not analysed.
