.. ----------------------------------------------------------------------------
.. 28_global_route.rst  First global route without overflow
.. ----------------------------------------------------------------------------

===========================================
Run 28: first global route without overflow
===========================================

Run 27's first global route ended with eight gcell edges over their
adjusted capacity by one track, none short of physical tracks, at scattered
places below the macro row. The placer's density target of 56% and its
routability target of 0.9 had been set for release 2.0, whose cells were
fewer. This run placed and routed globally twice from the same synthesis
(commit f743ec9, with u_out's registers left ungated), each with one
change, in two worktrees side by side at six threads each.

1 Result
========

Both trials ended the first global route with no overflowed edge. The
figures are listed in the following table.

======================================= =========== ============ ============
Figure                                  Run 27      Routability  Density
                                                    target 0.85  55%
======================================= =========== ============ ============
Edges over at the end of the first GR   8           0            0
Most used gcells (share of what          97%         97%          96%
detailed routing can fill)
Setup at global route (flow)            +8.6 ps     +10.0 ps     +12.7 ps
======================================= =========== ============ ============

The density of 55% was kept (a22b9a4), since it gave the larger slack at
global route. With it the layer usage at the end of the first global route
was as in the following table, with no overflowed edge on any layer (the
router's report is quoted in "Thebe-IRD tool set", section 5 "Log excerpts").

======= ========= ========= =========
Layer   Resource  Demand    Usage
======= ========= ========= =========
M2        851,934   155,759    18.28%
M4      1,042,164   362,350    34.77%
M6        691,575   226,544    32.76%
Total   5,675,726 1,408,049    24.81%
======= ========= ========= =========

The tightest gcells, between (134.5, 115.1) and (136.8, 117.4) um, were
filled to 96% of what detailed routing can fill; they lie in the channel
between the Cb and Cr line buffers, among their pins. Each trial is one placement; whether zero overflow holds
for other placer seeds was not tried.
