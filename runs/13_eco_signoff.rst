.. ----------------------------------------------------------------------------
.. 13_eco_signoff.rst  Sign-off of releases 1.0 and 1.1, SIGNOFF PASS on both
.. ----------------------------------------------------------------------------

====================================================
Run 13: sign-off of releases 1.0 and 1.1
====================================================

The layout of release 1.0 was rebuilt from commit 658b882 in an empty build
folder (run 12), and the ECO of release 1.1 (trial e of run 12, commit
5c651e9) ran on its routed database. Both were signed off on that one
build, with the steps that ``make signoff`` runs, one after the other:

* ``signoff run signoff/thebe_ird.toml -j 6``, without ``--record``, since
  runs/signoff.csv already held the figures of run 10 (88 minutes);
* every own check on the 1.0 layout;
* ``signoff run signoff/thebe_ird_eco1.toml -j 6 --record`` (90 minutes),
  which wrote the 1.1 rows of runs/signoff.csv;
* every own check on the 1.1 layout, with the variables that ``make
  signoff`` gives them.

The results are listed in the following table.

================================= ======================================= =======================================
Step                              Release 1.0                             Release 1.1
================================= ======================================= =======================================
Sign-off                          SIGNOFF PASS thebe_ird: 30 passed       SIGNOFF PASS thebe_ird_eco1: 30 passed
Own checks                        11 of 11 passed                         11 of 11 passed
================================= ======================================= =======================================

Not applicable in the 1.0 run: frozen (no start named), antenna, levels,
faults. In the 1.1 run: antenna, levels, faults, and record, which wrote
the figures rather than comparing them.

1 ECO
=====

The layout of release 1.1 is shown below, whole and at the macro row's
south edge, where the gates stand beside the macros' clock buffers (cells,
macros, pins and signal wires; supply straps left out).

.. image:: img/eco1_final.png
   :width: 480

.. image:: img/eco1_gates.png
   :width: 480

Sign-off's frozen check compared the final layout of 1.1 with the DEF of
1.0 and found ports, pins, pin order, outline and placement unchanged (0
changes each). Its figures: 18 cells added, 0 removed, 0 resized, 0 moved,
42 nets rerouted. The equivalence check proved the final netlist of 1.1
equal to the synthesis of the patched RTL, and the RTL check proved it
equal to the patched RTL. The bench passed on the patched RTL and on both
netlists of 1.1 (15 of 15 items); coverage was 98.7% of lines and 97.3% of
branches; the mutants check caught 28 of 30 mutants of the patched RTL (2
others proved equivalent) and 20 of 20 control mutants.

2 Power
=======

The power check ran the workload on each final netlist at TT. Its figures
are listed in the following table, in mW; macro power includes the
specification's 13.0 mW of macro estimates, so every total is an estimate.

==================== ========== ==========
Class                1.0        1.1
==================== ========== ==========
Total                84.98      63.03
Internal             52.53      30.67
Switching            18.43      18.34
Leakage              1.02       1.02
Clock network        17.09      16.96
Registers            15.99      15.99
Combinational        11.16      11.17
Macros               40.74      18.91
==================== ========== ==========

By macro, from the check's instance tables with the estimates added:

==================== ========== ==========
Macro                1.0        1.1
==================== ========== ==========
u_edge.u_line_y0     5.09       2.21
u_edge.u_line_y1     5.09       2.21
u_edge.u_line_cb     5.09       2.24
u_edge.u_line_cr     5.09       2.24
u_edge.u_sub         5.09       2.18
u_resid_a            7.65       3.92
u_resid_b            7.64       3.91
==================== ========== ==========

The goal of at most 68 mW holds with 63.0 mW, 25.8% below 1.0.

3 Timing, clocks and IR
=======================

Sign-off's worst slacks over both modes and SS, TT and FF were setup
+28.0 ps at SS and hold +7.2 ps at FF on both releases, on the same paths
as run 10 (u_fwd lane 0, square stage, and a scan input of the same lane). The slack at the macro pins was read with the layout tool's
timing engine on sign-off's extraction (functional mode, one corner a
session; a query run by hand, outside make), as listed in the following
table in ps.

================================ ========== ==========
Path                             1.0        1.1
================================ ========== ==========
Setup into macro inputs, SS      +183.4     +198.5
Setup from macro outputs, SS     +69.6      +37.6
Hold into macro inputs, FF       +34.4      +14.4
Hold from macro outputs, FF      +147.6     +163.1
================================ ========== ==========

The tightest 1.1 figures are the read path from the subsampled-luma macro,
whose pin now comes 27 ps after the mean, and the write data of the Cb line
buffer, whose pin moved from 34 ps before the mean to 8 ps after it.

The own clock report gave the following arrivals at SS and FF, in ps, on
sign-off's extraction.

======= ============ ======================= =======================
Corner  Pins         1.0                     1.1
======= ============ ======================= =======================
SS      clk regs     479.1 to 517.2 (491.9)  479.1 to 513.0 (492.0)
SS      SRAM pins    440.9 to 514.6, 73.7    477.7 to 518.8, 41.1
SS      stream       23.1 from the mean      18.0 from the mean
FF      clk regs     263.3 to 295.5 (275.5)  263.3 to 295.5 (275.6)
FF      SRAM pins    248.1 to 290.0, 42.0    265.7 to 300.5, 34.8
======= ============ ======================= =======================

Static IR drop fell with the macros' power: VDD 0.73% (5.1 mV) and VSS
0.89% (6.2 mV) on 1.1, against 1.52% and 1.58% on 1.0, the worst points now
at clock buffers of the register tree. DRC was clean on the windows
sign-off judges (95,042 stock markers in rules that stock blocks also break
were not judged, 95,044 on 1.0). Router violations: 0.

Not run in this run: ``make signoff`` as one command from a clean
checkout (run 14), and the release bars on 1.1 (run 15).
