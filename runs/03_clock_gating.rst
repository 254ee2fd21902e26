.. ----------------------------------------------------------------------------
.. 03_clock_gating.rst  Inferred clock gates and placement at 909 ps
.. ----------------------------------------------------------------------------

==========================================
Run 03: clock-gate inference, placement
==========================================

Most flops of the lane load only in some cycles of the window, and the kit
has no flop with an enable, so each carried a load multiplexer. Synthesis now
infers clock gates with the kit's ICG (commit daeeda6), and the floorplan
hook moves every gate's test enable to test_mode so that scan shift clocks
every flop. The results are listed in the following table.

================================== =============== ===============
Figure                             Run 02          Run 03
================================== =============== ===============
Cells, synthesis                   129,651         106,049
Clock gates                        7               4,255
Area, standard cells (um2)         19,521          17,459
Outline (core)                     -               303.48 x 151.74 um
Setup at SS, detailed placement    -99.5 ps        -359.1 ps
Setup at SS, after repair          +23 ps          +15.7 ps (TNS 0)
Hold after repair                  +1.5 ps         +1.5 ps
SLVT share                         -               5.8%
================================== =============== ===============

Placement met the plan's bar (within 5% of the period) after repair. The
routing estimate's top 1% stood at 0.997 of its target. The picture
(runs/img/place.png) shows the seven macros along the north edge and the
stream pins on the south edge.
