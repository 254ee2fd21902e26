.. ----------------------------------------------------------------------------
.. 22_port_reset_signoff.rst  Early port reset, rebuild and sign-off
.. ----------------------------------------------------------------------------

==================================================
Run 22: early port reset, rebuild and sign-off
==================================================

This run rebuilt release 2.0 from synthesis to GDS with ``make final`` at
commit 0380899, which resets ``blk_ready`` and ``res_valid`` one edge before
the rest of the core (design review R39), and ran ``make signoff`` on it
with the Liberty views of that layout committed (a84c34d). Sign-off gave
``SIGNOFF FAIL thebe_ird: 27 passed; failed: gatesim, electrical``. The own
checks were stopped after the sign-off step, because the layout was rebuilt
at once for the fix below (run 23).

1 Gate-level runs
=================

Every gatesim run passed on both netlists, among them the eleven runs of the
synthesized netlist from the random start state of seed 1, which had failed
at 2.273 ns in run 21. The check failed only because the row of
signoff/pending that listed them had nothing left to cover::

    FAIL  gatesim      22 of 23 items passed, 2387 s
            fail pending/synth/test=*: nothing fails under the pending row
            thebe_ird:gatesim:synth/test=*: remove the row

The row was removed (2fa5405).

2 Port buffer
=============

::

    FAIL  electrical   12 of 13 items passed, 997 s
            fail port_buffers: 1 ports meet logic with no buffer or pad
            between: res_ready

In the final netlist ``res_ready`` drove an OR2x6 directly. The placement
repair had rebuilt 615 cones of logic, and one of them took in the port's
buffer, which run 21 had kept by chance. The clock hook that buffers scan
inputs after the tree now buffers every input port but the clocks whose net
reaches anything other than buffers, and marks the cells on each input net
dont_touch so that the later repairs keep them (558916b). The change acts
after placement, so placement and the scan order are those of this run.

3 Figures
=========

The sign-off figures of this run are listed in the following table beside
those of run 21.

======================== ====================== ======================
Figure                   Run 21                 Run 22
======================== ====================== ======================
Cells at synthesis       94,233                 94,427
Cell area (um2)          18,443                 18,359
Setup slack at SS        +19.9 ps               +21.5 ps
Hold slack at FF         +9.9 ps                +4.9 ps
Power, workload at TT    54.4 mW                54.7 mW
DRC                      0                      0 (82,097 markers in the
                                                stock rules, not judged)
======================== ====================== ======================

The mutant check passed with the one survivor of run 21 (the Cb line
buffer's gate clock inverted). Synthesis gave 194 cells more than in run
21. The locked bench passed
15 of 15 items on the RTL with an interval of 96 cycles, the unit benches 11
of 11, and ``make unit_bad`` and the reset paths check's bad input fail as
they must (commit 0380899).
