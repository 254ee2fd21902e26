.. ----------------------------------------------------------------------------
.. 08_grid_signoff.rst  Power grid rework, final layout, whole sign-off run
.. ----------------------------------------------------------------------------

==================================================
Run 08: power grid rework and whole sign-off run
==================================================

Run 07 read a static drop of 167% on VDD. The grid builder had stacked no
via from the M6 straps through the M8 straps to M9, so the cells' straps
met the mesh only beside the macros, whose grid has no M8. The grid was
reworked on trial layouts, each judged by the analysis step of the run 07
sign-off (its script, its cell powers and its resistances) applied to the
trial's DEF. Repair buffers that a trial layout named differently from run
07 carry no power in these trials, so their figures are estimates; the
final figure is the sign-off's. The trials are listed in the following
table.

===== ========================================== ============ ============
Trial Grid change                                VDD drop     VSS drop
===== ========================================== ============ ============
07    M5 and M6 straps, M8 and M9 at 10.8 um,    167%         73%
      M6 joined to M9 (run 07 sign-off)
c1    M7 straps at 10.8 um join M6 to M8         12.1%        17.1%
c2    c1, and the macros get M5 and M6 at        11.2%        9.7%
      2.16 um with M7 and M8 of their own
c3    c2, M7, M8 and M9 at 5.4 um, macro M7 at   4.0%         3.8%
      2.7 um, feed points under 16 um pads
final c3, macro M5 and M6 at 1.08 um             3.7%         3.5%
===== ========================================== ============ ============

Trials c1 and c2 fed each rail at one point a bump, as run 07 did; the
points lay between the mesh crossings, and from c3 on every crossing of a
rail's M8 and M9 straps under a 16 um pad is a feed point (written by
scripts/bump_sources.py from the final DEF). In c3 and the final layout only
the two register files stand above 3%: each draws about 8 mW through a
footprint 8.4 um wide, halfway between four bumps, and the current reaches
it along M9 straps 1.6 um wide. Every standard cell is within 1.6% on VDD
and 2.0% on VSS in the final trial.

The final layout was built from commit 53ef8a5 (the grid, the exception
reasons and the feed points, on the RTL of 21bab62) with
``make final`` and signed off whole with 4 cores
(``signoff run signoff/thebe_ird.toml -j 4 --record``).

1 Flow
======

The final layout is shown below (cells, macros, pins and signal wires; the
supply straps are left out of the picture).

.. image:: img/final.png
   :width: 600

The flow's figures for the final layout are listed in the following table.

============================== ==========================================
Figure                         Value
============================== ==========================================
Synthesis                      106,215 cells, 32,307 registers
Cells (taps and fill aside)    132,814
Area, cells and macros         27,370 um2, 59.4% of the core
Setup at SS, flow extraction   +23.7 ps
Hold, flow extraction          +6.7 ps
Global route                   0 edges short of tracks; 9 gcell edges 9
                               tracks over the adjusted capacity, all with
                               free tracks; tightest area at (230.3, 140.2)
                               um, 105% of what detailed routing can fill
Router DRC markers             0
============================== ==========================================

Timing repair on the routed database is the flow's last stage before the
fill: the hook after detailed routing extracts the wires and repairs setup
and hold with a 5 ps hold margin, routing the changed nets again. On this
layout it found setup at +24.0 ps and hold at +6.6 ps on the extracted
wires, and had nothing to repair.

2 Whole sign-off
================

The results are listed in the following table, and runs/signoff.csv holds
the figures that this run recorded.

=========== ======= =====================================================
Check       Result  Lines of the report
=========== ======= =====================================================
lock        pass    2 of 2 items
size        pass    2 of 2 items
placement   pass    4 of 4 items
design      pass    14 of 14 items
structure   pass    7 of 7 items
grid        pass    7 of 7 items
lvs         pass    7 of 7 items; the macros are black boxes taken as
                    their LEF pins, and the kit has no device deck
equiv       pass    6 of 6 items, compared with scan_en = 0, test_mode = 0
bench       pass    15 of 15 items
crossings   pass    7 of 7 items
coverage    pass    lines 98.689% (1,054 of 1,068), branches 97.333%
                    (365 of 375)
electrical  pass    13 of 13 items
parasitics  pass    3 of 3 items
slack       pass    42 of 42 items; setup +36.9 ps at SS
                    (u_fwd.u_row.odd_difference[1][2] to
                    odd_partial[3][0][20], the forward DCT's row pass),
                    hold +0.1 ps at FF (blk_data[95] to
                    u_in.beat_data[95], both modes)
corners     pass    11 of 11 items
macros      pass    15 of 15 items
power       pass    84.6 mW with the workload's activity
ir          fail    drop/VDD: 3.7616% (at most 3), 26.3 mV at
                    u_resid_b.u_macro (192.895, 137.232); drop/VSS:
                    3.5136%, 24.6 mV at u_resid_a.u_macro (172.535,
                    136.848)
rtl         pass    7 of 7 items; 1,812 of 98,026 compare points rest on
                    20,000 random cycles (the CfL alpha products)
exceptions  pass    3 of 3 items
constrained pass    19 of 19 items
clocks      pass    16 of 16 items
sdc         pass    21 of 21 items
routing     pass    6 of 6 items
gatesim     pass    22 of 22 items, on the synthesized and final netlists
drc         pass    3 of 3 items on 100 of the die's 496 windows; 96,566
                    markers in 14 rules that stock blocks break too are
                    not judged
mutants     pass    27 of 30 (90%) and 20 of 20 in control logic
goals       pass    1 of 1 items
=========== ======= =====================================================

The verdict is SIGNOFF FAIL, with 27 checks passed and the IR drop failed;
the pending list was empty when the run started, and the two IR rows were
written from its report. A rerun of the IR check alone with those rows
(``--only ir``) gave the same two figures, marked open. The run took 106 minutes. Every standard cell in
the run's own voltage map is within 2.78% on VDD and 2.22% on VSS.

3 Own checks on the final layout
================================

The project's own checks on the final layout are listed in the following
table.

==================== =======================================================
Check                Result
==================== =======================================================
Scan shift           SCAN PASS: 8 chains flushed, 4,036 or 4,037 flops each,
                     2 lockup latches
Four-state, netlist  XCHECK PASS on the final netlist: 1,226 core and 220
                     APB samples known
Reset paths          RESET PATHS PASS on the RTL: every reset synchronizer
                     ends in two plain flops
Order case           Column-first case fails from result 10 as expected, the
                     same blocks in raster order pass
SLVT share           SLVT SHARE PASS: 8.2% of 132,814 cells
Floorplan, final DEF FLOORPLAN CHECK PASS: 260 south and 104 west pins in the
                     listed order, placed utilization 59.43%, 8 chains of
                     4,036 or 4,037 flops
Clock report         CLOCK REPORT PASS at SS and FF
==================== =======================================================

The clock report (make clock_report, on this run's extraction) gave the
following arrivals, in ps.

======= ================= ========= ========= ========= ======= ==========
Corner  Pins              Minimum   Mean      Maximum   Skew    Stream
======= ================= ========= ========= ========= ======= ==========
SS      clk registers     437.1     451.1     473.5     36.4    16.1
SS      clk SRAM pins     408.2     415.9     423.0     14.8    -
SS      pclk registers    150.2     154.5     161.0     10.8    -
FF      clk registers     232.1     247.6     260.1     27.9    13.6
FF      clk SRAM pins     226.7     229.5     234.5     7.8     -
FF      pclk registers    75.3      77.8      80.3      5.1     -
======= ================= ========= ========= ========= ======= ==========

Stream is the largest distance of a stream register from the clk mean; the
specification's limit is 30 ps.

4 Mutants
=========

The mutant draw of this RTL keeps the five survivors of run 05. Two are
caught since commit 6766122, where the interface specification gives the
pclk edges of the core reset at the APB slave and states that a table write
started after rst_n falls never takes effect, and the reset runs check
both: the APB view of the core reset released one edge early, and the
core-side request synchronizer reset to 1. Three survive, listed here as
known gaps of the benches.

* 4: bit 1 of one luma level in u_fwd's store, inverted at the register's
  output. The bit toggles on every unstalled cycle between loads, and its
  only reader samples it 76 edges after the load, so the toggles cancel.
  Stalls and test_mode stop or open both ends alike. No port shows it, and
  the proof did not finish within its limit.
* 13: the CfL region's clock gate clocked on the inverted clock. The region
  steps through the same states half a cycle early, and its readers sample
  inside their hold windows, so no port shows it in a zero-delay
  simulation. Only timing analysis could.
* 30: the subsampled-luma macro's enable not gated by the stall (run 05
  named the Cb line buffer, whose stall net the wrapper shares). Under a
  stall the macro repeats the held access, which stores or reads the same
  word, so only the macro's activity changes.

5 RTL freeze
============

The RTL and the macro models are frozen at commit 21bab62, the last change
to rtl/ (the reset synchronizers). The layout of this run is built from
that RTL. The die is 307.80 x 156.06 um and the core 303.48 x 151.74 um,
with 53.9% starting and 59.4% final utilization.
