..
   ==========================================================================
   015_barred_cells_budgets.rst: dont-use cells and shared crossing budgets
   ==========================================================================

Run 015: no dont-use cell in either level, each level holds its share
======================================================================

Both levels were rebuilt from synthesis at commit 699a82e, at four threads,
with the two fixes below. The top was built on the rebuilt partition. This
build was not signed off. It measured the fixes before the later changes of
the closure were built on it.

Dont-use cells
--------------

The floorplan step of the stock flow repairs timing (unbuffer, size up, swap
and threshold swap) before any stage has applied the flow's dont-use list,
and the ECO sessions after the route load the database without it. Run 013's
routed partition therefore held 9,529 cells that the platform bars, and the
top 10,945. The floorplan repair gave most of them, and the routed ECO gave
the hold buffers.

=============  ========  =========  =========  =========  ========  ========
Level          INVxp33   NOR2xp67   HB1xp67    HB2xp67    others    total
=============  ========  =========  =========  =========  ========  ========
tdx_port 013   7,059     1,155      944        214        157       9,529
tdx_top 013    9,430     761        226        4          524       10,945
both, 015      0         0          0          0          0         0
=============  ========  =========  =========  =========  ========  ========

The floorplan step now applies the list first (``PRE_FLOORPLAN_TCL``), as
does every ECO session. The floorplan check fails on any instance of a
dont-use cell, except the clock gates that the RTL instantiates and the
trunk sizes (ICG cells). Fill and tap cells are physical only and are left
out. The check was seen to fail on run 013's routed partition, with ten cell
kinds::

    FAIL 7055 instances of the dont-use cell INVxp33_ASAP7_75t_R
    FAIL 1142 instances of the dont-use cell NOR2xp67_ASAP7_75t_R
    FAIL 944 instances of the dont-use cell HB1xp67_ASAP7_75t_R
    ...
    5876 passed, 10 failed

Crossings between the levels
----------------------------

The partition's own constraints gave the link reset from its pin the whole
core period, while the top took 400 ps of it to the pin, so the partition
alone did not hold its share. It now has 309 ps. The other shared crossings
were checked and are listed with each level's share in the specification,
section 10.4. One more was found open: the core reset into a partition's
full-reset synchronizer, which the top timed through the view's arc against
the whole period, without the partition's link clock insertion. The top now
holds its 350 ps to the pin, the share that the partition's input budget
leaves it. An early sign-off of the placed top with the new constraints
passed sdc (27 of 27) and exceptions (3 of 3).

Figures
-------

The flow's final figures at SS and FF, over all paths of each session:

=========================  ==============  ==============
Figure                     Run 013         Run 015
=========================  ==============  ==============
tdx_port setup, SS         +9.2 ps         +9.4 ps
tdx_port hold, FF          +12.2 ps        +12.2 ps
tdx_port shift hold, FF    +12.2 ps        +7.5 ps
tdx_port cells             91,186          91,353
tdx_top setup, SS          +19.1 ps        +11.4 ps
tdx_top hold, FF           +10.1 ps        +12.5 ps
tdx_top cells              127,997         129,538
tdx_top gate outputs       50.5 ps         63.6 ps
=========================  ==============  ==============

Without the barred hold buffers the partition's shift hold at FF has 7.5 ps
left, under the ECO's 10 ps margin, at a scan input in the link side. The
top's gate outputs moved with its tree (at four threads, where run 013 was at
eight), and the clock structure is redone in the closure.
