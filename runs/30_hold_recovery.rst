.. ----------------------------------------------------------------------------
.. 30_hold_recovery.rst  Release 3.0 with hold buffers recovered, clean checkout
.. ----------------------------------------------------------------------------

===================================================================
Run 30: release 3.0 with hold buffers recovered, from a clean clone
===================================================================

This run is ``make signoff`` in a fresh clone of commit bb88d49, with an
empty build folder and an empty HOME (15:43 to 16:25 UTC, 2,490 s). Against
run 29 the commit changes three things: the routed repair first takes out
the hold buffers that the extracted wires made unnecessary
(``HOLD_RECOVERY_MARGIN`` of 10 ps, e6ab34d), the committed Liberty views are
those of the recovered layout (b3c7cd1), and the IR analysis feeds VSS at
all 84 points under the assumed bumps of the 3.0 die (bb88d49). It ended::

    SIGNOFF PASS thebe_ird: 28 passed; not applicable: lock, frozen,
    antenna, levels, faults, record
    thebe_ird: SIGNOFF PASS; own checks: 11 of 11 passed

The lock check is not applicable in a clone, which has no reference copy of
the locked files beside it; ``signoff lock`` passed on the working tree (0 of
36 locked files missing or changed). The ``--record`` of the run wrote the
figures into runs/signoff.csv, which is committed with this record.

An earlier clean clone of e6ab34d, before the Liberty views were renewed,
failed sign-off's rebuilt check: the rerouted nets move the input pin
capacitances (1.2958 to 1.309 fF on the stream inputs at SS) and with them
the table indices of both views. Its run was stopped, since a second whole
sign-off beside it ran the machine out of memory. The views of that clone
were committed in b3c7cd1, and ``make views`` in the working tree at
bb88d49 wrote a final DEF and LEF and Liberty views byte-identical to the
clone's.

1 Figures
=========

The sign-off figures are listed in the following table beside those of
run 29.

=============================== ====================== ======================
Figure                          Run 29 (2b2a0b4)       Run 30 (bb88d49)
=============================== ====================== ======================
Setup slack, func, SS           +25.6 ps               +25.6 ps
Hold slack, FF                  +8.1 ps (blk_data      +8.5 ps (scan input of
                                input)                 u_rec.u_idct4_second)
Hold slack of the stream        +8.1 ps                +15.6 ps
inputs, FF (sign-off)                                  (blk_data[115])
Stream and hold registers from  8.9 ps (SS), 8.0 ps    8.9 ps (SS), 8.0 ps
the mean clock arrival          (FF)                   (FF)
Clock arrival at registers, SS  431 to 460 ps          431 to 460 ps
Hold buffers                    8,441                  6,434
Placed cells, cell area         119,247, 19,843 um2    117,240, 19,677 um2
Die, final utilization          44,916 um2, 58.0%      44,916 um2, 57.6%
Wire length                     800,247 um             798,645 um
Power, workload at TT           66.3 mW                66.3 mW (66.28)
Static IR drop, VDD and VSS     1.28%, 1.38%           1.28%, 1.33%
SLVT share (own script)         7.1%                   7.2%
DRC                             0 (84,788 stock        0 (84,730 stock
                                markers, not judged)   markers, not judged)
Mutants                         29 of 30, 20 of 20     29 of 30, 20 of 20
=============================== ====================== ======================

Power fell by 0.06 mW (66.338 to 66.276 mW): clock 12.9 mW, sequential
18.5, combinational 14.5 and macros 20.3 mW, the macros resting on their
typical views and the specification's estimates. The VSS drop fell from
1.38% to 1.33% (9.29 mV, at a clock leaf buffer at (102.9, 103.7) um) with
the 14 feed points under the bump row at y = 150 um, which the analysis of
run 29 left out; VDD stayed at 1.28% (8.97 mV). Gate-level runs passed on
both netlists from three random start states and from all ones (22 of 22
items), the bench 15 of 15 at an interval of 96 cycles, and coverage 99.2%
of lines and 98.1% of branches. The own script counted 8,490 SLVT cells of
117,240; the SLVT count of run 29 was not kept, so the cause of the 0.1 point
rise was not looked into.

The clock report gave the same arrivals as in run 29 at both corners:
registers from 431.5 to 459.8 ps at SS (mean 442.3) and from 235.5 to 257.8
ps at FF, the nine SRAM clock pins from -11.2 to +12.1 ps of the mean at SS,
and the 526 stream and hold registers within 8.9 ps at SS and 8.0 ps at FF.
The recovery touches data nets only.

2 Hold-buffer recovery
======================

After detailed routing, the routed repair extracted the wires at FF and took
out 4,490 of the 8,441 hold buffers in two rounds (4,357 and 133), each one
whose paths keep 10 ps of hold slack without it and whose driver and output
keep 20 ps of setup slack. It then placed and routed the edited nets again,
and repaired timing with a 5 ps hold margin, which put back 2,479 hold
buffers and resized 237 cells. The repair ended at setup +19.5 ps and hold
+8.7 ps on its own extraction, and the flow's final report gave setup +19.2
ps, as the trial of run 29's record on the layout of run 28 did.

The incremental global routing of the repair started from global routes
that the router reported as overflowing their gcell edges by 367 tracks, and
detailed routing of the 706 nets it had taken off started with 38
violations. It ended with none, and sign-off's routing check found no open,
short or rule violation on the 127,222 signal nets.

3 Cells added after synthesis
=============================

scripts/added_cells.py counted the cells of the final DEF that the
synthesized netlist does not hold, as listed in the following table.

================================ ======= ======= ================================
Kind                             Run 29  Run 30  Commonest masters, run 30
================================ ======= ======= ================================
Hold buffers                     8,441   6,434   BUFx2 4,834, BUFx4 1,600
Repair buffers and inverters     5,866   5,866   INVx1 1,591, BUFx3 1,242
Taps and row ends                5,147   5,147   TAPCELL
Clock tree buffers               2,256   2,256   BUFx6f 644, BUFx3 306
Restructured logic               756     756     INVx1 94, MAJx2 77
Port buffers                     344     344     BUFx2 340, BUFx3 4
Tie cells                        281     281     TIELOx1 151, TIEHIx1 130
Macro clock branches             29      29      BUFx12f 29
Scan lockups                     2       2       DLLx1 2
================================ ======= ======= ================================

The recovery left 24% fewer hold buffers, 2,007 fewer cells and 165 um2
less cell area. It works from the routed wires alone: the hold repair before
routing, which pads paths against estimated wires, is unchanged.

4 Layout picture
================

runs/img/final.png is the final layout of this run (``make picture``).

5 Not done
==========

The release bars were not run on this commit. The first global route's zero
overflow was seen on this placement only. The IR and power figures are
estimates.
