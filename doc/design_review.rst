.. ==========================================================================
.. design_review.rst: review findings and their fixes
.. ==========================================================================

============================
Silverside-TDX design review
============================

1 Findings
==========

The plan of Silverside-TDX was reviewed before design work, against the
statement of work alone. The review worked concrete cases through the plan
(area and pin counts, timing budgets across boundaries and corners, clock and
power plans, and the hazards of the design) and kept only the faults that it
could show with a failing case. The plan was then fixed without easing any
requirement. R1 to R9 and M1 to M9 are the findings of that review. R10 to R15
are faults of the fixed plan that were found during the detailed design. Their
fixes changed the architecture and are part of the specification. R16 to R18
were found when the top's control paths were pipelined for timing, which moved
several cycle counts of the credit path, the reset sequence and the core reset.
R19 and R20 were found by line-rate runs of a port that sends after other ports
have stopped or beside ports that send little, and their fixes changed the
credit rules of specification section 7.2.

The findings numbered with C are counterexamples that the protocol models found
in the fixed plan. The models were written alongside the first RTL rather than
before it, so C1 was found after the link side's RTL existed and was then
fixed there. Each broke a property of the models for the plan as written and
held until the design was changed.

Each finding is listed with its failing case, its severity, the fix and what
covers it. Section numbers refer to the Silverside-TDX specification and the
Silverside-TDX interface. A run written +test=NAME is a run of the
self-checking testbench of tdx_top, and the message and grant models are the
protocol models of specification section 14. A run record is named by its
title.

+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| No.   | Failing case                             | Severity | Fix                                | Covered by                     |
+=======+==========================================+==========+====================================+================================+
| R1    | A lane buffer of 16 slots carries at     | Serious  | S = 5L + 4, which is 14 at the     | +test=port, grant model (slot  |
|       | most 3.2 flits per cycle, because a slot |          | chosen L = 2 (specification 6).    | reuse with the walk stalled)   |
|       | is held from the walk in cycle 3 to the  |          |                                    |                                |
|       | grant read in cycle 7. One port with     |          |                                    |                                |
|       | 9-byte messages needs 3.45 to 3.73 flits |          |                                    |                                |
|       | per cycle and falls to about 340 to 365  |          |                                    |                                |
|       | Gb/s.                                    |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R2    | Fixed credits of 10 to 12 per agent and  | Serious  | A floor of F per port, agent and   | message model, +test=workload, |
|       | class last 33 ns at 0.3 messages per ns, |          | class and a shared pool per queue. | +test=port, +test=order (one   |
|       | against a credit loop of about 78 ns     |          | The 50 ns partner loop is stated   | agent stalled)                 |
|       | with a 50 ns partner. A lone port stalls |          | and used by the testbench's        |                                |
|       | at about 42% of line rate.               |          | partner (specification 7.2, 7.3).  |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R3    | A queue gate closes with a grant in      | Serious  | A queue is idle only when it is    | +test=gating (single messages  |
|       | flight. The grant wakes it for one       |          | empty and an ungated count of its  | to idle queues at every        |
|       | cycle, the queue is still empty in the   |          | grants in flight is zero           | GATE_HOLDOFF, 0 included),     |
|       | next, and the bank write of the flit     |          | (specification 9.2).               | grant model                    |
|       | gets no clock edge. The flit and its     |          |                                    |                                |
|       | credit are lost.                         |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R4    | Four drops in one beat move a Gray       | Serious  | A pending count drains one credit  | +test=drops (drop bursts to a  |
|       | credit count by four codes in one cycle. |          | per core cycle into the Gray       | disabled agent during takes,   |
|       | The link side can decode a count that    |          | count, for takes, drops and growth | then re-enabled)               |
|       | went backwards, return 2^n - 1 credits   |          | alike (specification 7.2).         |                                |
|       | and let the queue overflow later.        |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R5    | A commit pointer that jumps a whole      | Serious  | The crossing commit pointer steps  | +test=errors (LCRC errors in   |
|       | frame changes several Gray bits at once. |          | one beat per lnk_clk cycle         | back-to-back long frames),     |
|       | The core side can sample a wrong pointer |          | (specification 3.2).               | message model                  |
|       | and read beats of a following frame that |          |                                    |                                |
|       | later fails.                             |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R6    | A link reset alone clears the link-side  | Serious  | Pointers are reset only by the     | +test=resets (each link reset  |
|       | pointers but not the core-side read      |          | core reset, and a link reset       | alone in mid-traffic at        |
|       | pointer or the credit counts. The core   |          | freezes the commit pointer. The    | minimum length, first beat as  |
|       | side reads stale beats and the fresh     |          | top stops grants, waits, flushes   | soon as crd_beat allows, reset |
|       | credits overfill a queue.                |          | the core side and the credits, and | sweeps), message model, grant  |
|       |                                          |          | holds the link side until the      | model                          |
|       |                                          |          | flush is done (specification 3.2,  |                                |
|       |                                          |          | 10.2).                             |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R7    | A core reset alone lets the link sides   | Serious  | core_rst_n is part of every link   | +test=resets (core reset alone |
|       | go on acking frames. Messages repeat     |          | reset, forces all ten gates on and | in mid-traffic, all resets     |
|       | afterwards, credit counts go backwards,  |          | holds the agt outputs not valid    | together, unknown values       |
|       | and gated regions see no clock edge for  |          | (specification 10.1).              | checked at the outputs),       |
|       | their synchronous resets.                |          |                                    | message model                  |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R8    | A clock budget without OCV. 250 ps of    | Serious  | Budgets count 5% OCV on unshared   | trunk report, skew and         |
|       | trunk and a 40 ps gate unshared between  |          | paths: 130 ps of trunk, 40 ps of   | gate-match checks at the slow  |
|       | gate outputs give 29 ps of derate alone, |          | gate, 130 ps of region tree, 360   | corner with derates (make      |
|       | over the 25 ps match, and pairs in the   |          | ps of insertion (specification     | checks). Not met on the built  |
|       | top reach 79 ps against 60 ps.           |          | 9.4).                              | top (Run 010, Run 011)         |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R9    | Stacked banks leave about 2,750 tracks   | Serious  | A clear band of about 50 um under  | Run 002: bank arrangement of   |
|       | for the 2,000 wires of each cut between  |          | the banks. The global-route trial  | the top region                 |
|       | the merges, about 81% with the M6        |          | chose one row of twelve banks,     |                                |
|       | straps, which overflows.                 |          | with 11,369 overflow against       |                                |
|       |                                          |          | 49,627 for R90 stacks              |                                |
|       |                                          |          | (specification 12.3).              |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R10   | An entry taken from the pool at a        | Serious  | Growth on announcement up to       | message model (growth and      |
|       | message goes back to the pool at its     |          | CRD_WINDOW. A take returns an      | reclaim), +test=port,          |
|       | take without a credit, so the partner's  |          | entry to the pool only when its    | +test=workload, make line-rate |
|       | window never grows beyond the floor.     |          | port is quiet, above the share     |                                |
|       |                                          |          | with the pool at its reserve where |                                |
|       |                                          |          | the queue keeps one, or below      |                                |
|       |                                          |          | CRD_RECLAIM (specification 7.2).   |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R11   | A link reset of an idle port whose gate  | Serious  | The top synchronizes the reset     | +test=resets (link reset of an |
|       | is closed waits for an acknowledge from  |          | request itself and forces the      | idle, gated port)              |
|       | a partition that gets no clock edge, and |          | port's gate on during the flush    |                                |
|       | hangs.                                   |          | (specification 10.2).              |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R12   | A port reset between a grant and its     | Serious  | No grants to the port from STOP    | +test=resets (link reset       |
|       | bank write flushes the lane buffer under |          | until IDLE. STOP waits 6 cycles,   | between a grant and its write, |
|       | the grant, and the queue writes a flit   |          | the 5-cycle grant-to-write delay   | reset sweeps), grant model     |
|       | that is not there.                       |          | and the cycle in which the write   | (flush sees every write)       |
|       |                                          |          | is counted, before the flush       |                                |
|       |                                          |          | (specification 10.2).              |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R13   | A replayed beat takes buffer space       | Serious  | Every beat, replays included,      | +test=errors (replays with     |
|       | again, while a replayed message is       |          | spends a beat credit. A message    | credits checked at             |
|       | counted by the block once. One replay    |          | spends its credit on its first     | quiescence), message model     |
|       | rule for both credits either overfills   |          | transmission only (interface 2.3). |                                |
|       | the buffer or leaks message credits.     |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R14   | Frames held to DW 0 of a beat carry at   | Serious  | Frames start at any DW, with at    | +test=workload, +test=port     |
|       | most 134/144 of 400 Gb/s, which is 372   |          | most one end and one start in a    |                                |
|       | Gb/s and below the 394 Gb/s line rate.   |          | beat. The throughput figures count |                                |
|       |                                          |          | the messages that the agents take  |                                |
|       |                                          |          | (specification 2.1, 5.1, 5.2).     |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R15   | Each agent reads one FIFO for all        | Serious  | An agent must take any offered     | message model (agents take any |
|       | classes. An agent that waits for a       |          | flit without depending on a later  | offered flit), +test=order     |
|       | response before taking a request can     |          | one and store requests itself      | (one agent stalled while       |
|       | wait forever on a response queued behind |          | (interface 3).                     | responses flow to others)      |
|       | that request.                            |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R16   | The pipelined credit path steps each     | Minor    | None. Growth goes on below         | +test=workload for the four-   |
|       | Gray count two cycles after its pending  |          | CRD_RECLAIM, so a lone port can    | port load. No run covers the   |
|       | count and registers takes twice, so an   |          | hold up to CRD_WINDOW = 14         | one-port load at four lanes.   |
|       | entry serves one message per 88.1 ns     |          | entries, and at L = 2 a port needs |                                |
|       | loop. A lone port at the one-port load   |          | at most 13.6 (specification 7.3).  |                                |
|       | of L = 4 needs 25.6 entries per window.  |          |                                    |                                |
|       | With the pool held at CRD_RECLAIM, F = 4 |          |                                    |                                |
|       | leaves 25.3, which would hold the port   |          |                                    |                                |
|       | to about 99% of line rate.               |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R17   | The Gray counts restart two cycles after | Serious  | WAIT lasts at least 6 cycles,      | +test=resets (link reset       |
|       | the credit flush starts. A WAIT of 4     |          | which keeps hold_p 5 core cycles   | sweeps, credits checked at     |
|       | cycles would release hold_p 3 core       |          | after the restart (specification   | quiescence)                    |
|       | cycles after the restart, and the link   |          | 10.2).                             |                                |
|       | side could load crd_msg 3.41 ns after    |          |                                    |                                |
|       | it, before its synchronizers hold the    |          |                                    |                                |
|       | restarted counts (3.84 ns). The partner  |          |                                    |                                |
|       | would then see credits from before the   |          |                                    |                                |
|       | reset.                                   |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R18   | The core reset reaches each region       | Minor    | The minimum length of core_rst_n   | +test=resets (core reset alone |
|       | through a register copy, so a closed     |          | is 9 core cycles (specification    | in mid-traffic, all resets     |
|       | gate is forced open at the second core   |          | 10.3, interface 6). The release    | together). The runs still      |
|       | edge and the read pointer is reset at    |          | delays of the synchronizers, which | apply 8 cycles.                |
|       | the third (2.13 ns). Its way to the link |          | are not counted, already covered   |                                |
|       | side then takes up to 3.84 ns, 5.97 ns   |          | the shortfall.                     |                                |
|       | in all, which a core reset of 8 cycles   |          |                                    |                                |
|       | (5.67 ns) does not cover.                |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R19   | A port that stops sending keeps every    | Serious  | A take of a port that has made no  | make line-rate (lineafter2 on  |
|       | entry that it held, because the takes of |          | announcement for 2 cycles returns  | seeds 1 to 8, lineafter4 on    |
|       | its last flits give their entries back   |          | its entry to the pool, and no      | seeds 1 to 32), message model  |
|       | to its partner. After two lone ports at  |          | entry of a queue grows past its    | (any take above the floor may  |
|       | the 18-byte load have stopped, a third   |          | share while a port that holds more | return its entry)              |
|       | finds only its floor and 2 entries of    |          | than its floor there has just gone |                                |
|       | each queue and carries 0.82 messages per |          | quiet (R20). F = 2 and CRD_WINDOW  |                                |
|       | cycle. After the four-port load has      |          | resets to 14 (specification 7.2 to |                                |
|       | stopped, a lone port carries 1.55 to     |          | 7.4).                              |                                |
|       | 1.64.                                    |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R20   | The held share, set while any port had   | Serious  | Only a quiet port that holds more  | make line-rate (linelight on   |
|       | been quiet for 4 to 62 cycles, stays on  |          | than its floor in a queue holds    | seeds 1 to 8, lineafter4 on    |
|       | almost always while other ports send a   |          | growth there. A queue keeps its    | seeds 1 to 32), directed       |
|       | short frame every 20 to 60 cycles, so a  |          | reserve only while an entry sits   | credit cases 36 to 38          |
|       | port at the 18-byte load grows only to   |          | at its floor or below its share    | (+test=cases)                  |
|       | its share and carries 1.56 to 1.67       |          | with its port sending, and         |                                |
|       | messages per cycle. After the four-port  |          | otherwise lets growth past the     |                                |
|       | load, a lone port grows past its share   |          | share empty the pool               |                                |
|       | only down to the reserve, which its own  |          | (specification 7.2, 7.3).          |                                |
|       | takes above the share keep refilling,    |          |                                    |                                |
|       | and reads 393.7 Gb/s on one run.         |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| C1    | A link reset returns the write pointer   | Serious  | The link reset freezes the Gray    | message model, +test=resets    |
|       | to the commit target while the crossing  |          | commit pointer and returns the     | (link resets swept over the    |
|       | commit pointer keeps stepping. Committed |          | write pointer and commit target to | transfer of a frame)           |
|       | beats that it had not yet passed reach   |          | it. Committed beats not yet passed |                                |
|       | the core side after the flush, whose     |          | are lost with the link             |                                |
|       | credit flush has already returned their  |          | (specification 3.2).               |                                |
|       | credits.                                 |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| C2    | The flush takes the core side's copy of  | Serious  | The request synchronizer and the   | message model, +test=resets    |
|       | the commit pointer before the            |          | stop wait put at least 8 core      | (reset sweeps)                 |
|       | synchronizer holds the frozen value, and |          | cycles between the pin and the     |                                |
|       | committed beats appear behind the flush. |          | flush, more than the commit        |                                |
|       |                                          |          | synchronizer needs (specification  |                                |
|       |                                          |          | 10.2).                             |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| C3    | A replay that the partner's timer        | Minor    | None in the design. The partner    | message model, +test=errors    |
|       | starts while the bad copy is unresolved  |          | model in the bench replays from    | (a replay of a duplicate       |
|       | is rolled back with it, and behind a     |          | ack_seq, and the expected frame    | followed by the expected       |
|       | duplicate no nak is sent, so the         |          | is accepted without a timer        | frame)                         |
|       | expected frame waits for the timer.      |          | (specification 3.2).               |                                |
|       | This costs throughput only.              |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| C4    | A grant issued in FLUSH reaches the lane | Serious  | No grants to the port from STOP    | grant model, +test=resets      |
|       | buffer under flush and meets no flit.    |          | until the sequence returns to IDLE | (reset sweeps)                 |
|       |                                          |          | (specification 10.2).              |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| C5    | A flush of one cycle leaves an           | Serious  | FLUSH lasts 2 cycles               | grant model, +test=resets      |
|       | announcement in the top-edge register,   |          | (specification 10.2).              | (link reset while the port     |
|       | which is counted and granted after the   |          |                                    | announces)                     |
|       | flush against an empty lane buffer.      |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| C6    | Allocator counts cleared in the first    | Serious  | The counts are cleared in both     | grant model, +test=resets      |
|       | flush cycle only keep the announcement   |          | flush cycles (specification 10.2). | (link reset while the port     |
|       | that the top-edge register passes on in  |          |                                    | announces)                     |
|       | the second cycle.                        |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| C7    | A stop wait of 4 cycles lets a grant     | Serious  | STOP lasts the full grant-to-write | grant model, +test=resets      |
|       | issued just before the stop write its    |          | delay, 6 cycles as built, so the   | (link reset while the port     |
|       | flit in the first FLUSH cycle, after     |          | credit flush sees every write      | announces)                     |
|       | the credit flush has counted the queue.  |          | (specification 10.2).              |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| C8    | A queue idle term without the grants in  | Serious  | The idle term holds the ungated    | grant model, +test=gating      |
|       | flight lets the gate close between a     |          | count of grants in flight. The     | (single messages to idle       |
|       | grant and its write at a holdoff of 0 or |          | grant's wake term alone does not   | queues at every GATE_HOLDOFF,  |
|       | 1, and the write finds the clock off.    |          | suffice and is margin              | 0 included)                    |
|       |                                          |          | (specification 9.2).               |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M1    | On a full queue, writes on alternate     | Minor    | Both banks read in a cycle without | +test=queue (a stalled queue   |
|       | cycles with write priority hold reads to |          | a write, and a four-flit prefetch  | filled to its 128 entries by   |
|       | one every other cycle, so a backlog      |          | buffer drives the port             | single messages from each port |
|       | never drains.                            |          | (specification 3.4).               | in turn, then drained at 0.99  |
|       |                                          |          |                                    | flits per cycle while writes   |
|       |                                          |          |                                    | come every other cycle)        |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M2    | An 8-DW message fills the bank word and  | Minor    | The source port is kept in flops   | tag checks of every run        |
|       | leaves no room for the tag's source      |          | per entry and the tag count is     |                                |
|       | port.                                    |          | assigned at the read side          |                                |
|       |                                          |          | (specification 3.4).               |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M3    | The plan gave 1.79 core cycles per beat, | Minor    | Corrected (specification 5.1).     | none needed                    |
|       | where 721.9/393.8 is 1.83.               |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M4    | A message to agent 6 or 7 has no credit  | Minor    | Such a message holds no credit and | +test=errors (bad agents),     |
|       | count to return to.                      |          | returns none (specification 2.5).  | +test=cases                    |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M5    | A frame without its end never commits or | Minor    | A frame without its end within 134 | +test=errors (missing end      |
|       | rolls back and holds the buffer.         |          | DWs, or with a start marker before | marker), +test=cases           |
|       |                                          |          | its end, is aborted, rolled back   |                                |
|       |                                          |          | and nakked (specification 2.1,     |                                |
|       |                                          |          | 2.2).                              |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M6    | A partition whose idle ignores its       | Minor    | A pending configuration write      | +test=drops (a write just      |
|       | configuration output can freeze a write  |          | keeps the partition from idle      | before its port goes idle)     |
|       | under a closed gate and repeat it.       |          | (specification 9.2).               |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M7    | A beat with more than L messages sends   | Minor    | Crossbar in one stage. A wait for  | +test=order (latency on beats  |
|       | its second lane group one cycle later,   |          | a lane counts as contention        | with more than L messages),    |
|       | so the 11-cycle bound holds only if the  |          | (specification 4).                 | 17.454 ns against the bound of |
|       | first group is written by cycle 10.      |          |                                    | 18.453 ns                      |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M8    | All pins of the 64 x 64 macro lie on one | Minor    | The macros are flipped with their  | placement picture and          |
|       | 28 um edge with wclk and rclk side by    |          | read pins toward the core side,    | partition timing (Run 003:     |
|       | side, so the macro row cannot split the  |          | and both clocks reach the pin      | both levels placed at L = 2)   |
|       | two clocks cleanly.                      |          | channel (specification 12.2).      |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M9    | About 7,700 SRAM input pins with 50 ps   | Minor    | Counted in the estimates. The      | cell counts at first synthesis |
|       | hold need hold buffers that the          |          | banks are clocked about 40 ps      | (Run 001); the built banks lie |
|       | estimates left out.                      |          | ahead of their input registers     | 12.8 to 23.6 ps ahead (Run 011)|
|       |                                          |          | (specification 9.4).               |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+

1.1 Review of the clock structure
---------------------------------

The core clock structure of specification section 9 was redone with the ten
gates at the root, each driving a trunk of its own (run record "Run 014:
gates at the root, and the bank arrangements that fit the outline goal").
Its plan and budget were reviewed against the statement of work and the
specification alone, before the layout was built. The findings K1 to K13
are listed below with what became of each. The built figures are those of
the trunk report of run 017.

===  ========  ==================================================  ==================================================
No.  Severity  Finding                                             Disposition
===  ========  ==================================================  ==================================================
K1   Must fix  The trunk lengths of the budget come from the       Open in the budget text. The built layout keeps
               planned 920 um outline. From the entry, P0's and    the placed outline, and skew across the block is
               P3's pins lie at least 411 um away, so skew         113.9 ps against 120 ps (run 026), inside the
               across the block comes to 103 to 128 ps.            limit but short of the 100 ps aim.
K2   Must fix  Skew within the top keeps 2 ps of margin (33 ps     Met at SS in run 026: 57.7 ps (63.5 ps at FF)
               of OCV and 25 ps nominal), and none once the        against 60 ps, after the top's ECO re-aims the
               longer trunks of K1 are counted.                    trees and brings their leaves into one window
                                                                   on extracted wires (runs 020 and 021); 67.7 ps
                                                                   in runs 017 and 019.
K3   Should    The lane buses between the levels see up to 81 ps   Held by timing, not by a budget: flat timing
     fix       of skew with OCV, not about 25 ps, in both          meets every path in both modes at SS and FF in
               directions.                                         run 017.
K4   Should    The budget covers the slow corner only, while       The trunk report gives both corners (run 017);
     fix       hold binds at FF.                                   flat hold at FF is met.
K5   Should    Dropping the bank lead is right for setup, but      The banks lie level with their queues' registers
     fix       bank-input hold without the lead is not shown.      (0.6 ps) in run 017, and sign-off hold is met on
                                                                   the banks' pins.
K6   Should    Idle terms, wake, the partition's tick and the      The enable registers stand beside their gates
     fix       reset copy now travel 200 to 450 um to the gates.   (specification 9.1). Every gate enable meets
                                                                   setup and hold at SS and FF (own gate check,
                                                                   run 017), and the cycle counts of section 10.1
                                                                   are unchanged.
K7   Note      The enable setup budget (267 ps) is sound.          None needed.
K8   Should    The statement of work describes one trunk with      Stated in specification 9.1: the gates at the
     fix       the ten gates on it; the plan has eleven trunks.    root meet the gate match by construction, and a
                                                                   closed gate stops its whole trunk.
K9   Note      Small sums of the budget table are off (insertion   Kept as an estimate; the trunk report gives the
               438 against 439 ps, a partition's spread 22 ps).    built figures.
K10  Note      No slew limit, repeater spacing or shielding is     The trunks ask for double spacing at minimum
               stated for the trunks beside the lane buses.        width; no shield is drawn. Open.
K11  Note      The power of the gated trunks is negligible.        None needed.
K12  Note      Top chains that hop between gates see up to 58 ps   Shift hold is met at FF in flat timing and at
               of skew at SS in shift mode.                        sign-off (run 017).
K13  Note      Sections 8, 11 and 12.3 still describe the old      Sections 9.1 and 11 follow the new structure
               branch and scan clock.                              since run 016. Section 12.3 does not place the
                                                                   gate row.
===  ========  ==================================================  ==================================================

2 Results not met
=================

Two measured results missed their targets, and one still does. They are
listed below with the runs that measure them.

==========================  ========================  ========================  ======================
Result                      Target                    Measured                  State
==========================  ========================  ========================  ======================
skew within the top         60 ps                     80.9 ps (Run 013);        met since Run 022, by
                                                      67.7 ps (Run 017);        the top's tree ECO on
                                                      57.7 ps (Run 026)         extracted wires
block outline               153,000 um2               164,780 um2 (Run 013);    not met, no routable
                                                      163,666 um2 (Run 026)     arrangement of the
                                                                                banks fits (Run 014)
==========================  ========================  ========================  ======================

The ten gate outputs, 50.5 ps apart with derates in Run 013, lie 6.6 ps
apart in Run 017 with the gates at the root.

Shift-mode hold in flat timing, which Run 011 read 362.0 ps short at SS from
the scan inputs into the partitions' link-clock chains, is met since Run
013. Each partition's link side shifts on its gate's output, through the
link clock mux in front of its lnk_clk pin in the top, and the top's flow
mends those inputs through the partition's one view of each corner.

The one-port target is set at 18-byte messages for L = 2 (specification 1 and
5.1), and +test=port18 meets it with 1.892 messages per core cycle (400.2
Gb/s). The 9-byte run delivers 2.000 messages per core cycle, the limit of two
lanes, against the 3.71 that a port at line rate with 9-byte messages brings,
so the lane count limits it. The four-port run delivers 5.580 messages per core cycle
against 5.52, and every port keeps its share of each queue whichever port starts
first (specification 7.3). The latency
bound of specification section 4 is met. The order run measures 17.454 ns with
the gate open, against 18.453 ns, and 17.851 ns with it closed, against 19.871
ns, and the probe bench
finds every first lane group written 11 cycles after the read of its beat and
every second group 12 cycles after it.
