..
   ==========================================================================
   025_credit_share.rst: closing run after the credit share
   ==========================================================================

Run 025: closing run after the credit share
===========================================

With CRD_RECLAIM at 0 no take returned an entry to the pool, so each
queue's entries stayed with the port, agent and class that grew them
first. The first ports after reset, or the ports that sent earlier, kept
that division until a link reset. Entries above a share of each queue now
come back to the pool once the pool is down to a reserve, growth past the
share leaves that reserve alone, and CRD_WINDOW resets to 17 (commit
dbd2b76, specification, sections 7.2 to 7.4). The partition's RTL did not
change. The top was built again at eight threads in the main line's build
folder, and the build found two flow faults, each mended in its own commit.

1 Line-rate runs before and after
---------------------------------

The testbench gained two line-rate runs (commit 7876461): linelate starts
one port 10,000 core cycles after the other three, and linefollow sends
the 18-byte load at one port after another port has sent it alone and
stopped. ``make line-rate`` runs linerate, linelate and linefollow on seeds
1 to 8 each. Its results on the RTL before and after the change are given
below (messages per core cycle in all, or at the following port for
linefollow, and the lowest judged port's Gb/s).

==========  ===================================  ===================================
Run         Before (RTL of run 024)              After (commit dbd2b76)
==========  ===================================  ===================================
linerate    7 of 8 pass; seed 8 fails, 5.573,    8 of 8 pass, 5.567 to 5.577,
            port 0 at 393.4 Gb/s                 396.3 to 397.4 Gb/s
linelate    0 of 8 pass, 4.868 to 4.876, late    8 of 8 pass, 5.569 to 5.580,
            port at 188.3 to 189.2 Gb/s          396.2 to 397.2 Gb/s
linefollow  0 of 8 pass, 1.035 to 1.065,         8 of 8 pass, 1.868 to 1.879,
            221.9 to 226.7 Gb/s                  400.2 to 400.5 Gb/s
==========  ===================================  ===================================

On the RTL before the change, the late port held only its floor of 4
entries per agent and class, and the following port found the first port's
windows of 28 still held by its partner. The reference model follows the
new rules, and its directed case 35 drives one queue down to the reserve
and refills it from takes above the share. The bench fails that case on a
copy of the RTL without the growth limit (record 11337) and on one without
the take rule (record 9588).

Scratch runs of the bench (not in the repository) chose the constants. A
reserve of 1 in place of 2 read 5.560 to 5.572 messages per cycle in
linerate against 5.567 to 5.577. A port that follows two stopped ports got
only its floor and 2 more entries, and read 0.82 messages per core cycle
(seeds 1 and 2), which no window setting mends, since a stopped port keeps
the credits that its partner holds. The sign-off bench's workload run
read 394.7 Gb/s with seed 1 (397.5 before), and 393.8 to 396.6 Gb/s over
seeds 1 to 5, against 392.2 to 398.0 before: its window of 2,821 cycles
is short. The queue run now fills 97 to 104 of a stopped queue's 128
entries, since an announcement that meets the reserve grows nothing.

2 Flow faults
-------------

The first build placed the top with one buffer of the scan_en tree driving
127 scan flops of the clock control's region 0, since the repair after
placement buffers that tree by slew and load alone. The chain check of
the placed top (at most 64 loads a net) failed in a CI dry run of commit
1c84deb. A hook after that repair now splits each net of the tree above 64
loads into groups of nearby loads with a buffer each (commit 60e9b4a). On
the rebuilt placement the tree has at most 64 loads a net and the check
passes (425 of 425).

The second build then failed the project's clock check: the skew within
the top read 60.3 ps against 60 ps. The two agent reset synchronizer flops
of queue 1 sit at the north edge, on a branch of 70 um from a BUFx6f, and
arrived at 431.9 ps, 6.5 ps past the ECO's leaf window. The leaf window
step tried only the sizes next to a buffer's own. Timed on the routed
layout, BUFx8 and BUFx10 on that branch made it later (439.4 and 434.7 ps)
and BUFx12f earlier (427.9 ps). The step now also tries the fast sizes
(commit 1241d31), and took BUFx12f there. The top was routed again from
its detailed placement.

===========================  ==========  ==========  ==========
Figure (flow, check)         Build 1     Build 2     Build 3
===========================  ==========  ==========  ==========
scan_en loads a net, placed  127         64          64
setup, SS (ps)               +24.9       +22.5       +23.4
hold, FF (ps)                +12.3       +12.3       +12.3
skew within the top, SS      55.4        60.3        58.1
skew across the block, SS    115.2       114.1       114.2
===========================  ==========  ==========  ==========

3 Sign-off
----------

The partition's layout is that of run 024, byte for byte, since none of its
inputs changed. Its whole sign-off ran at commit 53ffe23 with ``--record``
and passed all 28 checks (SIGNOFF PASS) with the figures of run 024: setup
+30.7 ps at SS, hold +5.2 ps at FF in shift mode, 110.9 mW. Its bench
figures follow the new RTL: 394.7 Gb/s and 5.548 messages per cycle on the
four-port workload, 399.5 Gb/s and 1.895 on the one-port 18-byte load.

The top's whole sign-off ran at commit 1241d31 with ``--record`` and ended
OPEN on its two listed items, with 27 checks passed::

    OPEN  drc          3 of 4 items passed, 2633 s
            fail rule/M4.W.3: 594 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' at (968.19, 71.69) in tdx_top ... and 591 more
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 1.6367e+05 (at most 1.53e+05)
    SIGNOFF OPEN tdx_top (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, rebuilt, faults, record

The drc row is a 'tool:' row and was tried again: 594 markers, each on the
M4 supply pins of a register file inside a partition, as ``make
check-drc-nested`` reads them. A drc run alone on the same layout, with
``--only drc`` after commit 53166a5, read the same 594 markers in 59
minutes at four threads. The outline goal is that of runs 014 to 024.
Both stay listed in ``signoff/pending``. The top's figures against run 024
are given below.

===============================  ========  ========
Figure                           Run 024   Run 025
===============================  ========  ========
setup, functional, SS (ps)       +29.5     +14.5
hold, worst, FF (ps)             +9.8      +11.4
power on the workload, TT (mW)   639.4     636.6
drop, VDD and VSS (%)            1.87,     1.72,
                                 1.59      1.62
cells, synthesized               79,583    80,221
cell area (um2)                  17,076    16,833
wire length (m)                  1.997     1.970
skew within the top, SS (ps)     58.6      58.1
skew across the block, SS (ps)   111.6     114.2
===============================  ========  ========

The worst setup at SS runs from ``u_port0/lane_flit[351]`` into the
switch's west merge register (``u_switch.west_flit_q[1375]``), the lane bus
path of run 017, and the worst hold is a scan hop between two of the same
merge registers at FF in both modes. Coverage is 100% of lines and
branches. The mutant check catches 28 of 30 mutants and proves 1 more
equivalent, and 19 of 20 control mutants with the last proved equivalent;
its survivors are those of run 024. Gate-level simulation passes all 24
runs from random start states. The partition's mutant check catches 28 of
30 (mutant 2 of run 024 is now caught) and proves 2 more equivalent.
Mutant 17, bit 4 of o_first stuck at 0 in the next-start table, survives
as it did in run 024 and is listed in the README.

4 Checks and hand-off
---------------------

``make checks`` passes on build 3. The clock check reads, at SS with
derates::

    PASS skew core_clk tdx_port                      37.3 ps, limit 60
    PASS skew lnk_clk tdx_port                       30.5 ps, limit 60
    PASS skew core_clk top                           58.1 ps, limit 60
    PASS skew core_clk block                        114.2 ps, limit 120
    PASS insertion core_clk block                   485.7 ps, limit 650
    PASS gate outputs                                 6.5 ps, limit 25

At FF the trunk report reads 55.9 ps within the top, 97.1 ps across the
block and 4.2 ps between the gate outputs. The ten gate enables meet setup
by at least 118.4 ps, flat timing met every path in both modes at SS and
FF, the SLVT share is 13.2% at the top and 17.6% in the partition, and the
bump check passed. The routed equivalence, the shift simulation (16 of 16
and 80 of 80 chains) and the reset simulation pass. ``make check-drc-nested`` finds all 594 markers
on the register files' pins. ``make handoff`` wrote and read back every
view (24 of 24 steps) with a manifest of commit d3d4f20, which adds only
this run's trunk report, picture and sign-off record to 1241d31.

A clean checkout of commit 1241d31 ran ``.ci/run`` with an empty HOME in 32
minutes, beside the top's sign-off and at a lower priority: all 18 steps
passed, and its final DEF and netlists of both levels equal this run's
byte for byte. A clean checkout of commit 45e94c7, which changes only
documents and records after 1241d31, did the same in 26 minutes on an
otherwise idle machine. No release run was made.

The landing run of commit 0d7a08e then failed after 286 s with exit code 1,
and its output was not kept. The disk had about 12 GB free at the time,
beside scratch copies of earlier builds, and a landing run's build folder
grows to 8.6 GB. No other cause was found, and this one is not proven.
``.ci/run`` now stops at once below 20 GB free, and takes FLOW_HOME and
PDK_ROOT from the machine's locations where the environment names none
(commit 53166a5). With the scratch copies removed, a clean checkout of
0d7a08e passed ``.ci/run`` in 31 minutes, and one of 53166a5 in 32 minutes
from an environment with no HOME, FLOW_HOME, PDK_ROOT or PYTHON_EXE and a
PATH of the system's folders only. Both passed 18 of 18 steps with layouts
equal to this run's.

5 ECO steps on this layout
--------------------------

Every ECO step still changes this run's layouts, so none was retired. On
the top, the tree step brought the worst pair of trees from 81.3 to 71.1 ps
at SS with derates and resized 143 buffers of the leaf window. The repair
on extracted wires then found setup at +7.2 ps and hold at +3.1 ps against
its margins of 25 and 10 ps, mended 113 setup ends and added 861 hold
buffers, and kept +25.3 ps and +12.3 ps. The partition's ECO, whose layout
is that of run 024, added 1,045 hold buffers for 136 ends short of its
10 ps margin.
