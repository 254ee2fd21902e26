.. ----------------------------------------------------------------------------
.. 29_release_3_0_signoff.rst  Release 3.0 sign-off at 800 ps
.. ----------------------------------------------------------------------------

======================================
Run 29: release 3.0 sign-off at 800 ps
======================================

This run is ``make signoff`` on commit 2b2a0b4: the layout of run 28 (the
3.0 RTL, u_out's registers left ungated, placement density 55%), its views,
the whole sign-off with ``--record``, and every own check. It ended::

    SIGNOFF PASS thebe_ird: 29 passed; not applicable: frozen, antenna, levels, faults, record
    thebe_ird: SIGNOFF PASS; own checks: 11 of 11 passed

1 Figures
=========

The sign-off figures are listed in the following table beside those of
release 2.0.

=============================== ====================== ======================
Figure                          Run 23 (2.0, 909 ps)   Run 29 (3.0, 800 ps)
=============================== ====================== ======================
Setup slack, func, SS           +23.8 ps               +25.6 ps
Hold slack, FF                  +8.9 ps                +8.1 ps
Stream and hold registers from  35.0 ps (SS)           8.9 ps (SS), 8.0 ps
the mean clock arrival                                 (FF)
Clock arrival at registers, SS  480 to 528 ps          431 to 460 ps
Cells at synthesis, registers   94,427, 25,426         102,442, 27,408
Placed cells, cell area         110,386, 18,360 um2    119,247, 19,843 um2
Die, final utilization          42,364 um2, 57.9%      44,916 um2, 58.0%
Power, workload at TT           54.9 mW                66.3 mW
Static IR drop, VDD and VSS     0.68%, 1.18%           1.28%, 1.38%
SLVT share (own script)         7.7%                   7.1%
DRC                             0                      0 (84,788 stock
                                                       markers, not judged)
Mutants                         29 of 30, 20 of 20     29 of 30, 20 of 20
=============================== ====================== ======================

Power rose by the clock ratio (1.136) and the added flops: clock 12.9 mW,
sequential 18.5, combinational 14.6 and macros 20.3 mW, of which the macros
rest on their typical views and the specification's estimates. Gate-level
runs passed on both netlists from three random start states and from all
ones (22 of 22 items), the bench 15 of 15 at an interval of 96, and
coverage 99.2% of lines and 98.1% of branches.

2 Cells added after synthesis
=============================

scripts/added_cells.py counted the cells of the final DEF that the
synthesized netlist does not hold, as listed in the following table.

================================ =======
Kind                             Cells
================================ =======
Hold buffers                     8,441
Repair buffers and inverters     5,866
Taps and row ends                5,147
Clock tree buffers               2,256
Restructured logic               756
Port buffers                     344
Tie cells                        281
Macro clock branches             29
Scan lockups                     2
================================ =======

The clock tree has 2,256 buffers against 6,359 in release 2.0 (run 20),
since each region gate now stands at the centre of its registers.

3 Hold-buffer recovery
======================

Many hold buffers put in before routing have slack to spare once the wires
are extracted: with the flow's extraction at FF in the functional mode,
4,050 of them kept 20 ps or more on their paths beyond their own delay. flow/hold_recovery.tcl takes
such buffers out after routing, and the routed repair mends what falls
short. A trial on the layout of run 28, in a worktree, took out 4,490 of
8,441 hold buffers in two rounds (4,357 and 133) at a 10 ps margin, which
left hold at -16.0 ps and setup at +19.5 ps on the extracted wires; the
routed repair then put 2,479 back (the log lines are quoted in "Thebe-IRD
tool set", section 5 "Log excerpts"), so 6,434 hold buffers remained, with setup +19.2 ps, hold +8.7 ps and no
routing violation in the flow's figures. The recovery came after this run's
layout and was not signed off, so release 3.0 is built without it; it runs
when HOLD_RECOVERY_MARGIN is set. The first trial without the platform's
barred cells in the routed repair put in HB delay cells, which the option
now bars.

4 Not done
==========

The recovered layout was not signed off. The first global route's zero
overflow was seen on this placement only. The IR and power figures are
estimates.
