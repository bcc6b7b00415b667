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
fixes changed the architecture and are part of the specification.

Each finding is listed with its failing case, its severity, the fix and what
covers it. Section numbers refer to the Silverside-TDX specification and the
Silverside-TDX interface. A run written +test=NAME is a run of the
self-checking testbench of tdx_top, and the message and grant models are the
protocol models of specification section 14.

+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| No.   | Failing case                             | Severity | Fix                                | Covered by                     |
+=======+==========================================+==========+====================================+================================+
| R1    | A lane buffer of 16 slots carries at     | Serious  | S = 5L + 4, 24 at L = 4            | +test=port, grant model (slot  |
|       | most 3.2 flits per cycle, because a slot |          | (specification 6).                 | reuse)                         |
|       | is held from the walk in cycle 3 to the  |          |                                    |                                |
|       | grant read in cycle 7. One port with     |          |                                    |                                |
|       | 9-byte messages needs 3.45 to 3.73 flits |          |                                    |                                |
|       | per cycle and falls to about 340 to 365  |          |                                    |                                |
|       | Gb/s.                                    |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R2    | Fixed credits of 10 to 12 per agent and  | Serious  | A floor of F per port, agent and   | message model, +test=workload, |
|       | class last 33 ns at 0.3 messages per ns, |          | class and a shared pool per queue. | +test=port, +test=order (one   |
|       | against a credit loop of about 78 ns     |          | The 50 ns partner loop is stated   | agent stalled)                 |
|       | with a 50 ns partner. A lone port stalls |          | and used by the bench's partner    |                                |
|       | at about 42% of line rate.               |          | (specification 7.2, 7.3).          |                                |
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
| R5    | A commit pointer that jumps a whole      | Serious  | The crossing commit pointer steps  | +test=errors (back-to-back     |
|       | frame changes several Gray bits at once. |          | one beat per lnk_clk cycle         | 9-beat frames with an LCRC     |
|       | The core side can sample a wrong pointer |          | (specification 3.2).               | error in the next)             |
|       | and read beats of a following frame that |          |                                    |                                |
|       | later fails.                             |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R6    | A link reset alone clears the link-side  | Serious  | Pointers are reset only by the     | +test=resets (each link reset  |
|       | pointers but not the core-side read      |          | core reset. The top stops grants,  | alone in mid-traffic at        |
|       | pointer or the credit counts. The core   |          | waits, flushes the core side and   | minimum length, access in the  |
|       | side reads stale beats and the fresh     |          | the credits, and holds the link    | first cycle after), message    |
|       | credits overfill a queue.                |          | side until the flush is done       | model                          |
|       |                                          |          | (specification 10.2).              |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R7    | A core reset alone lets the link sides   | Serious  | core_rst_n is part of every link   | +test=resets (core reset alone |
|       | go on acking frames. Messages repeat     |          | reset, forces all ten gates on and | in mid-traffic, all resets     |
|       | afterwards, credit counts go backwards,  |          | holds the agt outputs not valid    | together from a random start   |
|       | and gated regions see no clock edge for  |          | (specification 10.1).              | state), four-state reset       |
|       | their synchronous resets.                |          |                                    | simulation                     |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R8    | A clock budget without OCV. 250 ps of    | Serious  | Budgets count 5% OCV on unshared   | trunk report, skew and gate-   |
|       | trunk and a 40 ps gate unshared between  |          | paths: 130 ps of trunk, 40 ps of   | match scripts at the slow      |
|       | gate outputs give 29 ps of derate alone, |          | gate, 130 ps of region tree, 360   | corner with derates            |
|       | over the 25 ps match, and pairs in the   |          | ps of insertion (specification     |                                |
|       | top reach 79 ps against 60 ps.           |          | 9.4).                              |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R9    | Stacked banks leave about 2,750 tracks   | Serious  | A clear band of about 50 um under  | global-route congestion of the |
|       | for the 2,000 wires of each cut between  |          | the banks, with R90 stacks or one  | top region                     |
|       | the merges, about 81% with the M6        |          | row of twelve banks. A global-     |                                |
|       | straps, which overflows.                 |          | route trial decides (specification |                                |
|       |                                          |          | 12.3).                             |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R10   | An entry taken from the pool at a        | Serious  | Growth on announcement up to       | message model, +test=port,     |
|       | message goes back to the pool at its     |          | CRD_WINDOW. A take returns an      | +test=workload                 |
|       | take without a credit, so the partner's  |          | entry to the pool only while the   |                                |
|       | window never grows beyond the floor.     |          | pool is below CRD_RECLAIM          |                                |
|       |                                          |          | (specification 7.2).               |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R11   | A link reset of an idle port whose gate  | Serious  | The top synchronizes the reset     | +test=resets (link reset of an |
|       | is closed waits for an acknowledge from  |          | request itself and forces the      | idle, gated port), message     |
|       | a partition that gets no clock edge, and |          | port's gate on during the flush    | model                          |
|       | hangs.                                   |          | (specification 10.2).              |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R12   | A port reset between a grant and its     | Serious  | The top stops grants to the port   | +test=resets (link reset       |
|       | bank write flushes the lane buffer under |          | and waits the 5-cycle grant-to-    | between a grant and its        |
|       | the grant, and the queue writes a flit   |          | write delay before the flush       | write), grant model            |
|       | that is not there.                       |          | (specification 10.2).              |                                |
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
|       |                                          |          | frame DWs only (specification 2.1, |                                |
|       |                                          |          | 5.2).                              |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| R15   | Each agent reads one FIFO for all        | Serious  | An agent must take any offered     | message model, +test=order     |
|       | classes. An agent that waits for a       |          | flit without depending on a later  | (one agent stalled while       |
|       | response before taking a request can     |          | one and store requests itself      | responses flow to others)      |
|       | wait forever on a response queued behind |          | (interface 3).                     |                                |
|       | that request.                            |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M1    | On a full queue, writes on alternate     | Minor    | Both banks read in a cycle without | +test=queue (full queue        |
|       | cycles with write priority hold reads to |          | a write, and a four-flit prefetch  | drained while writes come      |
|       | one every other cycle, so a backlog      |          | buffer drives the port             | every other cycle)             |
|       | never drains.                            |          | (specification 3.4).               |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M2    | An 8-DW message fills the bank word and  | Minor    | The source port is kept in flops   | tag checks of every run        |
|       | leaves no room for the tag's source      |          | per entry and the tag count is     |                                |
|       | port.                                    |          | rebuilt at the read side           |                                |
|       |                                          |          | (specification 3.4).               |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M3    | The plan gave 1.79 core cycles per beat, | Minor    | Corrected (specification 5.1).     | none needed                    |
|       | where 721.9/393.8 is 1.83.               |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M4    | A message to agent 6 or 7 has no credit  | Minor    | Such a message holds no credit and | +test=errors (bad agents)      |
|       | count to return to.                      |          | returns none (specification 2.5).  |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M5    | A frame without its end never commits or | Minor    | A frame without its end within 134 | +test=errors (missing end      |
|       | rolls back and holds the buffer.         |          | DWs is aborted, rolled back and    | marker)                        |
|       |                                          |          | nakked (specification 2.2).        |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M6    | A partition whose idle ignores its       | Minor    | A pending configuration write      | +test=gating (configuration    |
|       | configuration output can freeze a write  |          | keeps the partition from idle      | writes just before the port    |
|       | under a closed gate and repeat it.       |          | (specification 9.2).               | goes idle)                     |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M7    | A beat with more than L messages sends   | Minor    | Crossbar in one stage. A wait for  | +test=order (latency on beats  |
|       | its second lane group one cycle later,   |          | a lane counts as contention        | with more than L messages)     |
|       | so the 11-cycle bound holds only if the  |          | (specification 4).                 |                                |
|       | first group is written by cycle 10.      |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M8    | All pins of the 64 x 64 macro lie on one | Minor    | The macros are flipped with their  | placement picture and          |
|       | 28 um edge with wclk and rclk side by    |          | read pins toward the core side,    | partition timing               |
|       | side, so the macro row cannot split the  |          | and both clocks reach the pin      |                                |
|       | two clocks cleanly.                      |          | channel (specification 12.2).      |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| M9    | About 7,700 SRAM input pins with 50 ps   | Minor    | Counted in the estimates. The      | cell count at first synthesis  |
|       | hold need hold buffers that the          |          | banks are clocked about 40 ps      | and after hold repair          |
|       | estimates left out.                      |          | ahead of their input registers     |                                |
|       |                                          |          | (specification 9.4).               |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
