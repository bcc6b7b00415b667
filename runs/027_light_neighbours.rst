..
   ==========================================================================
   027_light_neighbours.rst: closing run after the per-queue hold
   ==========================================================================

Run 027: closing run after the per-queue hold
=============================================

Two line-rate cases of one port at the 18-byte load missed 1.84 messages
per core cycle. Beside three ports that each send a short frame every 20 to
60 cycles, the held share was on almost always, because it was set while
any port's quiet count lay between 4 and 62, and the loaded port's entries
grew only to their share. After the four-port load, the lone port could
grow past its share only down to the reserve, and its own takes above the
share gave entries back whenever the pool reached it. The share of a queue
is now held only by a quiet port that holds more than its floor in that
queue, and a queue keeps its reserve only while one of its entries sits at
the floor, or below the share with its port sending (commit 3757077,
specification, sections 7.2 and 7.3). The partition's RTL did not change.
Both levels were built again from synthesis at eight threads in a clean
clone of the main line. The first build of the top failed the project's
clock check, which one flow mend closed.

1 Line-rate runs before and after
---------------------------------

The testbench gained the linelight run (commit ea992b7): one port sends the
18-byte load from reset while each of the other three sends a frame of 1 to
3 messages of 1 to 8 DWs, started 20 to 60 core cycles after the one
before, 0.145 to 0.149 messages per core cycle in all. ``make line-rate``
runs it on seeds 1 to 8 and lineafter4 on seeds 1 to 32 (commit 49ffec3),
72 runs in all. The results before and after the change are given below,
in messages per core cycle at the measured port (in all for the four-port
runs) and the lowest judged port's Gb/s.

==========  ===================================  ===================================
Run         Before (RTL of run 026)              After (commit 3757077)
==========  ===================================  ===================================
linerate    8 of 8 pass, 5.567 to 5.575,         8 of 8 pass, 5.595 to 5.603,
            396.2 Gb/s or more                   398.7 Gb/s or more
linelate    8 of 8 pass, 5.567 to 5.578,         8 of 8 pass, 5.593 to 5.603,
            396.6 Gb/s or more                   398.7 Gb/s or more
linefollow  8 of 8 pass, 1.868 to 1.878          the same, run by run
lineafter2  8 of 8 pass, 1.863 to 1.869          the same, run by run
lineafter4  31 of 32 pass, 1.841 to 1.874,       32 of 32 pass, 1.849 to 1.878,
            seed 20 at 393.7 Gb/s                396.6 Gb/s or more
linelight   0 of 8 pass, 1.558 to 1.673,         8 of 8 pass, 1.864 to 1.878,
            333.9 to 358.9 Gb/s                  400.1 Gb/s or more
==========  ===================================  ===================================

Scratch runs of the bench (not in the repository) gave the rest. lineafter4
on seeds 33 to 96 failed twice before (1.824 messages per core cycle and
391.6 Gb/s on seed 44, 393.8 Gb/s on seed 68) and passed all 64 after,
with 1.854 and 395.4 Gb/s at the lowest. The run after three stopped lone
ports carries 0.615 to 0.688 messages per core cycle on seeds 1 to 8, before
and after, run by run. The one-port 18-byte load from reset gives 1.892
messages per core cycle and the 9-byte load 2.000, as before.

After the four-port load the three stopped ports keep 26 to 34 entries of
each queue, about 29 on average, and none of them sits at its floor. Only
the rule that lets a lone port grow into the reserve there, and that stops
its takes above the share from giving entries back, raises its rate:

- A copy that kept the reserve always but held the share per queue passed
  linelight and failed lineafter4 seed 20 (1.841, 393.7 Gb/s).
- A copy that kept only the take half of the rule failed seed 22 (393.6
  Gb/s), and one that kept only the growth half passed seeds 1 to 32 but
  failed seeds 60, 83 and 90 (391.2 Gb/s at the lowest).
- A hold of any quiet port, as before, fails linelight on every seed.

The reserve stays kept while an entry sits at its floor, so the port after
three stopped lone ports, which starts from its floor, still finds the
reserve that the third port left.

The reference model follows the rules, and three directed credit cases are
new (commit ce8eede): case 36 takes a pool from the share to empty, case 37
shows that a port at its floor holds nothing, and case 38 lets a port grow
past the share beside stopped ports that hold 9 entries in every class.
Each fails on an RTL copy without its rule, and cases 30 to 35 still fail
on copies without theirs.

2 Flow fault
------------

The first build failed the clock check with 60.0 ps of skew within the top
against 60 ps::

    FAIL skew core_clk top   60.0 ps, limit 60  (19093 sinks,
         g_queue[5].u_queue.ring_flit_q[611]$_DFFE_PP_/CLK late against
         g_queue[1].u_queue.out_body_q[213]$_DFFE_PP_/CLK)

Queue 5's latest sinks hung on the fifteen leaves of one level-1 buffer,
every one 4 to 6 ps later than the other leaves of its tree. The ECO's leaf
step had grown each of them to BUFx12f, judged on its own window alone,
and each larger input loaded the shared parent and moved its siblings
later. A trial on that layout read the fifteen leaves at 371.8 to 432.7 ps
with BUFx6f against 373.7 to 437.0 ps with BUFx12f. Each leaf's trial is
now judged over every leaf below its parent (commit 636cf69), as the
ancestors' trials already were. Build 2 ran from the same placement and trees to the same point,
and its leaves end at 366.0 to 432.4 ps with 16 outside the step's window,
against 366.0 to 436.3 ps with 29 outside in build 1.

===========================  ==========  ==========
Figure (flow, check)         Build 1     Build 2
===========================  ==========  ==========
setup, SS (ps)               +23.9       +20.9
hold, FF (ps)                +12.4       +12.2
skew within the top, SS      60.0        55.0
skew across the block, SS    112.1       111.6
cell area (um2)              17,143      17,246
===========================  ==========  ==========

3 Sign-off
----------

The partition was rebuilt from unchanged inputs. Its whole sign-off ran at
commit 08f911e with ``--record`` and passed all 28 checks (SIGNOFF PASS):
setup +30.7 ps at SS, hold +5.2 ps at FF in shift mode, 108.7 mW on the
workload (108.3 mW in run 026), 0.40% and 0.50% drop. Its mutant check
catches 28 of 30 and proves 2 more equivalent (survivors 17 and 29), and 19
of 20 control mutants with the last proved equivalent (survivor 94). A first
whole sign-off at commit 5a4fa3f, stopped once its mutant check had ended,
left mutant 2 (the link side's !frame_lost stuck at 1) surviving: the new credit timing had
moved the errors run's first overflow of port 0's buffer, so every lost
frame's end beat met a full buffer. The errors run now sends, at each port,
a frame whose inner beats find the buffer full while its end beat finds
room (commit 08f911e), and the mutant is caught.

The top's whole sign-off ran at the same commit with ``--record``. When
this record was written it had passed 21 checks, and its mutant check and
drc were still running, the drc with 122 of its 345 windows done after 40
minutes beside the mutant check. The run therefore has no verdict for the
top, and the drc stand-in (``make check-drc-nested``), which reads the
top's drc report, was not run on this layout. The figures of the checks
that had ended are given below against run 026.

===============================  ========  ========
Figure                           Run 026   Run 027
===============================  ========  ========
setup, functional, SS (ps)       +31.0     +18.3
hold, functional, FF (ps)        +10.6     +9.6
hold, shift, FF (ps)             +0.8      +9.6
drop, VDD and VSS (%)            1.66,     1.68,
                                 1.61      1.53
cells, synthesized               80,096    80,496
skew within the top, SS (ps)     57.7      55.0
skew across the block, SS (ps)   113.9     111.6
===============================  ========  ========

The worst setup at SS runs from ``agt3_ready`` into queue 3's output
register, and the worst hold, 9.6 ps at FF in both modes, from queue 5's
input register into the switch. Coverage is 100% of lines and branches,
gate-level simulation passes all 24 runs from random start states, and
every one of the 39 slack items passes. The top's mutant check at the same
commit, run by ``make check`` in the CI dry run, catches 28 of 30 mutants
and proves 1 more equivalent, and catches 19 of 20 control mutants with
the last proved equivalent; the survivors are 15, 30 and 96. The bench
figures are 398.0 Gb/s and 5.580 messages per cycle on the four-port
workload, 400.2 Gb/s and 1.892 on the one-port 18-byte load, and a stalled
queue of 128 flits drained at 0.992 flits per cycle.

4 Checks and hand-off
---------------------

``make checks`` passes on build 2. The clock check reads, at SS with
derates::

    PASS skew core_clk tdx_port                      37.3 ps, limit 60
    PASS skew lnk_clk tdx_port                       30.5 ps, limit 60
    PASS skew core_clk top                           55.0 ps, limit 60
    PASS skew core_clk block                        111.6 ps, limit 120
    PASS insertion core_clk block                   489.0 ps, limit 650
    PASS gate outputs                                 6.8 ps, limit 25

At FF the trunk report reads 58.0 ps within the top, 98.7 ps across the
block and 4.3 ps between the gate outputs. The ten gate enables meet setup
by at least 117.0 ps, flat timing met every path in both modes at SS and
FF, the SLVT share is 13.9% at the top and 17.6% in the partition, and the
bump check passed. The routed equivalence, the shift simulation (16 of 16
and 80 of 80 chains) and the reset simulation pass. ``make handoff`` wrote
and read back every view (24 of 24 steps); its manifest names commit
08f911e, marked dirty for this run's sign-off record and trunk report,
which were not yet committed.

A clean checkout of commit 08f911e ran ``.ci/run`` with an empty HOME in 61
minutes, beside the partition's whole sign-off: all 18 steps passed, and
its final DEF and netlists of both levels equal this run's byte for byte.
No release run was made.

5 ECO steps on this layout
--------------------------

Every ECO step still changes this run's layouts, so none was retired. On
the top, the tree step brought the worst pair of trees from 79.1 to 68.9
ps at SS with derates, the leaf step changed the cells of 145 leaf and tree buffers, and the trunk
step resized one repeater of partition 2's trunk. The repair on extracted
wires then found 32 setup ends short of its 25 ps margin and added 934
hold buffers. The partition's layout was rebuilt from unchanged inputs,
and its ECO added 1,045 hold buffers, as in run 026.

6 Not run or not met
--------------------

The outline goal and the drc 'tool:' row stay open, as in run 026, and the
top's whole sign-off had not ended (section 3). No release run was made. The sign-off's mutant draw changed with the new
lines of the credit unit, so its survivors are not those of run 026.
