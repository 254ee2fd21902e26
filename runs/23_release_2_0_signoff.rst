.. ----------------------------------------------------------------------------
.. 23_release_2_0_signoff.rst  Release 2.0 sign-off with buffered inputs
.. ----------------------------------------------------------------------------

==================================================
Run 23: release 2.0 sign-off with buffered inputs
==================================================

This run rebuilt the layout of run 22 from the clock tree on, with every
data input buffered and the buffers kept (558916b), committed its Liberty
views (cf2340f) and ran ``make signoff`` at commit 2fa5405 (sign-off from
02:05 to 03:09). It gave ``SIGNOFF PASS thebe_ird: 29 passed; not
applicable: frozen, antenna, levels, faults, record``, and 10 of the 11 own
checks passed.

1 Layout
========

The flow's final report gave +15.3 ps of setup slack, and detailed routing
ended with no violation. The hook put a buffer on 54 input nets that
reached anything other than buffers. The first global route ended with one
gcell edge on M2 over by one track, near (186, 99) um, among clock and
signal nets south of the register files. The reroutes after the repairs
stored no congestion, so detailed routing started without overflow. The
placement is that of run 22, and so are the scan chains.

2 Sign-off
==========

The sign-off figures are listed in the following table beside those of
run 21.

======================== ====================== ======================
Figure                   Run 21                 Run 23
======================== ====================== ======================
Die (um2)                42,364                 42,364
Cells at synthesis       94,233                 94,427
Placed cells             111,662                110,386
Cell area (um2)          18,443                 18,360
Utilization              58.1%                  57.9%
Setup slack at SS        +19.9 ps               +23.8 ps
Hold slack at FF         +9.9 ps                +8.9 ps
Power, workload at TT    54.4 mW                54.9 mW
Static IR drop           1.75% (VSS), 1.21%     1.18% (VSS), 0.68%
                         (VDD)                  (VDD)
Port registers from the  18.5 ps                35.0 ps
mean clock arrival (SS)
DRC                      0                      0 (81,972 markers in the
                                                stock rules, not judged)
Mutants                  29 of 30, 20 of 20     29 of 30, 20 of 20
SLVT share               6.8%                   7.7%
======================== ====================== ======================

Both goals of the release are met: die at most 43,200 um2 and power at most
63 mW. Every gatesim run passed on both netlists. The one surviving mutant
is that of run 21 (the Cb line buffer's gate clock inverted), which the ram
and edge unit benches catch.

The clock report put the nine macro clock pins at -9.5 to +8.2 ps from the
registers' mean of 493.4 ps at SS. The port registers farthest from the
mean are three stall copies of u_ctrl (stall_own, stall_copy[1] and
stall_copy[2]), clocked at 528.4 ps, 35.0 ps after it. They stand at (177,
94) um under the register files on a leaf of six sinks, at the tail of the
tree, whose skew bound is 40 ps. Sign-off's limit for port registers on
ASAP7 (5% of the period, 45.5 ps) is met, and so is every port budget, but
the lane specification's timing plan keeps the stream registers within 30
ps of the mean, which this layout misses at SS (10.6 ps at FF). In run 21
the same registers were within 18.5 ps. The miss is listed in the README
and the integration notes.

A clock path report on the final layout with sign-off's SS extraction,
read after the release (run 24), shows the cause. The stall copies sit on
the free-running part of the tree, ten buffers from the clock port, and two
of those buffers are BUFx2 cells (a level-5 buffer taking 83.6 ps and a
level-8 buffer taking 36.2 ps), which bring the clock pin to 566.8 ps late
arrival. The stream register u_in.beat_loaded, behind its region's clock
gate, is reached through nine stages at 517.7 ps. Sizing up those two
buffers of the branch, in the clock hook or as an ECO on the routed
database, is the fix to try; it was not made.

3 Own checks
============

``checks_bad`` failed: the bad input of the four-state check, a patch that
removes the reset of res_valid, no longer applied after the early port
reset of run 22. The patch was brought to the new code, and ``make
checks_bad`` then passed with each check failing on its bad input
(eb8d415).

``scan_final`` passed, but on a stale netlist: the stitched netlist depended
only on the placed DEF, which the rebuild from the clock tree did not
change, so it was not written again from the final database. The rule now
depends on the database and its name, and the flush of the final netlist of
this run passed (``SCAN PASS: 8 chains flushed``, eb8d415). The other nine
own checks ran on this layout and passed.
