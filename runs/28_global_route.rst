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
was::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              851934        155759           18.28%             0 /  0 /  0
    M4             1042164        362350           34.77%             0 /  0 /  0
    M6              691575        226544           32.76%             0 /  0 /  0
    Total          5675726       1408049           24.81%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (134.5, 115.1) (136.8, 117.4) um: 96% of what detailed routing can fill

The tightest gcells lie in the channel between the Cb and Cr line buffers,
among their pins. Each trial is one placement; whether zero overflow holds
for other placer seeds was not tried.
