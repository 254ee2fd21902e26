.. ----------------------------------------------------------------------------
.. 09_grid_trials.rst  Static drop at the register files, trial layouts
.. ----------------------------------------------------------------------------

==========================================================
Run 09: static drop at the register files, trial layouts
==========================================================

Run 08 failed only the static IR drop: 3.76% on VDD at u_resid_b and 3.51%
on VSS at u_resid_a, against the specification's 3%. This run read the
cause from run 08's own files and judged each trial layout with the power
and IR checks of the sign-off command (``signoff run
signoff/thebe_ird.toml --only power,ir -j 4``), with feed points written
again from the trial's DEF by scripts/bump_sources.py. Each trial was built
from synthesis to GDS with ``make final``.

1 Cause
=======

The power of each register file in run 08's ``power/instances.tsv`` is
listed in the following table, in mW. The IR analysis adds the
specification's estimate to what the Liberty view gives.

=============== ============ ============ ========= ========== ========
Instance        Internal     Switching    Leakage   Estimate   In IR
=============== ============ ============ ========= ========== ========
u_resid_a       5.93         0.09         0.13      1.50       7.65
u_resid_b       5.93         0.08         0.13      1.50       7.64
SRAM (each)     2.96         0.00         0.13      2.00       5.09
=============== ============ ============ ========= ========== ========

The internal power is the energy that the view charges on every edge of
both clock pins, accessed or not: 1.345 pJ, two pins, two edges, 1.1 GHz.
The workload enables writes in 30% and reads in 44% of the cycles.

Run 08's ``ir/VDD.current.csv`` shows the path. The 10.9 mA of u_resid_b
(at x = 188.7 to 197.1 um, y = 120.3 to 153.9 um) came up two M9 straps
over it (x = 190.97 and 196.37 um), 5.6 and 5.3 mA, from the M8 strap at
y = 115.49 um, which carried it east from the VDD pads at x = 175 um. The
macros' own grids carried M8 straps, and the grid builder cut the mesh's
M8 over every macro and its halo, so no M8 strap crossed the macro row
between y = 117 and the north edge. Each register file drew from the M8
strap south of the row through 5 to 20 um of M9, unless a pad of that
rail lay over it: u_resid_a lay under a VDD pad (3.2 mV on VDD, 24.6 mV on
VSS), u_resid_b under a VSS pad (26.3 mV on VDD, 2.5 mV on VSS).

2 Trials
========

The trials are listed in the following table. Drop is the IR check's
worst instance on each rail.

===== ============================================ =========== =========== ===========================
Trial Change                                       VDD drop    VSS drop    Worst instance
===== ============================================ =========== =========== ===========================
08    Run 08, the base                             3.76%       3.51%       u_resid_b (VDD),
                                                   26.3 mV     24.6 mV     u_resid_a (VSS)
a     Register files moved beside the pads, each   4.06%       5.20%       u_resid_a (VDD),
      between a VDD and a VSS column (x = 162.5    28.4 mV     36.4 mV     u_resid_b (VSS)
      and 187.5 um)
b     a, and SRAM straps at 2.16 um                4.07%       5.20%       u_resid_a (VDD),
                                                   28.5 mV     36.4 mV     u_resid_b (VSS)
c     Run 08's placement, SRAM straps at 2.16 um,  1.52%       1.58%       cells at (185.0, 152.0)
      macro grids without M8, so the mesh's M8     10.6 mV     11.1 mV     um; register files
      runs across the macro row                                            under 5 mV
d     c, and each register-file port clocked       1.03%       0.85%       -
      through its own clock gate (RTL)             7.2 mV      6.0 mV
===== ============================================ =========== =========== ===========================

Trials a and b missed for the cause found above: beside the pads, neither
register file had a pad over it, and both drew up M9 from south of the row.
The first build of trial a also left 684 router violations, all M4 shorts
and spacing faults between the register files' 24 nm pins and the ends of
their M4 supply rails; the register files then moved by up to 72 nm onto
the offsets from the M3 and M5 tracks of run 08, and routed clean. That
placement was not kept.

Trial c is the fix, at the cause: the macro grids now stop at M7 and join
the mesh's M8, which runs on over the macro row. It keeps the RTL as
frozen. Trial d gated each register file's write and read clocks with the
same request-and-not-stall term that drives the macro's enables, which cut
each register file's Liberty power from 6.15 to 2.39 mW in the workload.
It was reviewed for stall, reset, scan shift, enable timing and
equivalence, and no failing case was found; the review noted that the
clock hooks would no longer place the register files' clock pins at the
mean arrival. With trial c well inside the limit, the RTL stays as it was
and trial d is not used.

3 Global routing
================

The gcell edges over the adjusted capacity after global routing are
listed in the following table. None was short of tracks in any trial.

===== ============================================ ====== =================================
Trial Change                                       Edges  Tightest area
===== ============================================ ====== =================================
08    Run 08                                       9      (230.3, 140.2) um, 105%, over
                                                          the subsampled-luma macro
a     Register files beside the pads               19     (215.5, 140.2) um, 105%, over
                                                          the subsampled-luma macro
b     a, SRAM straps at 2.16 um                    11     (160.7, 134.5) um, 102%, over
                                                          u_resid_a
e     b, a site of padding on each transpose       36     (14.8, 99.2) um, 106%, west edge
      register
c     Run 08's placement, SRAM straps at 2.16 um,  12     (190.4, 130.0) um, 103%, over
      mesh's M8 across the row                            u_resid_b
f     d, register-file straps at 2.16 um           17     (229.1, 80.9) um, 102%, in the
                                                          reconstruction's transpose
g     f, routability-driven placement estimated    17     same as f
      by the global router
h     c, placement density 0.56 in place of 0.62   3      (190.4, 143.6) um, 104%, over
                                                          u_resid_b; 1 edge after the
                                                          repair's incremental route
i     h, register-file straps at 2.16 um           13     (30.8, 116.3) um, 104%, west
                                                          edge
===== ============================================ ====== =================================

The SRAM straps at 2.16 um took the overflow off the access channel beside
the subsampled-luma macro's pins and off the SRAMs. What is left lies over
the register files' dense straps, or in the reconstruction's transpose
buffers (``u_rec.luma_transpose``), where each register is written by row
and read by column, so that its nets run 20 to 40 um east to west at one
height. Padding the transpose registers raised the utilization and moved
the overflow to the west edge; the global router's estimate in placement
changed nothing. A lower placement density (trial h, built after run 10
had started) spread the transpose buffers and left 3 edges, all over
u_resid_b's straps, with setup at +16.5 ps and hold at +6.5 ps before the
routed repair; its IR drop and sign-off were not run, so the signed-off
layout keeps 0.62. Every trial routed with no violation in detailed routing
once the register files were on their access offsets. The overflow stays
open, one track on each of about ten edges in the signed-off layout.

4 Timing of the trials
======================

The flow's own figures after the routed repair, at SS and FF with the
flow's extraction, are listed in the following table, in ps.

===== ============ ==========
Trial Setup        Hold
===== ============ ==========
a     +21.5        +10.1
b     +16.9        +9.5
c     +23.5        +7.7
d     +18.4        +9.9
f     +31.6        +9.9
===== ============ ==========

Trial c is the layout of commit 43176c1, which run 10 rebuilds and signs
off.
