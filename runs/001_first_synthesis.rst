..
   ==========================================================================
   001_first_synthesis.rst: first synthesis counts and the choice of L
   ==========================================================================

Run 001: first synthesis and the choice of L
============================================

Both levels were synthesized at the planned L = 4 with every register kept
(commit 6f882ff). The counts came out well above the plan. The partition reached
109,411 cells, which is about the largest level that sign-off handles on this
machine, and placed at 131,422 instances before any clock tree or hold
buffer. The lane buffer alone took 54,901 cells, the delimiter 24,121 and the
next-start table 10,996.

The sizing parameter was then synthesized at each allowed value below 4.
These figures come from the same RTL with only ``LANES`` changed.

=====  ==========  =========  ==============================
L      tdx_port    tdx_top    Four partitions and the top
=====  ==========  =========  ==============================
2      67,159      76,897     345,533
3      86,095      82,483     426,863
4      108,552     86,715     520,923
=====  ==========  =========  ==============================

The plan asks for L to be set where the placed instances come nearest 66,000
per partition and 35,000 at the top, about 300,000 in all, so L = 2 was
chosen. On the RTL of commit 1df0faa with the link reset fix, L = 2 gives
69,807 cells per partition (14,550 flops) and 75,029 at the top (18,600
flops), 354,257 in all.

The top stays about twice its estimate at any L. Its flops are the four-flit
prefetch of each queue, the lane transport and merge registers and the
credit counts, none of which the estimate counted.

The choice costs one target. Two lanes carry two messages a cycle, so a
port holds the line rate only for messages of 18 bytes or more. The bench's
one-port run at 9 bytes fell from 400.1 Gb/s at L = 4 to 238.1 Gb/s at L = 2,
and the goal of 394 Gb/s stands open. The four-port run at 24 bytes reached
398.6 Gb/s at L = 2.
