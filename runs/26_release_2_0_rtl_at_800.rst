.. ----------------------------------------------------------------------------
.. 26_release_2_0_rtl_at_800.rst  Release 2.0 RTL through the flow at 800 ps
.. ----------------------------------------------------------------------------

===================================================
Run 26: release 2.0 RTL through the flow at 800 ps
===================================================

This run built the RTL of release 2.0 (c6ad691) from synthesis to GDS with
the functional and shift constraints at 800 ps, in a worktree of its own,
to learn what synthesis and repair alone make of the new clock before any
RTL change. Sign-off then ran its slack, clocks and electrical checks on
the result (``--only slack,clocks,electrical``). Two flow faults stopped the
first attempt, and both were fixed before the second.

1 Flow faults
=============

Synthesis at 800 ps counted 97,262 cells (20,074 um2), and the outline rule
gave a die of 290.574 x 147.420 um. Detailed routing then stopped with 238
shorts and spacing faults left after its four rounds, all along the pin
edge of residual buffer B (the router's line is quoted in "Thebe-IRD tool set",
section 5 "Log excerpts").

On this outline buffer B's west edge stood at x = 180.102 um, where an M3
track (180.117) and an M5 track (180.120) fall inside its 24 nm pins, and
the vias' M4 landings reached the macro's supply pins 48 nm in. On the
release 2.0 outline the same edge sat on an M5 track with the nearest M3
track 3 nm outside the pin. The macro row now moves each west-facing pin
edge to the first M5 track with no M3 track inside the pin (136f164).

With the row moved, the clock tree step stopped::

    [ERROR FLW-0912] Branch of u_resid_a.u_write_gate.u_cell ends +22.2 ps from the mean, outside 15.0 ps.

Both branches of buffer A hung on one tree net, whose load the later
trunks raised, and the write branch had no delay buffer left to take out.
Such a branch now moves its trunk to the nearest free net that arrives
early enough (9b7bd43); the two branches then ended 9.1 and 3.2 ps early.

2 Result
========

The second attempt routed with no violation. The flow's final report gave
+12.8 ps of setup slack, and sign-off gave the figures in the following
table.

=============================== ===============================
Figure                          Run 26
=============================== ===============================
Setup slack, func, SS           +9.5 ps
Hold slack, func, FF            +8.2 ps
Port registers from the mean    19.3 ps
Clock skew, insertion delay     47.3 ps, 424 ps
Clock slew at registers, TT     25.8 ps
Electrical                      13 of 13 items passed
SLVT share of placed cells      15.7% of 114,691 (own script)
=============================== ===============================

::

    PASS  electrical   13 of 13 items passed, 690 s
    PASS  slack        42 of 42 items passed, 694 s
    PASS  clocks       16 of 16 items passed, 2232 s

Repair swapped 31,973 cells to a faster flavour in placement alone, and the
first global route ended with five gcell edges over their adjusted capacity
by one track. The stall copies all stood together near (153, 75) um, with
54 to 73 ps of slack into them and 171 ps or more out of them
(scripts/stall_paths.tcl).

3 Decision
==========

Release 2.0's RTL meets 800 ps only by repair, with 9.5 ps left, twice the
SLVT share of release 2.0 and an overflowed global route. The timing plan
(lane specification, section 9) therefore cuts the deepest logic of run 25
by registers, and the layout of release 3.0 starts from that RTL (run 27).
Gate-level runs, power, IR, DRC and the other sign-off checks were not run
on this layout.
