..
   ==========================================================================
   006_top_route.rst: scan chains, top clock trunk and first top route
   ==========================================================================

Run 006: chains, trunk and the top's first route
================================================

Both levels were built at commit f9753dc with ``make pnr`` and ``make
pnr-tdx_top-layout`` (eight threads): scan chains stitched after global
placement, the partition routed to GDS with views written from its routed
database one corner per session, and the top taken through its trunk,
trees, global and detailed route.

Two faults stopped the first trials. The banks were placed with
``place_macro -exact`` on a row that is not on an M4 track, so no bank pin
had an access point and global routing stopped; the floorplan now puts the
bank row on the next M4 track. The partition timed its receive hold from
the mean arrival of its link tree, while at the top a beat can change at
the link clock's edge at the pin, so every rx bit missed hold by about
60 ps at the top, about 18,000 hold buffers went into the strips under the
partitions and global routing overflowed by 39,002. The partition now takes
that hold from the clock at its pin and holds the delay itself.

=========================  ===========  ===========  ==========  =========
Stage                      core_clk     Link clocks  Hold        Cells
=========================  ===========  ===========  ==========  =========
partition final            +17.8 ps     +121.5 ps    +7.7 ps     91,128
top placement              +17.7 ps     +200.0 ps    +7.2 ps     110,739
top global route           -42.3 ps     +172.6 ps    n/a         131,049
top detailed route         n/a          n/a          n/a         748 router violations
=========================  ===========  ===========  ==========  =========

Global routing of the top left 2,042 gcell edges in the reserve of the
adjusted capacity, none short of tracks. 711 of the 748 router violations
lie in the 2.7 um strip between the south edge and the partitions, most of
them M6 shorts and end-of-line keep-outs beside the top's M6 strap pair at
the strip's edge, where about 690 port buffers per partition also stand.
The final stage stops at extraction on the shorts, so the top has no SPEF
or GDS from this run. The fix is to keep the core grid's M5 and M6 straps
out of the strip, or to give the strip more height.

In a scratch trial on the same trunk, the gate outputs on the global routes
were 34.5 ps apart by the project's clock check (25 ps limit), the ungated
branch spread 176 ps and skew across the block was 206 ps against 120 ps.
The clock figures of the final top are not measured.
