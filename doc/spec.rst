.. ==========================================================================
.. spec.rst: Silverside-TDX specification
.. ==========================================================================

============================
Silverside-TDX specification
============================

1 Design
========

Silverside-TDX is the receive-side transaction demultiplexer of a four-port
CCIX extended-speed-mode coherent accelerator interface, built in ASAP7 for a
1.41 GHz core clock. Each of the four links delivers frames as 512-bit beats on
its own 781.25 MHz clock. The block checks the LCRC and sequence number of each
frame and holds the frame in a receive buffer until it is known to be good. The
frame then crosses into the core clock, where the payload of each coherence TLP
is cut into messages. Each message is delivered as one 32-byte flit to one of
six agent queues, which the agents read at the north edge. Acknowledgements and
credits return to each link partner at the south edge.

The block has two levels. The port partition ``tdx_port`` is hardened once and
placed four times (``u_port0`` to ``u_port3``). The top ``tdx_top`` contains
the switch, the allocator, the agent queues, the credit accounting, the
configuration registers, the clock trunk with its gates, and all block ports.

The sizes below are constants of package ``tdx_pkg``. Both levels take them
from the package, and the top instantiates the partition without parameter
overrides.

=========  =======  ====================================================
Name       Value    Meaning
=========  =======  ====================================================
LANES (L)  2        message lanes per port, allowed range 2 to 5
SLOTS (S)  14       lane buffer slots per port, 5L + 4 (section 6)
FLOOR (F)  4        credits per port, agent and class that stay assigned
AGENTS     6        agent queues 0 to 5
CLASSES    3        REQ = 0, SNP = 1, RSP = 2
QDEPTH     128      flits per agent queue (two 64 x 256 banks)
RXBEATS    64       beats per receive buffer (eight 64 x 64 macros)
PSCAN      16       scan chains per partition
TSCAN      16       scan chains of the top's logic (80 scan ports in all)
=========  =======  ====================================================

L was fixed from the first synthesis counts, which the run record "Run 001:
first synthesis and the choice of L" gives for the same RTL at each value. They
are listed below in cells.

===  ========  =======  ==============================
L    tdx_port  tdx_top  Four partitions and the top
===  ========  =======  ==============================
2    67,159    76,897   345,533
3    86,095    82,483   426,863
4    108,552   86,715   520,923
===  ========  =======  ==============================

The plan asked for about 66,000 instances per partition and 35,000 at the top,
about 300,000 in all. At L = 4 the partition reached about the largest size
that sign-off handles for one level. L = 2 comes nearest the plan, so L = 2 was
chosen. The RTL with the link reset fixes gives 69,807 cells per partition
and 75,029 at the top (354,257 in all).

Two lanes hold the line rate of one port only for messages of 18 bytes or
more (section 5.1), so at L = 2 the one-port target is set at an 18-byte mean.
The one-port run delivers 1.895 messages per core cycle at 18 bytes (399.5
Gb/s) and the four-port run 5.548 at 24 bytes (394.7 Gb/s at the lowest port),
against 1.84 and 5.52 (394 Gb/s). At 9 bytes one port is held to the lane
limit of 2 messages per core cycle, which is the target of L = 4 and not a
target at L = 2.

2 Formats
=========

2.1 Beat and receive stream
---------------------------

A beat is 16 DWs of 32 bits, with DW i in bits 32i+31:32i. A port receives at
most one beat per ``lnk_clk`` cycle and has no backpressure. The markers that
come with each beat are listed here.

==========  =====  =========================================================
Signal      Width  Meaning
==========  =====  =========================================================
rx_valid    1      a beat is present in this cycle
rx_sop      1      a frame starts in this beat, at DW rx_start
rx_start    4      index of the first DW of the starting frame
rx_eop      1      a frame ends in this beat, at DW rx_end
rx_end      4      index of the last DW (the LCRC DW) of the ending frame
rx_data     512    the 16 DWs of the beat
==========  =====  =========================================================

A beat holds the end of at most one frame and the start of at most one frame.
When rx_sop and rx_eop are both set and a frame is open, the open frame ends at
rx_end and the new frame starts at rx_start, which is greater than rx_end. When
both are set and no frame is open, the beat holds one whole frame from rx_start
to rx_end. DWs outside frames are idle and are ignored.

The partner must keep to these rules. A stream that breaks them is handled as
follows:

- An end marker with no open frame is ignored.
- A start marker in a beat without an end marker, while a frame is open,
  aborts the open frame, and the new frame starts.
- A beat with both markers and rx_start <= rx_end that finds a frame open
  drops the open frame and the frame in the beat, because an end marker was
  lost.
- A beat with both markers and rx_start > rx_end that finds no frame open
  ignores the end marker, and the new frame starts.
- A beat that finds the receive buffer full fails its frame.

Frames are packed back to back at any DW. Section 5.2 shows why a frame may not
be held to DW 0.

2.2 Frame
---------

A frame is 6 to 134 DWs long. Its layout is given in the next table.

=========  ==========================================================
DW         Content
=========  ==========================================================
F0         [11:0] sequence number, [31:12] zero
H0         [31:24] TLP type, 8'h74 for a vendor-defined message with data,
           [23:0] ignored
H1         [15:0] vendor ID, [31:16] ignored
H2, H3     reserved, passed unchecked
payload    0 to 128 DWs, from frame DW 5 to the DW before the LCRC
LCRC       CRC-32 of F0 to the last payload DW (section 2.3)
=========  ==========================================================

A frame whose end has not arrived within 134 DWs of its start is aborted. An
aborted frame, and a frame that ends shorter than 6 or longer than 134 DWs, is
rolled back and nakked like a frame that fails its LCRC.

2.3 LCRC
--------

The LCRC is CRC-32 with polynomial 04C11DB7 and initial value 0, without
reflection and without final inversion. It runs over F0 to the last payload DW,
F0 first, each DW fed from bit 31 down to bit 0. Because the initial value is
0, the CRC register run over a good frame including its LCRC DW ends at zero,
and zero DWs before or after the frame do not change that. The check therefore
masks the DWs outside the frame to zero and tests the residue after the frame's
last beat.

2.4 TLP kinds
-------------

The header decides how the payload is used, as the next table shows. Package
constants COH_VENDOR and CFG_VENDOR hold the two vendor IDs.

========================================  ===========================================
Header                                    Kind and use of the payload
========================================  ===========================================
H0[31:24] = 8'h74, H1[15:0] = 16'h1E2C    coherence TLP, payload walked for messages
H0[31:24] = 8'h74, H1[15:0] = 16'h7D5A    configuration TLP, payload read as writes
any other                                 good at link level and acked, payload skipped
========================================  ===========================================

2.5 Coherence message
---------------------

A message starts on a DW. Its first DW is the message header below.

=======  ===================================================================
Bits     Field
=======  ===================================================================
[2:0]    length in DWs minus 1 (1 to 8 DWs)
[5:3]    class: 0 REQ, 1 SNP, 2 RSP, 3 PAD, 4 to 7 reserved
[8:6]    target agent 0 to 5 (6 and 7 are invalid)
[31:9]   protocol bits, passed through
=======  ===================================================================

The walk of a TLP starts at payload DW 0 and advances by the length of each
message. It ends at a PAD header, at the end of the payload, or at a message
that would run past the end of the payload. Such a truncated message is
discarded. Each walked message is handled as the next table shows.

==========================================  ===========  ==========================
Message                                     Flit         Credit
==========================================  ===========  ==========================
class 0 to 2, agent 0 to 5, agent enabled   delivered    held until the agent takes
class 0 to 2, agent 0 to 5, agent disabled  dropped      returned at once
agent 6 or 7, reserved class, truncated     dropped      none (it held none)
==========================================  ===========  ==========================

An agent is enabled when its bit of AGT_ENABLE is 1. The partition samples the
mask in the walk cycle of the message (cycle 3 in section 4). The mask reaches
every partition through two registers, so a partition sees a change two cycles
after the top's register takes it.

2.6 Flit and tag
----------------

A flit carries message DW i in bits 32i+31:32i of its 256 bits. DWs beyond the
message length are zero. The 24-bit tag that comes with it is laid out as
follows.

=======  ==================================================================
Bits     Field
=======  ==================================================================
[15:0]   count of messages delivered from this source port to this agent,
         modulo 2^16, 0 for the first message after a core reset
[18:16]  length in DWs minus 1
[20:19]  class
[22:21]  source port
[23]     0
=======  ==================================================================

Dropped messages are not counted.

2.7 Configuration payload
-------------------------

A configuration payload is a list of DW pairs. DW 2k holds the register address
in [15:0], with [31:16] zero, and DW 2k+1 holds the data. An odd last DW is
ignored. The registers are listed in the Silverside-TDX interface, section 4.

3 Units and data flow
=====================

3.1 Units
---------

The units of the partition and of the top are listed in data-flow order.

=====================  ==========  ==================================================
Unit                   Clock       Function
=====================  ==========  ==================================================
Link receive           lnk_clk     rx register, LCRC over three cycles, sequence
                                   check, ack and nak, commit and rollback
Receive buffer         both        eight fakeregfile_64x64 macros (64 beats), written
                                   on lnk_clk and read on core_clk, beat markers in
                                   flops beside the macros
Credit return          lnk_clk     beat credit count, message credit counts
                                   synchronized from the top
Message delimiter      core_clk    two-beat window, next-start table, walk of up to
                                   L messages per cycle, configuration writes
Alignment crossbar     core_clk    L lanes, each taking an 8-DW flit at any DW offset
                                   of the 32-DW window
Lane buffer            core_clk    S flit slots from announcement to grant
Allocator              core_clk    grants per queue and port
Switch                 core_clk    west merge, east merge, 2:1 select per queue
Agent queues           core_clk    six queues of two fakeram7_64x256 banks with a
                                   four-flit prefetch buffer
Credit accounting      core_clk    floor, pool and pending counts, Gray counts
Configuration          core_clk    the four registers, writes in port order
Port control           core_clk    link reset sequencing and flush per port
Clock control          core_clk    gate enables, holdoff counters, wake synchronizers
=====================  ==========  ==================================================

3.2 Link side
-------------

The rx inputs are registered at the partition edge. The link side keeps a
commit target, which is the first beat that holds any DW of an unresolved
frame, or the write pointer when no frame is open. A beat in which a good frame
ends and the next frame starts therefore becomes visible to the core side only
when the next frame resolves.

Frames resolve in order, each when its last beat leaves the LCRC pipeline. A
beat is written to the receive buffer at the write pointer only after the frame
that ends in it is resolved, and its markers are kept in flops beside the
macros. When frame A fails, the write pointer returns to the first beat of A if
that beat holds no DW of an earlier frame. Otherwise it returns to the beat
after it, and the start marker of A in that beat is cleared. Nothing behind A
is in the buffer at that point. A frame that starts in the last beat of A is
kept, and its beat is written, so that the frame is judged by its own sequence
number. This keeps a failed frame from taking the first frame of the partner's
replay with it. A duplicate frame is dropped in the same way. The ack and nak
rules are given in the Silverside-TDX interface, section 2.2.

The commit pointer crosses to the core clock as a 7-bit Gray code. It steps one
beat per ``lnk_clk`` cycle toward the commit target. Each step changes one bit,
and the pointer keeps pace because beats arrive at most one per cycle. The read
pointer crosses back as a 7-bit Gray code. Both crossings use two-flop
synchronizers.

The write pointer, commit target, Gray commit pointer and beat markers are
reset only by the core reset. A link reset freezes the Gray commit pointer and
returns the write pointer and the commit target to it. This drops the open
frame, and committed beats that the pointer has not yet passed to the core
side are lost with the link. The link reset also resets the sequence, nak, ack
and credit state. No Gray pointer can then jump while its reader runs, and no
committed beat can appear behind the core side's flush (section 10.2).

The link reset asserts between ``lnk_clk`` edges. Registers that it does not
reset take it from a register behind its synchronizer, which changes only at
``lnk_clk`` edges, so that none of them can capture a mix of its two next
values. The commit pointer therefore freezes one edge later than the link
side's other state.

3.3 Core side
-------------

The core side reads one committed beat per cycle into a window of two
consecutive beats (32 DWs). A next-start table over the window and pointer
doubling find up to L message starts per cycle. The walk emits them in stream
order across beat and frame boundaries and never announces more non-drop
messages than there are free lane buffer slots. Each announcement (agent,
class, drop) goes to the top before the flit exists. The crossbar then places
each flit in a free slot of the lane buffer.

Announcements of one cycle follow the lane index, lane 0 oldest, but ann_valid
need not be dense. A lane that the walk spends on a PAD header, a reserved
class, agent 6 or 7, a truncated message or a step across a frame boundary
announces nothing. Lane 0 can therefore be empty while lane 1 announces.

The lane buffer keeps the slots of each agent in announcement order, lane 0
first within a cycle. A slot is taken with the announcement. A grant on lane
bus j for agent a in cycle 7 takes the oldest flit held for a and loads it into
the lane bus register at the end of cycle 7, which frees the slot. The walk can
reuse the slot from cycle 8.

Configuration TLP pairs leave the partition one per cycle on cfg_valid,
cfg_addr and cfg_data, in stream order. The walk waits behind them, so a
message after a configuration TLP is walked only when the last pair has left.

After a flush the read pointer can land inside a committed frame, or on a beat
whose end marker belongs to a flushed frame. The core side therefore ignores
DWs and end markers while no frame is open, until the next start marker.

3.4 Top
-------

The allocator counts announced flits that are not yet granted for each port and
agent. It grants each queue to one port per cycle and sends each grant back to
the port, which answers after a fixed delay with the flit on the named lane
bus. The switch selects each queue's input with the same grant, delayed to meet
the flit, and the data path needs no backpressure. The grant-to-write delay is
the same for all ports. One grant per queue per cycle therefore means one write
per queue per cycle, and granting each port and agent in order keeps the
per-port order to each agent. The top loads a partition's announcement and
configuration outputs only in cycles in which that partition's clock ticked,
because a gated partition still shows the values of its last cycle.

Each agent queue holds 128 flits in two single-port ``fakeram7_64x256`` banks.
Flit i goes to bank i mod 2. A write has priority over a read, and both banks
read in a cycle without a write. A four-flit prefetch buffer in flops drives
the agent port. A queue thus sustains one write and one read per cycle, also
when writes come in alternate cycles. Because an 8-DW message fills a bank
word, the source port of each entry is kept in flops beside the banks. The tag
count is assigned at the read side, from a count per port and agent, when the
flit leaves the banks in queue order.

4 Pipeline and latency
======================

The fixed pipeline of a message is given below. Cycle 0 is the core cycle in
which the receive buffer read of the beat holding the message's last DW is
issued.

=====  ===============================================  =====================================================
Cycle  Partition                                        Top
=====  ===============================================  =====================================================
0      receive buffer read issued
1      beat in the window register
2      next-start table
3      walk, announcement registered at end of cycle
4      crossbar, flit written to the lane buffer        announcement in transit, top-edge register loaded
5                                                       allocator, grant register loaded
6                                                       grant in transit, transport register loaded at the
                                                        partition's edge
7      grant arrives, lane buffer read, lane_flit       lane sort of the grants onto lane buses
       register loaded
8      lane_flit in transit                             west or east merge, registered at the region end
9                                                       2:1 select, registered beside the queue's banks
10                                                      bank captures at end of cycle
=====  ===============================================  =====================================================

A message is written into its queue at the end of cycle 10, 11 core cycles
after the read, when nothing delays it. A delay by another message counts as
contention. This covers a grant that waits for a busy queue and a message that
waits for a lane because older messages of the window fill the L lanes of its
walk cycle. A beat with more than L messages sends its second lane group one
cycle later, and those messages are written one cycle later.

The bound at the block ports follows from this table. Without contention and
with the port's clock gate open, the time from the rx beat that carries a
frame's LCRC DW to agt<a>_valid of the frame's last message is at most 5
``lnk_clk`` cycles and 17 ``core_clk`` cycles (18.5 ns). The terms are listed
here.

=====================================================  ===============
Step                                                   Time
=====================================================  ===============
rx register and LCRC pipeline                          3 lnk_clk
commit step of the Gray pointer                        1 lnk_clk
phase between the clocks                               1 lnk_clk
commit pointer synchronizer and rb_avail               3 core_clk
receive buffer read to bank write (cycles 0 to 10)     11 core_clk
bank read, prefetch and agt registers                  3 core_clk
=====================================================  ===============

The bound holds only when the beat with the LCRC DW holds no start of a later
frame, because such a beat is committed with that frame (section 3.2).

A frame that finds the partition's gate closed takes two core cycles more, at
most 5 ``lnk_clk`` and 19 ``core_clk`` cycles (19.9 ns). The wake crosses two
flops in the top before the partition's clock runs.

The order run of the testbench measures up to 17.454 ns with the gate open,
against the bound of 18.453 ns, and 17.851 ns for a frame that finds the
partition's gate closed, against 19.871 ns, over four seeds.

The bound at the ports leaves about 1 ns of margin, so a pipeline one cycle
longer would still meet it. The probe bench (section 15) therefore checks the
11 cycles at the two points of the table. For each message that the order and
errors runs time, it counts the core cycles from the receive buffer read of the
beat that holds the message's last DW to the bank write of its flit, read and
write included. The lane group follows from the message's frame: each walked
message ending in that beat ahead of it takes a lane, L per cycle. The first
group must be written within 11 cycles and the second within 12. Later groups
wait for lanes behind older messages of the same beat, which counts as
contention, and are not judged. The results with seed 1 are listed below.

===========  ========  ===========  ===========
Lane group   Bound     Messages     Worst
===========  ========  ===========  ===========
first        11        162          11
second       12        54           12
later        none      24           13
===========  ========  ===========  ===========

5 Throughput
============

5.1 Line rate and message rates
-------------------------------

A link of 16 lanes at 25 GT/s with 128b/130b coding carries 393.8 Gb/s. The
receive stream carries 512 bits per ``lnk_clk`` cycle, which is 400 Gb/s, and
the core side reads 512 bits per core cycle, which is 721.9 Gb/s. At line rate
a beat arrives every 1.83 core cycles and a port brings 34.9 bytes per core
cycle. The table gives the smallest mean message size at which L lanes keep up
with one port at line rate.

=====  ============================
L      Smallest mean message size
=====  ============================
2      17.5 bytes
3      11.6 bytes
4      8.7 bytes
5      7.0 bytes
=====  ============================

The six queues take one flit each per core cycle, which is 23.3 bytes per flit
for four ports at line rate. The statement of work (section Function) rounds
these figures to 9 bytes for one port at L = 4, 18 bytes at L = 2 and 24 bytes
for four ports.

A load holds line rate when the block delivers the message rate of the next
table. Header and LCRC DWs of frames that the partner ends early for lack of
credit do not count. At 394 Gb/s a port carries 8.73 frame DWs per core cycle.
The rates follow for frames of 134 DWs, 128 of which are payload, and for the
frames of 96 to 128 payload DWs (112 on average) that the testbench sends.

=================================  ==============  ==================  ================
Load                               Messages per    Messages per cycle  Writes per queue
                                   cycle, 134 DWs  at 96 to 128 DWs    per cycle
=================================  ==============  ==================  ================
one port, 18-byte mean             1.85            1.84                0.31
one port, 9-byte mean              3.71            3.68                0.62
four ports, 24-byte mean           1.39 per port   1.38 per port,      0.93
                                                   5.52 in all
=================================  ==============  ==================  ================

All loads assume messages spread evenly over agents and classes. The 18-byte
load needs 93% of the two lanes of L = 2. The 9-byte load would need 93% of the
lanes at L = 4 and exceeds the lanes of L = 2, which carry at most 2 messages
per cycle (about 213 Gb/s of 9-byte messages in frames of 134 DWs). The
four-port load needs 70% of the L = 2 lanes and 93% of the queue write ports.

The testbench measures the loads at L = 2 with the 50 ns partner loop of
section 7.3. Its partner draws each message's agent and class in proportion to
the credit of each, as the beat that carries the message goes out, and ends a
frame early only when no credit is left. Every run sends frames of 96 to 128
payload DWs, with message lengths drawn evenly from 4 to 8 DWs at 24 bytes and
from 1 to 8 DWs at 18 bytes. A run counts the messages of each port that the
agents take in its window. Its figure in Gb/s is that of the lowest port, whose
message DWs are scaled by the frame overhead at the mean payload, (112 + 6) /
112. The workload, port18 and port runs give the figures below, with seed 1
and a window of 2,820 core cycles. The linerate run judges the four-port load
over 40,000 core cycles from reset, the linelate run the same load with one
port starting 10,000 core cycles after the others, the linefollow run the
18-byte load at one port after another port has sent it alone and stopped,
the lineafter2 run the same after two such ports, the lineafter4 run the
18-byte load at one port after all four have sent the 24-byte load and
stopped, and the linelight run the 18-byte load at one port while each of
the other three sends a frame of 1 to 3 messages every 20 to 60 core cycles
(section 7.3). Each runs on seeds 1 to 8, and lineafter4 on seeds 1 to 32.

=================================  ==================  =====================  =============
Load                               Goal                Measured               Result
=================================  ==================  =====================  =============
four ports, 24-byte mean           5.52 per cycle,     5.580 per cycle,       met
                                   394 Gb/s a port     398.0 Gb/s
four ports, linerate run           5.52 per cycle,     5.595 to 5.603,        met
                                   394 Gb/s a port     398.7 to 399.1 Gb/s
four ports, one late (linelate)    5.52 per cycle,     5.593 to 5.603,        met
                                   394 Gb/s a port     398.7 to 399.3 Gb/s
one port after another, 18-byte    1.84 per cycle,     1.868 to 1.878,        met
mean (linefollow)                  394 Gb/s            400.1 to 400.4 Gb/s
one port after two others,         1.84 per cycle,     1.863 to 1.869,        met
18-byte mean (lineafter2)          394 Gb/s            397.9 to 399.1 Gb/s
one port after the four-port       1.84 per cycle,     1.849 to 1.878,        met
load (lineafter4)                  394 Gb/s            396.6 to 399.9 Gb/s
one port beside light traffic,     1.84 per cycle,     1.864 to 1.878,        met
18-byte mean (linelight)           394 Gb/s            400.1 to 400.3 Gb/s
one port, 18-byte mean             1.84 per cycle,     1.892 per cycle,       met
                                   394 Gb/s            400.2 Gb/s
one port, 9-byte mean              none at L = 2       2.000 per cycle,       lane limit
                                                       213.9 Gb/s
=================================  ==================  =====================  =============

Two lanes carry at most 2 messages per core cycle, which the 9-byte run
reaches in every cycle of its window. The 9-byte load needs 3.68 and is the
target of L = 4, not of L = 2.

5.2 Frames at any DW
--------------------

If every frame started at DW 0 of a beat, a frame of 134 DWs would take 9 beats
(144 DWs). The stream would then carry at most 134/144 of 400 Gb/s, which is
372 Gb/s and below the line rate. Frames are therefore packed at any DW, and
fully packed beats carry 400 Gb/s of frame DWs. Two frames can share a beat,
with at most one end and one start in it.

6 Lane buffer size
==================

A slot is taken with the announcement of the walk in cycle 3 and freed when the
grant read loads the lane bus register at the end of cycle 7. The walk can
reuse it from cycle 8. The slot is held through the walks of cycles 3 to 7, so
each slot carries at most one flit in five cycles. A port that sends r messages per cycle
and waits w cycles on average for its grants needs

    S >= r (5 + w)

slots. At the full rate of L messages per cycle with no wait this is 5L. A
grant waits when two messages of one walk cycle go to the same agent, because
each agent takes at most one grant per port per cycle. It also waits when other
ports hold the queue, and when the port wins more queues in a cycle than it has
lanes (section 8).

S = 5L + 4 adds four slots as the margin for these waits, which gives S = 14 at
L = 2. The mean grant wait that each size allows at L = 2 is given below, at the
full lane rate and at the four-port load of 1.39 messages per port and cycle.

=====  ======================  ======================  ==================
S      Wait at 2 per cycle     Wait at 1.39 per cycle  Remark
=====  ======================  ======================  ==================
10     none                    2.2 cycles              5L, no margin
14     2.0 cycles              5.1 cycles              5L + 4, chosen
=====  ======================  ======================  ==================

The margin of four slots was set at L = 4, where the one-port load of 3.71
messages per cycle comes close to the lane rate and the margin matters most.
The sizes at L = 4 allow the mean waits below.

=====  ===================  ==================================
S      Allowed mean wait    Remark
=====  ===================  ==================================
16     none                 3.2 flits per cycle at most
20     0.39 cycles          5L, no margin
24     1.47 cycles          5L + 4
=====  ===================  ==================================

7 Credits
=========

7.1 Beat credits and receive buffer size
----------------------------------------

The partner's beat credit rule is given in the Silverside-TDX interface,
section 2.3. The port drives

    crd_beat = recv + 64 - occupancy (mod 128)

where recv counts the beats that have left the LCRC pipeline since the link
reset and occupancy is the write pointer minus the synchronized read pointer.
A beat still in the pipeline is counted in neither, so its space is never
offered twice. A dropped or rolled-back beat leaves the occupancy and counts as
freed.

The 64 beats must cover the credit loop at one beat per ``lnk_clk`` cycle. The
loop items are listed here in ``lnk_clk`` cycles of 1.28 ns.

=====================================================  ==========
Item                                                   Beats
=====================================================  ==========
partner loop (50 ns) with the crd and rx registers     41
wait for the end of the frame (up to 134 DWs)          9
LCRC pipeline and commit step                          4
commit pointer synchronizer and read                   2
read pointer synchronizer and crd_beat register        3
Total                                                  59
=====================================================  ==========

This leaves 5 beats of margin. The core side must keep reading at the arrival
rate, which section 5.1 shows for both loads.

7.2 Message credits
-------------------

Message credits are kept for each port p, agent a and class c and are drawn
from the 128 entries of queue a. Each (p, a, c) has a floor of F = 2 entries
that always stay assigned to it. Each class of each port can then progress,
and a response does not wait for space behind a request. The other
128 - 12F = 104 entries form a shared pool per queue. The pool keeps a reserve
of R = 2 entries for the entries below their share S = (128 - R) / 12 = 10
(rounded down), so that every (p, a, c) can reach S while the queue is fully
used. A queue keeps its reserve while one of its entries is at F, or below S
with its port sending, that is with an announcement of the port in the last
63 cycles. Otherwise every entry below S belongs to a port that has stopped,
and the reserve is not kept.

Each port also keeps a quiet count, the number of core cycles since it last
registered an announcement (a message or a drop), held at 63 and set to 63 by
the core reset. A take of port p in cycle t is quiet when port p registered no
announcement at the end of cycle t - 1 or t, which is a count of 2 or more
when the take reaches the counters. The share of queue a is held for an
announcement when another port that holds more than F in a class of queue a
registered its last announcement 4 to 62 cycles before it. A quiet take
returns its entry to the pool, so the flits that a port still has in the
block when it stops sending give their entries back to the queue and not to
its partner (section 7.3).

The accounting rules are listed below. ``assigned`` starts at F,
``pool_free`` at 104, and ``occ`` counts the flits of (p, a, c) in queue a.

==================================  ==============================================
Event                               Action
==================================  ==============================================
announcement, not a drop            if assigned < CRD_WINDOW, and pool_free > 0
                                    for assigned < S, or for assigned >= S
                                    with the share not held and pool_free > R
                                    (pool_free > 0 where the reserve is not
                                    kept), assigned + 1, pool_free - 1, one
                                    credit to the partner (one growth per
                                    queue per cycle, round robin over port and
                                    class)
drop announcement                   one credit to the partner, assigned unchanged
agent take                          if assigned > F, and port p is quiet, or
                                    pool_free < CRD_RECLAIM, or assigned > S
                                    and pool_free <= R with the reserve kept,
                                    assigned - 1, pool_free + 1, no credit,
                                    otherwise one credit to the partner
link reset of port p (flush)        assigned' = max(F, occ), the difference goes
                                    to the pool, the count restarts at 0 and
                                    assigned' - occ credits follow, or one more
                                    where a growth picked in the flush's first
                                    cycle from an announcement of the cycle
                                    before lands after it
==================================  ==============================================

For each queue, the sum of assigned over its 12 entries plus pool_free is 128,
and occ never exceeds assigned. The credits given therefore never exceed the
free entries, and a queue cannot overflow.

Growth is spread over three cycles. The round robin picks among the arrivals,
the pick is checked against CRD_WINDOW, S and the pool, and the entry then
grows.
An entry that grows cannot grow again in the next cycle, because its count
does not yet show the first growth. Drop credits wait one cycle in a register,
and entries freed by a flush reach the pool two cycles late. Takes come from a
register beside each queue and are registered again beside the counters. Each
of these delays holds a credit or an entry back and never gives one early.
Whether a port holds more than F in a queue and whether the queue keeps its
reserve are registered from the counts and act one cycle late. A growth past
S can therefore take a reserve entry in the cycle after an entry falls to F,
and the sum of each queue's entries stays at 128.

Credits reach the partner through a pending count for each (p, a, c). The
pending count drains one credit per core cycle. The Gray counts of each port
sit at its partition's edge, and the drain strobes reach them through two
registers, so each Gray count follows its pending count exactly two cycles
late. It changes by at most one bit per cycle, however many drops, takes and
growths arrive together. The credit flush of a port reaches its Gray counts
through the same two registers and clears them two cycles after the flush
starts, after the last drain before the flush and ahead of the first drain
after it.

The next table gives the cycle in which the Gray count steps for each event,
for a pending count that was empty. Cycle numbers are those of section 4 for an
announcement, and t is the cycle in which the agent takes a flit. crd<p>_msg
follows at the third ``lnk_clk`` edge, or the fourth where the synchronizer
misses the change.

==================================  ========================  ====================
Event                               Event cycle               Gray count steps
==================================  ========================  ====================
growth on an announcement           announcement, end of 3    end of cycle 10
drop announcement                   announcement, end of 3    end of cycle 9
agent take                          transfer in cycle t       end of cycle t + 5
==================================  ========================  ====================

The partner spends a message credit on the first transmission of a message
only, because a replay sends a message that the block has not yet counted.

7.3 Partner loop and floor
--------------------------

The throughput figures assume a partner loop of 50 ns outside the block, from a
crd change at the port to the first beat at rx that uses it. An entry serves
one message per loop, from the credit that it gives, through the partner and
the block, to the take of the message that spends it and back to the Gray
count. The block adds the loop items below for a credit given at a take.

=====================================================  ==========
Item                                                   Time
=====================================================  ==========
rest of the frame after the message (8 beats)          10.2 ns
rx register and LCRC pipeline (3 lnk_clk)              3.8 ns
commit step and commit pointer synchronizer            3.4 ns
read to take and take to Gray count (20 core_clk)      14.2 ns
synchronizer, decode register and phase (4 lnk_clk)    5.1 ns
Total inside the block                                 36.8 ns
=====================================================  ==========

The 20 core cycles are the 11 from the read to the bank write, 3 to
agt<a>_valid and the 6 of section 7.2 from the take to the Gray count. A
credit given by growth at an announcement reaches the partner 9 cycles sooner,
but its entry stays assigned from the growth until the take of the message
that spends it, which takes as long.

The loop time T is therefore about 87 ns. A window of W entries carries W/T
messages per nanosecond for one (p, a, c). The one-port 9-byte load brings
5.23 messages per ns over 18 agents and classes, or 0.29 per ns for each, and
needs W = 25.2. The four-port load brings 0.109 per ns for each (p, a, c) and
needs W = 9.5.

Entries are shared by the rules of section 7.2. An entry below its share S
grows from any free entry, and above S only while more than R entries are
free. A take above S returns its entry to the pool once only R are free, so
the entries above S that other (p, a, c) hold come back as their messages are
taken. The queue keeps this reserve while a (p, a, c) that starts or sends is
below S, and every (p, a, c) that sends therefore reaches S = 10 entries within
a few loops, whatever the others hold and whichever port started first,
because window growth works as a doubling per loop: while its port keeps
announcing, each announced message returns one credit at once and another at
the take. When all four ports send, each (p, a, c) holds at least 10 entries
against the 9.5 needed, and the 8 that the shares leave over go to the
entries that grow first, or 6 while an entry below S keeps the reserve. The
floor sets the rate of an entry that has not yet grown, F/T = 0.023 messages
per ns, and the speed at which a starting window grows.

A lone port that sends to all three classes of a queue grows each of its
entries to CRD_WINDOW = 14. At L = 2 a port carries at most 2 messages per
cycle, 0.157 per ns for each (p, a, c), which needs 13.6 entries. The one-port
load needs 25.2 entries only at L = 4.

Credit counts only rise, so a port that stops sending keeps the credits that
its partner holds and those still on their way to it, until it sends again or
its link is reset. That is about the part of its window that covers the 50 ns
outside the block and the frames still on the link. Its flits that are still
in the block are taken after its last announcement, so these takes are quiet
and their entries go back to the pool. When several ports stop together, the
entries that the first of them returns would grow the windows of the others
in their last cycles and stay with their partners, so the share of a queue
is held while a port that holds more than F in it has just gone quiet. A
port at its floor returns nothing and holds no share. Ports that send a few
messages every 20 to 60 cycles are quiet for most of the time but are back
at their floors once their flits are taken, so a port beside them grows its
entries to its window. The two cases
below set the floor and the window.

- A port that sends the 18-byte load alone after two others have sent it
  alone and stopped. Each stopped port keeps about 13 entries per agent and
  class, 39 of each queue, and the third port needs its window of 42 beside
  the fourth port's floors and the reserve: 2 x 39 + 42 + 3F + R = 128 with
  F = 2. A floor of 3 or 4 leaves the third port 1.70 to 1.81 messages per
  cycle, and a window of 15, whose stopped ports keep 1 entry more each,
  1.69 to 1.72.
- A port that sends the 18-byte load alone after all four ports have sent
  the 24-byte load and stopped. Each stopped port keeps 26 to 34 entries of
  each queue, about 29 on average, and none of them sits at F. Every entry
  below S then belongs to a stopped port once the entries of the port that
  sends alone have reached S. The queue then keeps no reserve, and that port
  grows into all of the rest, about 40 entries of each queue, up to its
  window of 42.

Three ports that have each sent the 18-byte load alone and stopped keep
about 117 entries of each queue, so a fourth that sends it alone after them
gets little more than its floor. Nothing in the block can take back the
credits that a partner holds, so that case would need a stopped partner to
be seen at the link before its last frames reach the queues, or deeper
queues.

The line-rate runs of section 15.1 measure the loads with the partner loop
of this section. The linerate and linelate runs carry 5.593 to 5.603
messages per cycle against the 5.52 needed, with every port at 398.7 Gb/s or
more. The linefollow, lineafter2 and lineafter4 runs carry 1.849 to 1.878 at
the port that sends alone, and the linelight run 1.864 to 1.878 at the
loaded port, against 1.84 (section 5.1).

7.4 Window and reclaim settings
-------------------------------

CRD_WINDOW resets to 14, which covers the 13.6 entries of the one-port load at
L = 2 and leaves a third lone port its whole window after two stopped ones
(section 7.3). CRD_RECLAIM
resets to 0, so the pool keeps only its reserve R, where the queue keeps one
(section 7.2). Software can write
CRD_RECLAIM to keep more of the pool free. Below that level, takes return
entries above the floor to the pool instead of to the partner, at a cost in
four-port throughput. Lowering CRD_WINDOW stops growth only. Entries already
assigned above it stay until they are reclaimed.

Growth happens only at announcements, and an announcement that loses the
round robin, meets a growth of the cycle before, finds the pool at its
reserve or finds the share held grows nothing. A queue whose agent stops can
therefore fill to fewer than its 128 entries once the partners' credits are
spent. Four ports that send to a stopped agent at once filled 51 to 57 of its
entries. The queue run of the testbench sends single messages from each port
in turn, so that each announcement grows its entry, and fills all 128 entries
with seeds 1 to 4.

8 Allocator and grant timing
============================

The allocator sits on the ungated core clock branch and uses the same registers
for all ports (section 4). In cycle 5 it works per queue, round robin over the
ports that hold announced flits not yet granted. Its counts include the
announcements that arrive in cycle 5, through a bypass. Each port gets at most
L grants per cycle and at most one grant per agent. A port that wins more than
L queues in a cycle keeps the first L of them, counted from a start agent that
moves on by one in each such cycle. The other queues it won get no grant in
that cycle and keep their round robin place. The grants of one port in a cycle
use lane buses 0 to n-1, ordered by agent number. The top never grants more
flits of a port and agent than were announced without a drop, and it grants
nothing to a port from the start of its link reset sequence until the sequence
returns to IDLE (section 10.2).

A grant is registered at the end of cycle 5 and the bank write of its flit
follows at the end of cycle 10. The grant-to-write delay is 5 cycles for all
ports. Each port's grant transport register sits at its partition's edge and
holds the port's grants by agent, as the allocator leaves them. The lane sort
that places them on lane buses 0 to n-1 follows the register beside the
partition's pins, so gnt_valid and gnt_agent reach the partition in cycle 7
through that logic and not straight from a register. A grant also counts into
an in-flight counter beside its queue's clock gate, which keeps the queue awake
until the write (section 9.2).

9 Clocks
========

9.1 Structure
-------------

The clock structure is listed below.

==========  ===========  =================================================
Clock       Frequency    Path
==========  ===========  =================================================
core_clk    1.41 GHz     mid north edge, clock mux (scan_clk in scan mode),
                         root buffer, ten gates under the entry, a trunk
                         on M6 and M7 from each gate and an ungated trunk
lnk_clk<p>  781.25 MHz   south edge of partition p, link clock mux under
                         the partition's lnk_clk pin (the end of the
                         partition gate's trunk in scan mode), separate
                         tree in the partition
scan_clk    100 MHz      to the core clock mux, used in scan shift only
==========  ===========  =================================================

The ten gates stand together under the clock entry, behind the clock mux and
one root buffer, so that two gate outputs differ only by the gates themselves.
Each gate drives one buffer beside it, which gives every gate output the same
load, and that buffer starts the gate's own trunk to its region. A partition's
trunk ends beside the partition's ``core_clk`` pin, and a queue's trunk ends
under the middle of the queue's banks, where the queue's tree starts. A
further buffer beside the gates starts the ungated trunk, which runs both ways
along the block with a tap beside each region. The allocator, credit
accounting, configuration registers, clock control and transport registers
stay on the ungated trunk. Each gate's enable registers stand beside the gate.

Every trunk runs on M6 and M7 at minimum width with double spacing, so that the
estimates before routing take the resistance of the drawn wire. The link
clocks are asynchronous to the core clock and to each other.

9.2 Gate enables
----------------

Each gate's enable is one gate level from registers:

    en = !close_q | wake_q | force_q

``close_q`` is set when the region has been idle for at least the larger of 1
and GATE_HOLDOFF cycles, and clears in the cycle after the region stops being
idle. Each region compares its idle count with its own copy of GATE_HOLDOFF,
which is loaded one cycle after the register, so that the compare sees only
registers beside the gate. ``force_q`` is set during a core reset for all ten
gates, from the second core edge after core_rst_n asserts (section 10.1), and
during the flush of port p for that partition's gate. The registers of each
region are reset by that region's copy of the core reset. The regions are idle
under these conditions:

- A partition is idle when it has no unread committed beat, an empty window, no
  message in the walk or crossbar stages, an empty lane buffer and no
  configuration write pending. Its wake is the link-side level "a committed beat
  is unread", synchronized by two flops in the top.
- A queue is idle when its banks and prefetch buffer are empty, its count of
  grants in flight is 0 and no grant for it is being registered. The count is
  kept on the ungated trunk. Its wake is the registered level "a grant is in
  flight", which holds the gate open from the cycle after the grant until the
  write. The probe bench checks in every run that the idle term alone, without
  the wake, holds the gate open in each cycle from the one after a grant is
  registered until its write, and that no bank write finds the gate closed.

The grants in flight must be part of the idle term. A wake from the grant alone
opens the gate for a cycle, and with a short holdoff the gate closes again
before the write (section 14.4, finding C8). The wake term of the design is
margin on top of the idle term.

Any GATE_HOLDOFF value is allowed, 0 included. It changes only when a gate
closes, never what the block delivers.

9.3 Enable setup budget
-----------------------

A gate is clocked from the root, while the registers that launch its enable
sit on the ungated trunk behind its tap tree. The gate's clock is therefore
about 325 ps earlier than the launch clock (section 9.4). The setup budget of
the enable path at the slow corner is derived here.

=======================================================  ========
Item                                                     ps
=======================================================  ========
core clock period                                        709
launch clock later than the gate clock                   -325
5% OCV on that unshared part                             -16
setup uncertainty                                        -21
clock-to-output and gate enable setup (about)            -80
Left for the enable logic and its wire                   267
=======================================================  ========

The enable registers stand beside their gate, so the enable logic needs a
small part of this. Hold at the gate is easy, because the enable is launched
about 325 ps after the gate's clock edge.

9.4 Insertion delay and skew
----------------------------

Each clock budget counts 5% OCV, late on one sink and early on the other, on
the part of the path that two sinks do not share, as the project's clock check
measures it. The core clock's segments are budgeted at the slow corner in the
next table, nominal and late.

=======================================================  =========  ====
Segment                                                  Nominal    Late
=======================================================  =========  ====
clock mux and root buffer, shared by every sink          55         58
gate                                                     30         32
partition trunk, buffer beside the gate and three        120        126
repeaters over up to 350 um
partition tree, from the partition's view                190 - 212  223
queue trunk, buffer beside the gate and up to two        55         58
repeaters over up to 160 um
queue lift buffers and tree                              240        252
ungated trunk, its taps and their trees                  325        341
=======================================================  =========  ====

A partition's registers are thus clocked 395 to 417 ps after the port, and the
top's registers, gated and ungated, 370 to 395 ps. The top's trees are lifted
to lie just ahead of the partitions' registers, so that the lane buses between
the levels see about 25 ps of skew, the partitions later. The figures that the clock
check judges follow from these segments, as the next table shows.

=============================  ========  =======  =======  =====  =====
Figure                         Unshared  OCV      Nominal  Total  Limit
=============================  ========  =======  =======  =====  =====
gate outputs                   32        3        5        8      25
insertion, latest register     417       21                438    650
skew within the top            325       33       25       58     60
skew within a partition        117       12       21       33     60
skew across the block          362, 315  34       47       81     120
=============================  ========  =======  =======  =====  =====

Two gate outputs share the mux, the root buffer and most of the root net, so
only the gate and a few microns of wire are unshared. The gates are one cell
with one load each, which keeps their nominal mismatch within 5 ps. Two sinks
of the top under different gates share only the mux and root. The OCV on their
325 ps each comes to 33 ps, which leaves 25 ps of nominal spread over all of
the top's registers and banks. The skew across the block pairs the latest partition
register with the earliest sink of the top. For a partition, the skew inside
it is its own and does not change at the top.

The top built to this structure keeps the gate-output match but not the skew
within the top (run record "Run 014: gates at the root, and the bank
arrangements that fit the outline goal"). At global route its gate outputs
lie 7.0 ps apart and the skew within the top is 71.7 ps. The mux and root
take about 75 ps and a far partition's trunk about 170 ps, so the partition
pins lie 270 ps after the port, and the top's trees carry about 130 ps of
lift buffers to reach the partitions' registers. The OCV between two of the
top's sinks comes to about 33 ps as budgeted, while their nominal spread is
38.7 ps against the budget's 25 ps. The routed top of the run record "Run
017: both levels rebuilt and signed off with the closure's changes" gives,
with derates at SS, 6.6 ps between the gate outputs, 67.7 ps of skew within
the top, 118.6 ps across the block and 489.1 ps of insertion. The top's ECO
session therefore evens out the trees once more on the extracted wires: it
re-aims each tree's lift buffers and each bank's own buffer, and then
resizes the leaf buffers, and the buffers up to three levels above them,
that lie outside one window of arrival common to every tree. Last, each
partition trunk's repeaters take the threshold voltage of their outline
that brings the partition's pin nearest the earliest partition's, since
the trunk balance on estimated wires leaves the inner partitions late. The
routed top of the run record "Run 026: closing run after the quiet take"
gives, with derates at SS, 6.1 ps between the gate outputs, 57.7 ps of
skew within the top (63.5 ps at FF, where no limit applies), 113.9 ps
across the block and 483.6 ps of insertion (Silverside-TDX clock trunk
report).

The SRAM views of the kit are typical only. Their read time of 218 ps and their
50 ps setup and hold therefore carry a 10% derate at every corner, and each
figure that rests on them is an estimate. The queue banks are clocked with
their queue's registers, without a lead. On the routed top of the run record
"Run 013: the link-side chains shift on the tree, both levels signed again",
with the banks 11 to 20 ps ahead, the bank read paths kept at least 145 ps of
setup at SS and the bank inputs at least 37 ps of hold at FF with no hold
buffer. A lead would therefore buy nothing that is needed, while it counts in
full against the skew within the top. Each ``lnk_clk<p>`` has a separate tree
within 380 ps.

10 Resets
=========

10.1 Structure
--------------

Each reset asserts asynchronously and deasserts through ``tdx_rst_sync``, two
flops with asynchronous reset, in the domain that it serves. Scan mode holds
the resets deasserted. All other flops have a synchronous reset or none.

``core_rst_n`` resets the whole block. Its synchronizer in the top feeds one
register copy per region, which the layout places in that region: one at each
partition's edge, one for each port's logic at the end of the top region on
that port's side, one at each queue and one at the centre. Every region
therefore enters reset at the first core edge after ``core_rst_n`` asserts, and
all leave it together at the third core edge after it rises. The copy at a
partition's edge is the partition's ``core_rst_n`` and, through a second
synchronizer in each partition, the full reset of its link side, which alone
resets the pointers and beat markers. While the reset is asserted, all ten gate
enables are forced on so that the synchronous resets see clock edges. The gate
registers take the forced value at the second core edge, and a closed region
sees its first edge under reset at the third. Each agt<a>_valid is its output
register ANDed with the output of a core reset synchronizer beside its queue,
so it falls as soon as ``core_rst_n`` asserts, before a gated edge has cleared
the register.

``lnk_rst_n<p>`` resets the link side of port p and starts the port control
sequence below. The partition's link reset is

    lnk_rst_n = lnk_rst_n<p> & core_rst_n_p & !hold_p

where core_rst_n_p is the core reset copy of port p's logic and hold_p comes
from the port control. The core reset therefore reaches the link side one core
edge after the pin. hold_p is set by the core reset and cleared in the cycle
after the reset copies release.

10.2 Link reset sequence
------------------------

The port control runs on the ungated core clock. The pin ``lnk_rst_n<p>``
first passes a reset synchronizer, which asserts at once and holds a pulse for
two core edges, so that a pulse shorter than a core cycle still starts the
sequence. A two-flop synchronizer behind it gives the request. The states are
listed in order.

=======  ===============================================================
State    Action
=======  ===============================================================
IDLE     hold_p = 0, waits for the request
STOP     hold_p = 1, no grants to port p, waits 6 cycles, then waits for
         the credit flush turn, which goes to one port per cycle, lowest
         port first, and is decided a cycle ahead
FLUSH    2 cycles, flush to the partition with its gate forced on,
         allocator counts of port p cleared in both cycles, credit flush
         in the first (section 7.2), no grants to port p
WAIT     at least 6 cycles, then holds until the request is 0 and returns
         to IDLE, no grants to port p
=======  ===============================================================

The last grant issued before STOP is written 5 cycles later and counted as
queued one cycle after the write, so the credit flush waits 6 cycles and sees
every write. Grants stay blocked through FLUSH, because a grant issued in FLUSH
would reach a lane buffer under flush. The flush lasts 2 cycles, because the
announcements of port p take two register stages to reach the allocator, and
the counts are cleared in both cycles so that the announcement still in the
top-edge register is cleared too. The grant model found the last three rules
(section 14.4).

The flush moves the read pointer to the synchronized commit pointer and empties
the window, walk, crossbar, lane buffer and configuration output. The link
reset has frozen the commit pointer (section 3.2), and the flush must see its
frozen value. The pointer takes the link reset from a register behind the
link side's reset synchronizer, so it makes its last step at most two
``lnk_clk`` cycles after the pin falls. The core side's copy passes a two-flop
synchronizer and holds the frozen value at most three core edges later, 4.69 ns
after the pin falls in all. The request synchronizer and the stop wait put at
least 8 core cycles (5.67 ns) between the pin and the flush, so the read
pointer lands on the frozen pointer with 0.98 ns to spare.

Committed beats that the core side has not read are discarded by the flush,
and committed beats that the frozen pointer had not passed are lost with the
link. A message of port p is delivered when its grant was issued before STOP,
and discarded otherwise. Flits of port p already in a queue stay and are
delivered.

The credit flush restarts the Gray counts of port p at the end of the first
WAIT cycle, two cycles after the first flush cycle (section 7.2), while its
link side is held. The link side must not load crd_msg before its
synchronizers hold the restarted counts, which takes up to three ``lnk_clk``
edges (3.84 ns). The remaining WAIT cycles put the release of hold_p at least 5
core cycles (3.55 ns) after the restart, and the two-edge release synchronizer
of the link side adds at least one ``lnk_clk`` cycle (1.28 ns). The first load
therefore comes at least 4.83 ns after the restart, 0.99 ns more than needed.
The port's hold and flush reach the partition from copies at its edge, which
change in the same cycles as the port control's own registers.

10.3 Minimum lengths
--------------------

A reset must last until each flop behind it has seen an edge and each
synchronizer that carries a reset value across a clock boundary has passed it
on. No crossing then holds a value from before the reset when the logic is
released. The release delays of the synchronizers only add margin and are not
counted.

A crossing takes up to three edges of the receiving clock, one that may miss
the change and the two synchronizer flops. The core reset reaches every region
through its register copy one core edge after the pin (section 10.1). For
``core_rst_n`` the longest chain is the read pointer. It is reset at the first
gated edge, the third core edge (2.13 ns), and then needs up to three
``lnk_clk`` edges (3.84 ns) to reach the link side. The Gray counts are reset
at the second core edge. The link side's full reset asserts with the
partition's copy, and the commit pointer is reset at the next ``lnk_clk``
edge. The chains are listed here.

=============================================  ========
Chain                                          ns
=============================================  ========
read pointer to the link side                  5.97
credit Gray counts to the link side            5.26
commit pointer and wake to the core side       4.12
forced gate and first gated edge               2.13
=============================================  ========

The minimum length of ``core_rst_n`` is 9 core cycles (6.38 ns), 0.41 ns more
than the longest chain.

For ``lnk_rst_n<p>`` the pin resets the partition's link side directly. The
hold from the port control must be set before the pin rises, or the link side
would leave reset before the core side is flushed. The request needs up to
three core edges through its synchronizers and one more to enter STOP, 2.84 ns
in all, because the reset synchronizer in front asserts at once. The minimum
length of ``lnk_rst_n<p>`` is 4 ``lnk_clk`` cycles (5.12 ns), which leaves 2.3
ns of margin and covers the link side's first reset edge. A shorter pulse still
starts the sequence, but the link side would leave reset for a few cycles
before hold_p is set.

10.4 Crossings between the levels
---------------------------------

Signals that cross between the top and a partition into another clock are
bounded by one core period (709 ps) from the launching register to the first
synchronizer stage. A partition's timing view checks such a path at its pin
without the partition's own clock insertion, so each level holds its share of
the period in its own constraints, and either level signed off alone keeps the
whole crossing within the period. The shares are listed in the following
table.

===============  ===================================  =========  =========  ======================================
Signal           Launch and capture                   Top        Partition  Held by
===============  ===================================  =========  =========  ======================================
``lnk_rst_n``    top's link reset register to the     400 ps     309 ps     a maximum delay at each level
                 partition's link reset synchronizer
``crd_gray``     top's Gray credit counts to the      400 ps     300 ps     a maximum delay at each level
                 partition's two-flop synchronizers
``core_rst_n``   top's reset copy at the partition    350 ps     359 ps     top: a maximum delay to the pin;
                 to its full-reset synchronizer                             partition: its 350 ps input budget
                                                                            within the 709 ps core-to-link bound
``wake``         partition's wake register to the     rest       580 ps     top: the 709 ps link-to-core bound
                 top's two-flop synchronizer                                over the whole path, whose view arc
                                                                            holds the partition's share; partition:
                                                                            its 700 ps output budget of the
                                                                            1,280 ps link period
===============  ===================================  =========  =========  ======================================

The synchronous ports between the levels on ``core_clk`` are timed as whole
paths at the top through the partition's view, and the partition holds its
own input and output budgets on them.

11 Scan
=======

In scan mode the resets are held off and each clock mux selects ``scan_clk``.
A partition's link clock mux stands in the top, in front of the partition's
``lnk_clk`` pin, and selects the partition's gate in scan mode, so that the
link side of a partition shifts on the same trunk and gate as its core side.
The partition has no scan clock pin and no clock mux of its own, and one
timing view of it, which carries the data and the scan arcs, serves the top
in both modes.
``scan_en`` drives the scan multiplexers and ``scan_mode`` the test enables of
the gates. Reset synchronizers use asynchronous flops and stay out of the
chains. All other flops become SDFH scan flops. A chain stays within one level
and one clock domain, holds at most 2,000 flops and ends at block ports. The
partition has 16 chains and the top's logic 16, which gives the block 80 scan
inputs and 80 scan outputs. Scan outputs are declared in the RTL and tied low
there, so that the partition's LEF and RTL agree.

The first flop estimates, before synthesis, were about 13,000 per partition and
21,000 at the top. Synthesis at L = 2 gives 14,550 flops per partition and
18,600 at the top, which makes about 910 and 1,160 flops per chain.

12 Floorplan
============

12.1 Outline
------------

From west to east the block holds P0, a 12 um channel, P1, the top region, P2,
a 12 um channel and P3. P2 and P3 are mirrored (MY), so that the lane buses and
the ``core_clk`` pin of each partition face the top region. The region sizes
follow from about 0.12 um2 per instance, the macro areas and the starting
utilizations. The plan sized the regions from the instance estimates as given
here.

===========  =========  ==================  ===========  ============
Region       Instances  Macros              Utilization  Size (um)
===========  =========  ==================  ===========  ============
Partition    66,000     8 x 234 um2         58%          145 x 117
Top region   35,000     12 x 1,556 um2      62%          315 x 117
===========  =========  ==================  ===========  ============

A partition holds 7,920 um2 of cells and 1,873 um2 of macros, which need 16,900
um2 at 58%. The top region holds 4,200 um2 of cells and 18,670 um2 of macros,
which need 36,900 um2 at 62%. Four partitions, two channels and the top region
make 919 um, which gave a planned outline of about 920 x 117 um.

The floorplan takes the sizes from the synthesis counts at L = 2. The top is
about twice its estimate, and the row of twelve banks (section 12.3) sets the
width of the top region. The placed regions of the run record "Run 003: both
levels placed at L = 2" are listed below.

===========  ============  ===========  =================
Region       Placed cells  Utilization  Size (um)
===========  ============  ===========  =================
Partition    81,628        62.8%        160.7 x 139.4
Top region   104,661       75.1%        476.9 x 143.1
Block                                   1143.7 x 143.1
===========  ============  ===========  =================

12.2 Partition
--------------

The link receive logic lies along the south edge under the rx, ack and crd pins
(M5). The eight receive buffer macros (8.36 x 28 um) stand in one row across
the middle, in mirrored pairs with their pin edges facing a shared channel. All
208 signal pins of a macro lie on one 28 um edge with ``wclk`` and ``rclk``
side by side. The macros are flipped so that their read pins lie at the north
end of that edge, and both clocks reach the channel. The delimiter and crossbar
lie north of the macros, and the lane buffer lies at the top-facing edge under
the lane pins (M4).

12.3 Top region
---------------

Each queue's two banks (33.25 x 46.8 um) and its logic sit under its agt pins
on the north edge. The west and east merges sit at the ends of the region,
where the lane buses arrive. Each vertical cut between the merges carries the
six queue buses and the far ports' control, about 2,000 horizontal wires. The
banks block M1 to M4, so the region keeps a clear band of about 50 um under
them for M2 and M4. Two arrangements give that band:

- stacks of two banks turned R90, 66.5 um tall, which keep the region near
  315 um wide if their pins route from that side
- one row of twelve banks along the north edge in mirrored pairs, which needs
  a region about 450 um wide and a block about 1,020 x 125 um

A global-route trial of the top region at L = 4 decided between them (run
record "Run 002: bank arrangement of the top region"). The stacks gave 49,627
overflow and the row 11,369, so the row was chosen.

At L = 2 the row sets a region of 476.9 um, where the cells and banks need
353.8 um at 62%, and the block (163,666 um2 since run 016) misses its outline goal of
153,000 um2. The partition keeps its height, and the arrangements that fit
the goal were tried again on a region of 353.8 um (block 1024.1 x 143.6 um,
147,095 um2), as the next table shows (run record "Run 014: gates at the
root, and the bank arrangements that fit the outline goal").

==============================  =========  ==========  ========================
Arrangement                     Placed     Trial       Outcome
                                WNS (ps)   overflow
==============================  =========  ==========  ========================
row of twelve, 476.9 um         +0.9       2,580       routes clean
R90 stacks, 353.8 um            -18.0      4,759       no access point on any
                                                       bank pin
columns of two upright banks,   -365.2     84,441      M2 and M4 blocked over
353.8 um                                               93.6 um of the height
==============================  =========  ==========  ========================

The kit's banks have all their pins on M4 along one 46.8 um edge. Turned
R90, that edge lies across the M4 tracks and the router finds no access point
on any of the 6,252 bank pins, also with every pin centred on an M5 track.
Standing upright, twelve banks fit 353.8 um only in two tiers, which leave the
queue buses too few horizontal tracks. The row is therefore kept, and the
outline goal stays open. The 2.7 um strip under
each partition is fenced, so that the far partitions' repeaters do not use it
as a route. Each link port lies straight under the partition pin that it
feeds or takes, with its buffer between them. The grid's M5 stubs in the
strip stay only in the gaps between the partition's pin groups, at least
0.3 um from any pin, so that these wires need no jog, and an M6 pair of the
strip's own, fed by the M7 straps that cross it, feeds the stubs and the
buffers' rails (section 13.3). The allocator, credit
accounting, configuration registers and clock control sit at the centre under
the clock entry.

12.4 Routing layers
-------------------

Partitions route signals on M1 to M5 and the top on M1 to M7. M8 and M9 carry
power only. M6 carries the lane buses of the end partitions over the inner
partitions. Each port sends about 740 wires to the top (512 lane bus bits, the
144 Gray credit bits and the control), against 1,828 M6 tracks over the planned
height of 117 um. The top's M6 and M7 straps over the partitions must therefore be
sparse. Repeaters and transport registers for these buses sit in the channels
and at the edges of the top region.

13 Power
========

13.1 Supplies and budget
------------------------

The supplies are VDD and VSS, at 0.7 V in the typical corner that the static
IR analysis uses. The block has one power domain and no power switch. The
static drop stays within 3% per rail. The drops of the two levels add, so the
budget is shared as 1.0% inside a partition and 2.0% in the top grid.

The analysis takes each instance's power from the activity of the sustained
workload run. On top of its Liberty power it adds 3.0 mW to each 64 x 256 bank
and 1.2 mW to each 64 x 64 macro, 74.4 mW for the 44 macros. A register file
then draws about 6.9 mW (9.9 mA), and a partition about 112 mW.

13.2 Bumps
----------

The bumps form a grid on M9 with a pitch of 40 um along the block and 30 um
across it, centred on the outline. An outline W um long and H um tall holds
round(W / 40) columns and round(H / 30) rows. Column k lies at
x = W / 2 - 20 (columns - 1) + 40k and row j at y = H / 2 - 15 (rows - 1) + 30j.
A site carries VDD when j + k is even and VSS otherwise. Each bump has a 16 um
square opening, and it feeds the M9 straps of its own net that lie under the
opening. The grid script and the bump check (``make check-bumps``) both take
the sites from the outline, so the straps follow the bumps when the outline
changes.

The placed outline of 1143.7 x 143.1 um gives the grid listed below.

==================================  ======================================
Item                                Value
==================================  ======================================
Columns                             29, at x = 11.86 + 40k um
Rows                                5, at y = 11.55 + 30j um
VDD bumps                           73, each over a VDD strap
VSS bumps                           72, each over a VSS strap
Bumps over one partition            10 of each net
Farthest point from a VDD bump      41.5 um
Farthest point from a VSS bump      43.2 um
==================================  ======================================

13.3 Top grid
-------------

The top grid is listed below. Straps come in VSS and VDD pairs, and the
spacing is the gap within a pair. Sizes are in um.

=====  =====  =======  =====  ==================================================
Layer  Width  Spacing  Pitch  Placement
=====  =====  =======  =====  ==================================================
M1     0.018                  rails along the cell rows
M2     0.018                  rails over the M1 rails
M5     0.12   0.072    2.7    outside the partitions, on the rails and the banks'
                              M4 pins; in the strips under the partitions only
                              at least 0.3 um from a partition pin
M6     0.288  0.096    5.4    whole block from 8.1 um up, on the partitions' M5
                              pins
M6     0.288  0.096           one pair in the strip under the partitions, 1.0 um
                              up, on the strip's M5 stubs
M7     0.544  0.128    10.8   whole block
M8     1.6    1.6      7.5    one pair centred on each bump row, three between
M9     1.6    1.6      20     one pair centred on each bump column, one midway
=====  =====  =======  =====  ==================================================

M6 carries the end partitions' lane buses over the inner partitions, so its
straps are kept to about 14% of the tracks, which leaves about 1,880 tracks
over a partition for its neighbour's 740 wires. M5 and M6 pairs at twice
these pitches left the top region 2.9% on VDD and 3.2% on VSS, worst in the
channels between the banks. M7 carries few signals and takes the
density instead, which spreads each partition's current over more of the M6
straps above it. M8 and M9 carry power only. The cuts between M6 and M7 are
spread to a pitch of 0.34 x 0.08 um and those between M8 and M9 to 0.114 um,
because the default via arrays break the cut spacing rules.

13.4 Partition grid
-------------------

Each partition has its own grid, listed below, with its supply pins on the M5
straps. Sizes are in um, and the M5 offset is taken from the core edge.

=====  =====  =======  =====  ======  ===========================================
Layer  Width  Spacing  Pitch  Offset  Placement
=====  =====  =======  =====  ======  ===========================================
M1     0.018                          rails along the cell rows
M2     0.018                          rails over the M1 rails
M3     0.09   0.126    10.8   2.7     whole core, cut at the register files
M5     0.216  0.072    2.7    1.35    whole core, supply pins
=====  =====  =======  =====  ======  ===========================================

The register files take their current from the M5 straps that cross their M4
supply pins, which are 0.096 um wide and 8.2 um long. Pairs every 5.4 um cross
a macro only once or twice, so a pin carries its current up to 5 um to a single
via. With that pitch and 0.12 um straps the sign-off ir check read 2.27% on VDD
and 1.73% on VSS, at the register files. Pairs of 0.216 um every 2.7 um cross
every macro at least three times. The offset keeps the M2-to-M5 vias clear of
the M3 straps, because a via over an M3 strap of the other net is dropped, and
a strap left without vias is dropped with it.

The top joins a partition by vias from its M6 straps onto the M5 pins. All four
partitions stand at the same height, so 1,475 of these points on each net are
common to the four copies. They feed the partition in its own IR analysis.

The partition's LEF gives each M5 supply strap as abutting pieces of 5.4 um,
the top's M6 pitch, with the joints midway between the top's M6 pairs, so that
each of the top's vias lands inside one piece. The metal is the same as a whole
strap's. The top's drop analysis loads a macro's current at the centre of each
of its supply shapes: whole straps would put a partition's 114 mW on the row at
its mid-height, while the pieces spread it over the partition's height, as its
cells draw it. The top's GDS merge reads a copy of the partition's GDS whose
via cells carry the prefix ``tdx_port_``, since both levels stream their
generated vias under names such as ``VIA_VIA45_1_2_58_58`` with different
shapes, and joined cells of one name gave every via on the top's 0.12 um M5
straps a pad 6 nm wider than the strap.

13.5 Static drop
----------------

The drops below were measured by the sign-off ir check of each level's
whole sign-off run (the partition's in run record "Run 009: the top's
gate-level runs and drop mended", the top's in "Run 011: the top's shift
mode looked at again"), on the layouts routed with these grids, with the
power of the workload run. The partition is fed at its 1,475 points per
net, the top at its bumps, with three points along each strap under an
opening, at its centre and 6 um to either side. The top carries the
partitions' 114.2 mW each as well as its own, 641.9 mW in all.

=========  ===  ===============  =====  =====================================
Level      Net  Drop             Share  Worst point
=========  ===  ===============  =====  =====================================
Partition  VDD  0.41% (2.9 mV)   1.0%   register file ``u_rxbuf.g_bank[5]``
Partition  VSS  0.49% (3.5 mV)   1.0%   a register file's clock buffer
Top        VDD  1.48% (10.3 mV)  2.0%   a bank's clock buffer at (696.8, 142.3)
Top        VSS  1.74% (12.2 mV)  2.0%   bank channel at (529.8, 103.1)
=========  ===  ===============  =====  =====================================

The top's worst points lie in the 10.8 um pin channels between the banks
and at the banks' edge, where the queues' output logic is densest, as for
the top's own cells alone (1.47% and 1.70%, run 008). With each partition's LEF strap as one shape,
the same layout read 4.10% on VDD and 4.60% on VSS at ``u_port3``, since the
analysis then drew each partition's whole current on the row at its
mid-height (section 13.4).

14 Protocol models
==================

14.1 Models
-----------

Two Murphi models check the link protocol and the grant pipeline at the
smallest sizes at which requests collide. Both are run by ``make model``
outside CI, with a limit of five minutes each, and their README ("Rumur
models") gives each rule and property.

The message model covers the link of one port. Its partner holds up to two
unacked frames, replays them on a nak or on its replay timer and acts on acks
between frames. A frame fills one beat, or starts in the end beat of the frame
before it and ends in the next beat, and any frame may fail its LCRC. The
receiver acks, naks once, drops duplicates and rolls back. The commit pointer
steps toward the commit target and crosses to the core side, which reads
committed beats and announces their messages. The model also holds the message
credits of two ports for one queue with two classes, the floor and pool with
growth and reclaim, drops, agent takes, the core reset and the link reset with
its sequence. A take above the floor may return its entry to the pool in any
state, which covers the quiet take and the share's rules. Per-port order and duplicates are checked on two marked
requests, chosen anywhere in the stream.

The grant model runs the top's grant pipeline cycle by cycle, one rule firing
per core cycle. Two ports announce up to two flits per cycle each to two
queues, limited by their free lane-buffer slots. The announcements pass the
partition register and the top-edge register, and the allocator grants each
queue round robin with this cycle's announcements bypassed. A grant takes five
register stages to the queue write and reads the oldest flit of its agent from
the lane buffer in cycle 7. Each queue gate has the registered idle state, the
holdoff count and the close register, with the enable one gate level from
them. The link reset of port 0 is asynchronous and passes two synchronizer
flops to the stop, flush and wait sequence.

The sizes of the two models are listed below.

==========================  ========  ========================================
Size                        Value     Note
==========================  ========  ========================================
message model
sequence numbers            4         duplicates 1 or 2 behind
partner window              2         frames unacked
receive buffer              2         beats
frames in flight            2         first beat to resolution
lane buffer of port 0       1         slot
queue                       5         4F + pool
F, pool                     1, 1
CRD_WINDOW, CRD_RECLAIM     2, 1
S, R                        1, 0      share and reserve, whose rules then
                                      equal those of CRD_RECLAIM = 1
grant model
ports, queues, LANES        2, 2, 2
lane-buffer slots           3         per port, below 5L + 4, so the walk
                                      stalls
queue entries               2         shared by both ports
grant to write              5         register stages, as in the design
stop, flush, least wait     6, 2, 6   cycles, as in the design
GATE_HOLDOFF                0, 1      both from reset
==========================  ========  ========================================

The models leave the following out:

- Frames longer than two beats, aborts and frames lost on the wire. An LCRC
  failure stands for all three at the receiver.
- The delay of the read pointer into the link clock, which only holds beat
  credits back, and the delay of message credits to the partner, which equals
  a partner that waits before sending.
- The snoop class, a second agent, and the responses and drops of port 1, which
  sends requests straight to the queue and has no link of its own.
- The allocator timing in the message model, where a grant and its queue write
  are one step.
- In the grant model, credits, drops, configuration, the partition clock
  gates, the link reset of port 1 and the core reset. The lane numbering of
  grants and the cap of L grants per port are left out too, because two queues
  cannot reach the cap.

The message model rolls back every frame behind a failed one, as the plan did.
The design keeps a frame that starts in the last beat of a failed frame (section
3.2), and that case is not covered by the model. The grant model holds the stop
from STOP until IDLE and the cycle counts of the sequence as built. Its stop
wait of 6 cycles is one more than its write needs, because the cycle in which
the design counts the write for the credit flush is not in the model.

14.2 Results
------------

Both models pass. The runs below were measured with ``make model`` on two
threads, and the times vary with the load on the machine.

============  ==========  =============  ==========  ==========================
Model         States      Rules fired    Time (s)    Deadlock check
============  ==========  =============  ==========  ==========================
tdx_msg       5,104,304   33,534,884     108 to 136  liveness and stuck states
tdx_grant     2,227,334   7,979,416      163 to 174  local bounds and stuck
                                                     states
============  ==========  =============  ==========  ==========================

About half of the time of the message model is its liveness pass. Its
liveness properties hold for every port and class credit, for the acks, for
the drain of the queue and for the marked requests, judged from states after
the last reset. The liveness pass of the grant model did not finish at its
size, so the grant model checks deadlock by local bounds instead. A port that
asks for a queue is granted within two cycles, and with the count invariant
every flit in a slot is granted within two cycles of being counted, written
five cycles later and taken whenever the agent is ready.

The properties checked are listed below.

=====================================  =======  ===============================
Property                               Model    How it is checked
=====================================  =======  ===============================
queue never overflows                  both     assertion on every queue write
credits never exceed free entries      message  invariant over credits, messages
                                                on their way and flits
responses never wait behind requests   message  every class keeps its floor,
                                                liveness of response credits
no message of a failed frame           message  assertion on every beat read
no duplicate, per-port order           both     marked requests, alternating
                                                tags in the grant model
receive buffer never overflows         message  assertion on every beat written
only the free floor after a flush      message  assertion at the flush, nothing
                                                of the port in flight after it
every grant meets a flit               grant    assertion at the lane-buffer
                                                read
counts match the lane buffers          grant    every slot announced, counted
                                                or granted
no write to a gated queue              grant    assertion at every write, a
                                                queue holding flits is clocked
slots never overflow                   grant    assertion and invariant
flush sees every write                 grant    no grant of the port in flight
                                                when its flush starts
=====================================  =======  ===============================

The property "only the free floor after a flush" leaves out the growth that
the design picks in the flush's first cycle from an announcement of the cycle
before it. That growth lands after the flush and gives one credit more, with
its entry taken from the pool (section 7.2).

14.3 Decisions
--------------

The plan left four points open that the models needed, and they were decided
as follows. The design and the interface follow them.

- A frame dropped together with a failed frame before it gets no ack or nak of
  its own. The partner replays it after the nak or on its replay timer.
- The partner resets with the link. After a link reset it starts again at
  sequence 0 with beat and message counts of 0.
- A link reset is held at least until the top's sequence has left IDLE and set
  hold_p. The minimum length of ``lnk_rst_n<p>`` in section 10.3 provides this.
- An agent takes any offered flit without depending on a later one, as the
  Silverside-TDX interface, section 3 requires. Because a queue is one FIFO for
  all classes, an agent that held back a request until a response arrived
  could wait forever on a response queued behind that request.

14.4 Counterexamples
--------------------

Each counterexample below broke a property for the plan as written. Each was
fixed in the design, and the fixed models pass. The testbench runs that cover
each case are named in the Silverside-TDX design review.

====  =======  ===========================================  ===================================
No.   Model    Failing case for the plan                    Fix
====  =======  ===========================================  ===================================
C1    message  A link reset returned the write pointer to   The link reset freezes the Gray
               the commit target while the crossing commit  commit pointer and returns the
               pointer kept stepping. Committed beats that  write pointer and commit target to
               it had not yet passed reached the core side  it. Committed beats not yet passed
               after the flush, whose credit flush had      are lost with the link (section
               already returned their credits.              3.2).
C2    message  The flush took the core side's copy of the   The flush comes at least 8 core
               commit pointer before the synchronizer held  cycles after the pin, more than the
               the frozen value, and committed beats        commit synchronizer needs (section
               appeared behind the flush.                   10.2).
C4    grant    A grant issued in FLUSH reached the lane     No grants to the port from STOP
               buffer under flush and met no flit.          until the sequence returns to IDLE
                                                            (section 10.2).
C5    grant    A flush of one cycle left an announcement    FLUSH lasts 2 cycles (section
               in the top-edge register, which was counted  10.2).
               and granted after the flush against an
               empty lane buffer.
C6    grant    Allocator counts cleared in the first flush  The counts are cleared in both
               cycle only kept the announcement that the    flush cycles (section 10.2).
               top-edge register passed on in the second
               cycle.
C8    grant    A queue idle term without the grants in      The idle term holds the ungated
               flight let the gate close between a grant    count of grants in flight. The
               and its write at a holdoff of 0 or 1, and    grant's wake term alone does not
               the write found the clock off.               suffice and is margin (section
                                                            9.2).
====  =======  ===========================================  ===================================

15 Verification
===============

15.1 Testbench
--------------

The self-checking testbench of ``tdx_top`` drives the four link ports as link
partners, which keep to the beat and message credits, and the six agent ports
as agents. A scoreboard holds every message sent and checks each flit, its
tag, its order per source port and agent, and the credits at rest. Each run
ends in BENCH PASS or BENCH FAIL. The sign-off runs the testbench in Verilator
on the RTL, on mutants and on the netlists of both levels, so the testbench
observes the block at its ports only. The runs are listed below.

============  ==============================================  ==========================
Run           Stimulus and checks                             Figures
============  ==============================================  ==========================
workload      four ports at line rate, 24-byte mean           line_gbps, line_msgs
port          port 0 alone at line rate, 9-byte mean          port_gbps, port_msgs
port18        port 0 alone at line rate, 18-byte mean         port18_gbps,
                                                              port18_msgs
linerate      four ports at line rate, 24-byte mean, 40,000   linerate_gbps,
              core cycles, fails below 5.52 messages per      linerate_msgs
              cycle or 394 Gb/s at a port (``make
              line-rate``, seeds 1 to 8, outside the
              sign-off)
linelate      as linerate, one port (seed mod 4) starting     linelate_gbps,
              10,000 core cycles after the others, measured   linelate_msgs
              from 4,000 after its start (``make
              line-rate``, seeds 1 to 8)
linefollow    one port sends the 18-byte load to cycle        linefollow_gbps,
              8,000, another from cycle 9,000, measured at    linefollow_msgs
              the second for 20,000 core cycles from cycle
              13,000, fails below 1.84 messages per cycle
              or 394 Gb/s (``make line-rate``, seeds 1 to 8)
lineafter2    three ports send the 18-byte load alone in      lineafter2_gbps,
              turn: to cycle 8,000, from 9,000 to 17,000,     lineafter2_msgs
              and from 18,000, measured at the third for
              20,000 core cycles from cycle 22,000, fails
              below 1.84 messages per cycle or 394 Gb/s
              (``make line-rate``, seeds 1 to 8)
lineafter4    four ports send the 24-byte load to cycle       lineafter4_gbps,
              8,000, then one (seed mod 4) sends the          lineafter4_msgs
              18-byte load alone from cycle 9,000, measured
              for 20,000 core cycles from cycle 13,000,
              fails as lineafter2 (``make line-rate``,
              seeds 1 to 32)
linelight     one port (seed mod 4) sends the 18-byte load    linelight_gbps,
              from reset, each other port a frame of 1 to 3   linelight_msgs
              messages of 1 to 8 DWs, started 20 to 60 core
              cycles after its last, measured at the loaded
              port for 20,000 core cycles from cycle 4,000,
              fails as lineafter2 (``make line-rate``, seeds
              1 to 8)
resets        link and core resets in traffic, swept over a
              frame's transfer, the commit and grant windows
errors        LCRC errors, lost frames, missing ends,
              duplicates, odd messages, beats beyond credit
cases         directed cases of the reference model
drops         agent enable changes, drops, configuration
              writes from several ports
order         latency with the gates open and closed, order   latency_ns,
              and tags under random ready, a stalled agent    latency_gated_ns,
                                                              stalled_agent_gbps
gating        single messages to gated queues at every
              GATE_HOLDOFF
queue         a full queue drained under writes every other   queue_fill,
              cycle                                           drain_flits_per_cycle
walk          frames and skipped frames at every DW position
timing        lane cap bursts, gate closing point at each
              holdoff
============  ==============================================  ==========================

15.2 Probe bench
----------------

The probe bench (``make probes``) builds the same testbench with probes bound
into the RTL of the receive buffer, the queues and the clock control, and runs
every run above on the RTL. It checks the read-to-write cycles of section 4
and the queue gates of section 9.2, which cannot be seen at the ports. A run
of the probe bench fails when a probe is missing. The probe bench is part of
the landing checks.

15.3 Unit bench and formal checks
---------------------------------

The delimiter's unit bench (``make delim-bench``) drives ``tdx_delim`` alone
through two core resets, an idle beat and a flush. It checks that quiet is low
in the first cycle after each reset and flush, because the walk's last position
is not reset, and high from the second cycle while the walk holds still. The bench can run on a copy of the RTL, such as one that
``make mutant-copy`` builds, and it is part of the landing checks.

The delimiter's formal check (``make formal-delim``) runs on ``tdx_delim``
from a start of zeros with free inputs. It proves that every position that the
walk holds, or that a table entry or landing point gives, lies on at most one
DW and one beat, and that a skip marker lies only on DW 15 of a beat. The walk
reads a table entry's skip select only at a skip marker, so the selects of the
other entries never reach an output. The check passes only on a proof.

The link side's formal check (``make formal-first-ptr``) runs on ``tdx_port``.
It proves that ``tdx_lnk_rx`` reads ``first_ptr_q`` only after a frame start
has written it since the last full reset. The register is read by the rollback
of an open frame and by the clear of that frame's start marker with clear_en. A
link reset closes the open frame, and the partition asserts its link reset
whenever its full reset is asserted, so a frame end that rolls back always
follows the write of its own frame's start. The receive buffer takes
clear_addr only with clear_en, so the reset value of ``first_ptr_q`` reaches no
output. The conditions of the proof are given in the next table.

==========================  =====================================================
Item                        Treatment
==========================  =====================================================
Start                       every register free, checked from the first full
                            reset of the link side
Inputs                      free, changing at ``lnk_clk`` edges, as the proof
                            has one clock
Resets                      asserted at once through the partition's
                            synchronizers, released through their two flops
Other units                 receive buffer, core side and credit return cut
                            out, so their outputs are free, the read and
                            commit pointers among them
Engines                     PDR for the proof, a bounded search of 16 cycles for
                            a cover of each read
==========================  =====================================================

The check passes only on the proof and both covers. It can run on a copy of
the RTL (``FIRST_RTL``), and it is part of the landing checks.

The link reset check (``make formal-link-reset``) runs on ``tdx_port`` and
models the link reset's assertion between ``lnk_clk`` edges, which a
simulation cannot show. The partition is lowered to single-bit gates, and
every flop bit whose next value depends on the output of the link reset
synchronizer gets its own copy of that logic. At the edge that ends the
reset's first low cycle, each such bit takes the value computed with the
reset asserted or the value computed with it released, each bit on its own.
The check proves that the Gray commit pointer changes by at most one bit per
edge, always equals the Gray code of the binary pointer, which steps by 0 or 1,
and holds still from the third edge of a link reset that stays asserted. Its
conditions are given in the next table.

==========================  =====================================================
Item                        Treatment
==========================  =====================================================
Start                       free, a full reset in the first cycle, then released
Inputs                      free, changing at ``lnk_clk`` edges, the link reset
                            pin among them
Clocks                      ``core_clk`` tied to ``lnk_clk``, since the core side
                            reaches the pointer only through the read pointer,
                            which moves the commit target alone
Other units                 register files, core side, credit return and LCRC
                            cut out, so their outputs are free
Engines                     PDR for the proof, a bounded search of 32 cycles for
                            covers of a step from 15 to 16 at the asserting edge,
                            a step at the second edge and the pointer frozen
==========================  =====================================================

The check passes only on the proof and the covers. It can run on a copy of the
RTL (``LINK_RST_RTL``), and it is part of the landing checks.

The formal check of mutant top30 (``make formal-top30``) runs ``tdx_delim``
with the mutant's next-start table beside its own, both fed from the window.
The mutant drops the frame's ownership from in_frame of DW 2, so the two tables
differ only in the entries of DW 2 of a beat in which a frame starts on DW 0, 1
or 2. The check proves that the walk never looks up an entry in which they
differ, so every output of the mutant follows the design's. The walk reaches
DW 2 of such a beat only behind a frame that starts on DW 13 of the beat before
and ends before DW 2, which makes it shorter than 6 DWs.

The check takes the stream as the link side commits it. Its assumptions on the
beats, in the order in which they enter the window, are given in the next
table.

==================  ==================================  ====================================
Marker              Assumption                          Reason
==================  ==================================  ====================================
start, frame open   comes with the open frame's end     the link side rolls back a frame that
                    before it                           a start marker cuts or that loses its
                                                        end (sections 2.1 and 3.2)
start               its frame is at least 6 DWs long    a shorter frame is rolled back, and
                                                        its start marker cleared or its first
                                                        beat written over (sections 2.2 and
                                                        3.2)
end, no frame open  free                                it follows a flush (section 3.3)
==================  ==================================  ====================================

The beat data and the lane buffer's free slots are left free in every cycle,
which covers every stream and slot count. The proof is by induction over 164
assertions: invariants on the walk's position, the landing points, the table
entries that the walk can take and the frame context, besides the lookup
itself. It holds for L = 2, where the walk looks up one table entry a cycle,
and an assertion fails it at any other L. With frames down to 4 DWs allowed
(``TOP30_TASK=short``) the walk reads a differing entry at step 6 and the check
fails, and ``TOP30_TASK=reach`` covers a differing entry and the walk on DW 2
of a beat in which a frame starts on DW 3. The proof is part of the landing
checks.
