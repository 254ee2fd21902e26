.. ----------------------------------------------------------------------------
.. 32_apb_reset.rst  Layout of the mended APB slave, first sign-off
.. ----------------------------------------------------------------------------

==========================================================
Run 32: layout of the mended APB slave, first sign-off
==========================================================

Two faults of the APB slave were found with an APB reset alone while the
core runs, at clk 800 ps and pclk 5 ns.

* The two-flop synchronizer that brings the core's busy bit into the pclk
  domain (u_apb.u_busy_sync) was cleared by the APB reset. A STATUS read
  whose setup phase ended on the fifth or sixth pclk edge after presetn rose
  returned 0x0000_0000 with jobs held in the pipeline, and every later read
  0x0000_0001. A controller that writes the rate table only while STATUS bit
  0 is low could then write it under running jobs.
* PREADY was cleared by the full APB reset, which takes hold on the third
  pclk edge after presetn falls, while the port output of the reset
  synchronizer, one edge earlier, was left unconnected. A RATE read whose
  response was loaded on the second edge after the fall ended on the third,
  the edge where the slave's reset takes hold.

Commit b16cea1 takes the reset off the busy synchronizer, as the
acknowledge synchronizer beside it already was, and resets PREADY from the
port output. No other register of the slave mirrors core state, and PREADY
is the only output that completes a transfer. The reset path check lists
u_apb.apb_pready as a one-stage register. Commit e39f021 adds the tests to
the APB unit bench: on the two faults put back (tests/cases/
apb_busy_sync_reset.patch and apb_pready_late_reset.patch) the first STATUS
read after each of 12 resets returned 0, and the six held reads whose PREADY
was due on the third edge ended on that edge::

    ERROR 22034000 STATUS read 1 after APB reset with the core busy, setup on
    edge 5: error 0 data 00000000 waits 0, expected 0 00000001 at most 0
    ERROR 23334000 held read ended on edge 3 after presetn fell, inside the
    APB reset (due 3)

This run is ``make signoff`` in a fresh clone of b16cea1 with an empty build
folder and an empty HOME (23:28 to 00:08 UTC, with the sign-off command
1,949 s). It ended::

    SIGNOFF FAIL thebe_ird (not signed off): 27 passed; failed: rebuilt;
    not applicable: lock, frozen, antenna, levels, faults, record
    thebe_ird: SIGNOFF FAIL; own checks: 11 of 11 passed

Sign-off's rebuilt check found the committed Liberty views of release 3.0
unequal to those built from the new layout::

    views/thebe_ird_SS.lib  1 entries differ from build/views/thebe_ird_SS.lib
    views/thebe_ird_FF.lib  1 entries differ from build/views/thebe_ird_FF.lib

The new synthesis places and routes differently, so the clock tree, the
pin capacitances and with them the tables of both views moved. The LEF
abstract was byte-identical to 3.0's. The views of this run were committed
in 2b52865, and run 33 rebuilt the same final DEF from a clean clone of it.

1 Figures
=========

The sign-off figures are listed in the following table beside those of
release 3.0.

=============================== ====================== ======================
Figure                          Run 30 (bb88d49)       Run 32 (b16cea1)
=============================== ====================== ======================
Setup slack, func, SS           +25.6 ps               +20.6 ps
Hold slack, FF                  +8.5 ps (scan input of +8.8 ps (scan input of
                                u_rec.u_idct4_second)  u_rec.carried_levels)
Hold slack of the stream        +15.6 ps               +20.3 ps
inputs, FF (sign-off)           (blk_data[115])        (blk_data[87])
Stream and hold registers from  8.9 ps (SS), 8.0 ps    12.3 ps (SS), 8.7 ps
the mean clock arrival          (FF)                   (FF)
Clock arrival at registers, SS  431 to 460 ps          411 to 443 ps
Hold buffers                    6,434                  7,075
Synthesized cells               102,442                102,760
Placed cells, cell area         117,240, 19,677 um2    118,292, 19,761 um2
Die, final utilization          44,916 um2, 57.6%      44,916 um2, 57.8%
Wire length                     798,645 um             811,989 um
Power, workload at TT           66.3 mW (66.28)        65.7 mW (65.69)
Static IR drop, VDD and VSS     1.28%, 1.33%           1.02%, 1.02%
SLVT share (own script)         7.2%                   7.0%
DRC                             0 (84,730 stock        0 (82,968 stock
                                markers, not judged)   markers, not judged)
Mutants                         29 of 30, 20 of 20     29 of 30, 20 of 20
=============================== ====================== ======================

Synthesis gave 318 cells more for a change of a few gates in the APB
slave. Where they went was not looked into. The worst setup path lies inside the forward path's column
transform (u_fwd.u_column.odd_difference to odd_partial). The hold-buffer
recovery took out 4,678 of 9,344 hold buffers in three rounds, and the
repair after it put back 2,401 and resized 276 cells. The first global
route ended with one gcell edge of M2 at (234.3, 54.2) um one track over
its adjusted capacity, with free tracks, where run 30's ended with none.
The incremental global route after the recovery reported 310 edges over by
339 tracks, all with free tracks. Detailed routing ended with 0 violations,
and sign-off's routing check found no open, short or rule violation on the
128,295 signal nets.

The worst VSS drop moved from a clock leaf buffer near u_edge.u_line_y1 to
a register of the forward path's row transform at (21.6, 11.3) um, and the
worst VDD drop stayed at the macro clock branch buffers at (137.1, 148.2)
um. The clock report put the 526 stream and hold registers within 12.4 ps
of the mean at SS and 8.7 ps at FF, under the plan's 30 ps. The scan chains
keep their lengths (3,423 flops in chains 0 and 4, 3,424 in the others), and
the 75 pclk flops now split 7 and 68 between chains 6 and 7.

2 Not done
==========

The lock check was not applicable in the clone, and the release bars were
not run on this commit. The cause of the 5 ps lower setup slack was not
looked into beyond the worst path; the slack stays within every limit. The
IR and power figures are estimates.
