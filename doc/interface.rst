.. ==========================================================================
.. interface.rst: ports, registers and rules of Silverside-TDX
.. ==========================================================================

========================
Silverside-TDX interface
========================

1 Block ports
=============

The block ``tdx_top`` receives four link streams at its south edge and delivers
flits to six agents at its north edge. In the tables, p runs from 0 to 3 and a
from 0 to 5. Formats of beats, frames, messages, flits and tags are given in
the Silverside-TDX specification, section 2.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=============  ===  =====  ======  ===================================================
Port           Dir  Width  Edge    Function
=============  ===  =====  ======  ===================================================
core_clk       in   1      north   core clock, 1.41 GHz
lnk_clk<p>     in   1      south   link clock of port p, 781.25 MHz, asynchronous
scan_clk       in   1      north   scan shift clock, 100 MHz
core_rst_n     in   1      north   core reset, active low, asynchronous assertion
lnk_rst_n<p>   in   1      south   link reset of port p, active low, asynchronous
scan_mode      in   1      north   1 selects scan_clk everywhere and holds resets off
scan_en        in   1      north   1 shifts the scan chains
scan_in        in   80     north   chain inputs
scan_out       out  80     north   chain outputs
=============  ===  =====  ======  ===================================================

Bits 15:0 of the scan ports serve the top's chains and bits 16+16p to 31+16p
the chains of partition p. The RTL ties scan_out low, and the chains are
stitched in the layout.

1.2 South edge
--------------

Each port p has the ports below, all synchronous to ``lnk_clk<p>``.

===============  ===  =====  ==================================================
Port             Dir  Width  Function
===============  ===  =====  ==================================================
rx<p>_valid      in   1      a beat is present
rx<p>_sop        in   1      a frame starts in the beat at DW rx<p>_start
rx<p>_start      in   4      first DW of the starting frame
rx<p>_eop        in   1      a frame ends in the beat at DW rx<p>_end
rx<p>_end        in   4      last DW (LCRC) of the ending frame
rx<p>_data       in   512    DW i in bits 32i+31:32i
ack<p>_valid     out  1      one-cycle pulse per reply (section 2.2)
ack<p>_nak       out  1      1 for a nak, 0 for an ack
ack<p>_seq       out  12     sequence number of the reply
crd<p>_beat      out  7      beat credit limit, modulo 128 (section 2.3)
crd<p>_msg       out  144    message credit counts, modulo 256 (section 2.3)
===============  ===  =====  ==================================================

The ack and credit outputs come straight from registers.

1.3 North edge
--------------

Each agent a has the ports below, all synchronous to ``core_clk``.

===============  ===  =====  ==================================================
Port             Dir  Width  Function
===============  ===  =====  ==================================================
agt<a>_valid     out  1      a flit is offered
agt<a>_ready     in   1      the agent takes the offered flit
agt<a>_flit      out  256    the flit
agt<a>_tag       out  24     the flit's tag
===============  ===  =====  ==================================================

The flit and tag outputs come straight from registers. agt<a>_valid is its
register ANDed with a core reset synchronizer output, so that it falls as soon
as ``core_rst_n`` asserts.

1.4 Port budgets
----------------

The external delays that the block is built for are given here, against the
clock of each port. Setup uncertainty is 21 ps on ``core_clk`` and 38 ps on the
link clocks, and hold uncertainty is 10 ps.

==============================  ============  ===========  ============
Ports                           Clock         Input delay  Output delay
==============================  ============  ===========  ============
rx<p>_*                         lnk_clk<p>    510 ps
ack<p>_*, crd<p>_*              lnk_clk<p>                 640 ps
agt<a>_*                        core_clk      320 ps       320 ps
==============================  ============  ===========  ============

2 Link ports
============

2.1 Receive stream
------------------

The port has no backpressure. It accepts each beat with rx<p>_valid = 1 while
its link side is out of reset, and ignores beats while the link side is in
reset. The partner keeps itself within the buffer through the beat credits of
section 2.3. crd<p>_beat reads 0 while the link side is in reset, and the
partner's beat count restarts at 0 with the link. A partner that keeps to the
credit rule therefore never sends into a port in reset. A partner that sends
beyond its beat credits loses the frames that do not fit, which are handled as
failed frames.

2.2 Frame outcomes and replies
------------------------------

The expected sequence number is 0 after a link reset. Frames are resolved in
stream order, and each is handled as the table gives. A frame fails when its
LCRC is wrong, when it is aborted, when it is shorter than 6 or longer than 134
DWs, or when one of its beats finds the receive buffer full. A frame is aborted
when 134 DWs pass without its end, and when a start marker arrives in a beat
without an end marker while it is open. A beat that holds a whole frame while a
frame is open drops both frames. The stream rules are given in the
Silverside-TDX specification, section 2.1. A good frame is ahead when the
difference (expected - seq) mod 4096 lies in 2049 to 4095, and is a duplicate
when it lies in 1 to 2048.

===============================  ===============================  ========================
Frame                            Action                           Reply (ack<p>_seq)
===============================  ===============================  ========================
good, seq = expected             committed, expected + 1          ack (seq)
good, duplicate                  dropped                          ack (expected - 1)
failed or ahead, no nak pending  dropped, a nak is now pending    nak (expected - 1)
failed or ahead, nak pending     dropped                          none
===============================  ===============================  ========================

A pending nak is cleared by the next committed frame. Sequence arithmetic is
modulo 4096, so a nak right after a link reset carries 4095. A dropped frame
delivers no message and applies no configuration write. A frame that starts in
the last beat of a failed frame is judged by its own sequence number. The open
frame at a link reset is dropped without a reply. A reply is registered on
ack<p>_valid three ``lnk_clk<p>`` cycles after rx takes the beat that resolves
its frame.

2.3 Credits
-----------

The partner counts the beats it sends after a link reset, replays included,
starting at 0. It may send beat n while (crd<p>_beat - n) mod 128 is not 0. A
dropped or rolled-back beat is freed like a beat that was read. A beat counts
as received when it leaves the port's LCRC pipeline, three ``lnk_clk`` cycles
after rx. When the pipeline and the receive buffer are empty, crd<p>_beat
equals the beats accepted since the link reset plus 64, modulo 128.

For agent a and class c, bits 8(3a+c)+7 to 8(3a+c) of crd<p>_msg hold the
binary count, modulo 256, of the message credits given to the partner since the
link reset. A message spends one credit of its agent and class on its first
transmission. A replay does not spend again. Only a message of class 0 to 2, to
agent 0 to 5, in a coherence TLP, before any PAD and within the payload spends
a credit. The partner may send such a message while its count of spent credits
differs from the credit count. The counts rise by at most one per core cycle
each, except the first value after a reset, which can show several credits at
once. The delay from each event to the count is given in the Silverside-TDX
specification, section 7.2.

When nothing is in flight, every queue is empty and the counts have settled,
crd<p>_msg minus the credits spent, modulo 256, equals the entries assigned to
(p, a, c). This is at least F = 2 and, unless CRD_WINDOW was lowered, at most
max(F, CRD_WINDOW). The 12 values of one agent add up to at most 128.

3 Agent ports
=============

A flit moves in a cycle in which agt<a>_valid and agt<a>_ready are both 1. Once
valid is raised it stays, with the flit and tag unchanged, until the flit is
taken. Ready may change in any cycle and need not wait for valid.

Flits from one source port to one agent are delivered in the order of their
messages in the stream, and their tag counts rise by one each, modulo 2^16. The
order between flits of different source ports is free. The flit and tag fields
are given in the Silverside-TDX specification, section 2.6.

An agent must take any offered flit without waiting for a later flit of its
queue. A queue is one FIFO for all three classes, so an agent that keeps
requests waiting for a response has to store them itself. An agent that holds
ready low holds back only the messages to itself, because credits are kept per
agent.

The latency of a message from its frame's LCRC beat to agt<a>_valid is bounded
in the Silverside-TDX specification, section 4.

4 Registers
===========

The registers live in the top on the core clock. They are written by the
payload of configuration TLPs (Silverside-TDX specification, section 2.7) and
cannot be read back. Writes to other addresses are ignored, and data bits above
each register's width are ignored.

=======  ============  =====  ======  ===================================================
Address  Name          Bits   Reset   Function
=======  ============  =====  ======  ===================================================
16'h0    AGT_ENABLE    [5:0]  6'h3F   agent enable mask, bit a for agent a
16'h4    GATE_HOLDOFF  [7:0]  8'd8    idle cycles before a region's clock gate closes
16'h8    CRD_WINDOW    [7:0]  8'd14   most entries one port, agent and class may hold
16'hC    CRD_RECLAIM   [7:0]  8'd0    pool level below which takes return entries above
                                      the floor to the pool
=======  ============  =====  ======  ===================================================

The top registers each write at its edge and then in the register itself.
The new value reaches the logic that uses it in the cycles of the next table,
counted from the cycle n in which the partition drives the write on cfg_valid.

============  ==========================  ==============================================
Register      First cycle with new value  Where it acts
============  ==========================  ==============================================
AGT_ENABLE    n + 4                       agt_enable of every partition, for messages
                                          walked in that cycle or later
GATE_HOLDOFF  n + 3                       holdoff compare beside each clock gate
CRD_WINDOW    n + 2                       growth decision of the credit accounting
CRD_RECLAIM   n + 2                       reclaim decision at a take
============  ==========================  ==============================================

A change of AGT_ENABLE applies to messages by the cycle in which the partition
walks them. It applies to each message whose frame starts at rx 100 core cycles
or more after the ack of the configuration frame, and messages sent earlier may
see either value. The rule holds when the sending port's core side has read
every earlier beat by the ack and the configuration frame's last beat holds no
start of a later frame. It then leaves more than 20 core cycles of margin for a
configuration frame of 134 DWs. Flits already announced or in a queue are not
affected. A change of CRD_WINDOW or CRD_RECLAIM applies to the next growth or
take. A region's gate closes after the larger of 1 and GATE_HOLDOFF idle
cycles.

5 Requests that meet
====================

Where two requests meet on one register or resource, the outcome is given by
the next table. Where it says that the order is free, either order is correct.

==============================================  ==============================================
Requests                                        Outcome
==============================================  ==============================================
writes from several ports to one register in    applied in port order, so the highest port's
one cycle                                       data stands
writes from several ports in different cycles   applied in arrival order, which the streams do
                                                not fix (order free), the last to arrive stands
several writes from one port                    applied in stream order
several ports with flits for one queue in one   one write per cycle, round robin over the
cycle                                           ports, order between ports free
several lanes of one port for one agent in one  one grant per cycle, the oldest flit first,
cycle                                           the others in later cycles
one port winning more than L = 2 queues in one  L grants, counted from a start agent that moves
cycle                                           on by one in each such cycle, the other queues
                                                get no grant in that cycle
a queue write and a take in one cycle           both take place
a take, a drop and a growth on one credit       all are applied, and the credits they give
count in one cycle                              reach crd_msg one per core cycle
a growth and a reclaim in one queue in one      both take place, each decided on the registered
cycle                                           pool level
a take, drop or growth of port p and the        the take's credit is part of the flushed
credit flush of port p in one cycle             credits, a drop or growth is lost with the
                                                port's other credits and the pool keeps the
                                                entry, and a growth from an announcement of
                                                the cycle before the flush lands after it and
                                                gives one credit more
link resets of several ports at once            each port runs its own sequence, the credit
                                                flushes take one port per cycle, lowest port
                                                first, and the others wait in STOP
a grant and a link reset of its port            a grant issued before the port's sequence
                                                leaves IDLE completes its write and the flit
                                                is delivered, no grant follows until the
                                                sequence returns to IDLE
a grant and the closing of its queue's gate     the gate stays open until the write, because
                                                a queue with grants in flight is not idle
a grant and a core reset                        the flit is lost with the queue contents
a configuration write and a link reset of the   a write registered by the top stands, pairs still
sending port                                    in the partition are discarded
a configuration write and traffic               section 4
an agent disabled with its flits in a queue     the flits are delivered
==============================================  ==============================================

6 Resets
========

Each reset asserts asynchronously and is released in the clock domain it
serves. The minimum lengths are derived in the Silverside-TDX specification,
section 10.3. The effect of each reset alone is given here.

==================  ===============  ===========================================================
Reset               Minimum length   Effect
==================  ===============  ===========================================================
core_rst_n          9 core_clk       the whole block: queues emptied, registers, credit
                    cycles           accounting and tag counts to their reset values, and the
                                     link side of every port reset as by a link reset, with
                                     its pointers and unread beats cleared
lnk_rst_n<p>        4 lnk_clk<p>     the link side of port p (sequence, pending nak, acks,
                    cycles           credit outputs, open frame, commit pointer frozen), then
                                     a flush of its core side and its credits, with its
                                     queued flits delivered
==================  ===============  ===========================================================

No port accepts a transfer while the logic behind it is in reset. The port
states during each reset are given below.

==================  ==============================================================
Reset               Ports during the reset
==================  ==============================================================
core_rst_n          agt<a>_valid 0, agt<a>_ready ignored, all rx<p> ignored,
                    ack<p>_valid 0, crd<p>_beat and crd<p>_msg 0
lnk_rst_n<p>        rx<p> ignored, ack<p>_valid 0, crd<p>_beat and crd<p>_msg 0,
                    other ports and the agent ports run on
==================  ==============================================================

A message of port p is delivered when its grant was issued before the top's
sequence for port p left IDLE, and is discarded otherwise, even when its frame
was acked. Flits already granted reach their queues, and flits in a queue stay
and are delivered. The sequence starts within four core cycles of the pin's
fall. The link side leaves reset at most 21 core cycles after lnk_rst_n<p>
falls and at most 6 after it rises, whichever is later, and crd<p>_beat turns
non-zero at most 4 ``lnk_clk<p>`` cycles after that. crd<p>_beat then follows
section 2.3 from a beat count of 0, which gives 64 once the buffer is empty.
The message counts rise to the free part of port p's floor, F minus the flits
of (p, a, c) still queued, or one more where the entry grows after the flush
from an announcement of the cycle before it.

lnk_rst_n<p> must be held for its minimum length. A shorter pulse still starts
the sequence, so that the core side and the credits are flushed, but the link
side can run for a few cycles between the pulse and the top's hold.

A core reset also resets the link side of every port. Each partner must restart
its link with it (sequence 0, beat and message counts from 0), as after a link
reset. The block enters the reset at the first core edge after core_rst_n
falls, agt<a>_valid aside, and leaves it at the third core edge after
core_rst_n rises. After the core reset crd<p>_beat reads 64 and each message
count rises to F.

The first access after a reset is allowed in the first cycle after it ends. An
agent may assert ready at once. A partner may send its first beat in the first
cycle in which crd<p>_beat is not 0.

7 Partition ports
=================

7.1 Port list
-------------

The partition ``tdx_port`` has no parameters. Its sizes come from package
``tdx_pkg``. Its clock, reset and test ports are listed first.

=============  ===  =====  ===================================================
Port           Dir  Width  Function
=============  ===  =====  ===================================================
core_clk       in   1      gated core clock from the top, scan_clk in scan
                           mode
lnk_clk        in   1      link clock of the port, or the partition's gated
                           core clock in scan mode, from the top's link
                           clock mux
core_rst_n     in   1      a register copy of the top's synchronized core
                           reset, synchronous to core_clk
lnk_rst_n      in   1      link reset, asynchronous, low while the link side
                           must be held
scan_mode      in   1      scan mode, holds the reset synchronizers off
scan_en        in   1      scan shift enable
scan_in        in   16     chain inputs
scan_out       out  16     chain outputs, tied low in the RTL
=============  ===  =====  ===================================================

The link ports of the partition are those of section 1.2 without the port
number (rx_valid, rx_sop, rx_start, rx_eop, rx_end, rx_data, ack_valid,
ack_nak, ack_seq, crd_beat, crd_msg), on ``lnk_clk``. The ports toward the top
are listed below with their widths at L = 2. Lane j uses bit j of ann_valid,
ann_drop and gnt_valid, bits 3j+2 to 3j of ann_agent and gnt_agent, bits 2j+1
to 2j of ann_class and bits 256j+255 to 256j of lane_flit.

=============  ===  =========  ==========  ===============================================
Port           Dir  Width      Clock       Function
=============  ===  =========  ==========  ===============================================
crd_gray       in   144        core_clk    Gray credit counts, bits 8(3a+c)+7 to
                                           8(3a+c), synchronized into lnk_clk here
flush          in   1          core_clk    synchronous flush of the core side, 2 cycles
agt_enable     in   6          core_clk    agent enable mask, two cycles behind the
                                           top's AGT_ENABLE register
ann_valid      out  2          core_clk    announcement per lane, registered at the end
                                           of cycle 3
ann_agent      out  6          core_clk    agent of the announcement
ann_class      out  4          core_clk    class of the announcement
ann_drop       out  2          core_clk    1 for a drop with its credit returned, 0 for
                                           a flit that waits in the lane buffer
gnt_valid      in   2          core_clk    grant per lane bus, in cycle 7, from the
                                           top's transport register through the
                                           lane sort
gnt_agent      in   6          core_clk    agent of the grant
lane_flit      out  512        core_clk    flit per lane bus, registered, valid in the
                                           cycle after the grant
cfg_valid      out  1          core_clk    configuration write, registered
cfg_addr       out  16         core_clk    register address
cfg_data       out  32         core_clk    register data
idle           out  1          core_clk    registered, nothing to do in the core side
wake           out  1          lnk_clk     registered, a committed beat is unread
=============  ===  =========  ==========  ===============================================

7.2 Rules toward the top
------------------------

Announcements of one cycle are ordered by lane index, lane 0 oldest. Only a
non-drop announcement takes a lane buffer slot. A message to agent 6 or 7, of a
reserved class, or truncated, is not announced. ann_valid need not be dense,
because a lane that the walk spends on such a message, on a PAD header or on a
step across a frame boundary announces nothing. Counting from the receive
buffer read of the beat in cycle 0, an announcement is registered at the end
of cycle 3, and at the end of cycle 4 for the second lane group of the beat.

For a grant on lane bus j in cycle 7 for agent a, the partition drives the
oldest flit it holds for agent a on lane_flit[j] in cycle 8. The top grants a
port and agent no more flits than were announced without a drop, each agent at
most once per cycle, and at most L flits per cycle. The grants of one cycle use
lane buses 0 to n-1, ordered by agent number. The slot of a granted flit is
freed at the end of cycle 7, and the walk can take it again from cycle 8.

The partition sends configuration pairs one per cycle in stream order, and the
walk waits behind them. The top ignores the partition's outputs in a cycle in
which the partition's clock did not tick. The conditions for idle
and wake are given in the Silverside-TDX specification, section 9.2, and the
flush in section 10.2. Cycle numbers in this section are those of the pipeline
in section 4 of that document. The top holds lnk_rst_n low from before the
flush until the flush is done.
