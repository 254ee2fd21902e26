.. ----------------------------------------------------------------------------
.. 10_make_signoff.rst  Clean-checkout sign-off of the lane, SIGNOFF PASS
.. ----------------------------------------------------------------------------

====================================================
Run 10: make signoff from a clean checkout
====================================================

``make signoff`` ran in a fresh clone of commit f64bd27 with an empty build
folder. It synthesized the RTL frozen at commit 21bab62, built the layout
of run 09's trial c to GDS (10 minutes at 6 threads), wrote the hand-off
views (2 minutes), ran the whole sign-off (``signoff run
signoff/thebe_ird.toml -j 6 --record``, 87.5 minutes) and then each own
check on the final layout. The final DEF and the LEF and Liberty views came
out byte-identical to those of the trial and of the committed views.

1 Flow
======

The flow's figures are listed in the following table.

============================== ==========================================
Figure                         Value
============================== ==========================================
Synthesis                      106,215 cells, 32,307 registers
Cells (taps and fill aside)    135,719
Cell area                      22,463 um2, 59.8% of the core with the
                               macros
Setup at SS, flow extraction   +23.5 ps
Hold, flow extraction          +7.7 ps (no repair needed after routing)
Global route                   0 edges short of tracks; 12 gcell edges one
                               track over the adjusted capacity, 8 after
                               the repair's incremental route; tightest
                               area at (190.4, 130.0) um, 103%
Router DRC markers             0
============================== ==========================================

The layout is shown below (cells, macros, pins and signal wires; the
supply straps are left out of the picture).

.. image:: img/final.png
   :width: 600

2 Whole sign-off
================

The verdict is ``SIGNOFF PASS thebe_ird: 29 passed; not applicable: frozen,
antenna, levels, faults, record``, with signoff/pending empty. The checks
are listed in the following table, and runs/signoff.csv holds the figures
that this run recorded.

=========== ======= =====================================================
Check       Result  Lines of the report
=========== ======= =====================================================
lock        pass    2 of 2 items
rebuilt     pass    3 of 3: the committed LEF and Liberty views equal the
                    built ones
size        pass    2 of 2 items
placement   pass    4 of 4 items
design      pass    14 of 14 items
structure   pass    7 of 7 items
grid        pass    7 of 7 items
lvs         pass    7 of 7 items; the macros are black boxes taken as
                    their LEF pins
equiv       pass    6 of 6 items
bench       pass    15 of 15 items
crossings   pass    7 of 7 items
coverage    pass    lines 98.689% (1,054 of 1,068), branches 97.333%
                    (365 of 375)
electrical  pass    13 of 13 items
parasitics  pass    3 of 3 items
slack       pass    42 of 42 items; setup +28.0 ps at SS
                    (u_fwd.g_lane[0].u_lane.low_square_7[9] to
                    square[30]), hold +7.2 ps at FF (a scan input in
                    u_fwd's lane 0), both modes
corners     pass    11 of 11 items
macros      pass    15 of 15 items
power       pass    84.98 mW with the workload's activity at TT
ir          pass    drop/VDD 1.5203% (10.6 mV), drop/VSS 1.5786% (11.1
                    mV), both at macro_clock13548 (185.1, 152.0) um
rtl         pass    7 of 7 items; 1,813 of 98,026 compare points rest on
                    20,000 random cycles (the CfL alpha products)
exceptions  pass    3 of 3 items
constrained pass    19 of 19 items
clocks      pass    16 of 16 items; port registers within 23.1 ps (SS)
                    and 20.0 ps (FF) of the mean clk arrival
sdc         pass    21 of 21 items
routing     pass    6 of 6 items
gatesim     pass    22 of 22 items, on the synthesized and final netlists
drc         pass    3 of 3 items on 100 of the die's 496 windows; 95,044
                    markers in 13 rules that stock blocks break too are
                    not judged
mutants     pass    27 of 30 (90%) and 20 of 20 in control logic
goals       pass    block interval 96 cycles (at most 96), die area
                    48,035 um2 (at most 48,036)
=========== ======= =====================================================

The figures that moved from run 08 are listed in the following table.

=================== =============== ===============
Figure              Run 08          Run 10
=================== =============== ===============
VDD drop            3.76%           1.52%
VSS drop            3.51%           1.58%
Setup at SS         +36.9 ps        +28.0 ps
Hold at FF          +0.1 ps         +7.2 ps
Placed cells        132,814         135,719
Cell area           22,283 um2      22,463 um2
Power               84.6 mW         85.0 mW
clk arrival at SS   451 ps (mean)   492 ps (mean)
=================== =============== ===============

The clock tree's mean arrival at SS rose by 41 ps with the new grid; its
cause was not analysed. Port budgets count from the mean arrival, and the
port registers stay within 23.1 ps of it.

3 Own checks on the final layout
================================

``make signoff`` then ran each own check on the final layout, and ended
with ``SIGNOFF PASS; own checks: 11 of 11 passed``. The checks are listed in
the following table.

==================== =======================================================
Check                Result
==================== =======================================================
Scan shift           SCAN PASS: 8 chains flushed, 4,036 or 4,037 flops each,
                     2 lockup latches (369 s)
Four-state, netlist  XCHECK PASS on the final netlist: 1,226 core and 220
                     APB samples known
Reset paths          RESET PATHS PASS on the RTL
Floorplan, final DEF FLOORPLAN CHECK PASS: 260 south and 104 west pins in the
                     listed order, placed utilization 59.83%
Clock report         CLOCK REPORT PASS at SS and FF
SLVT share           SLVT SHARE PASS: 5.8% of 135,719 cells
Pins of the views    PIN CHECK PASS: LEF, final DEF and pin-order file
Liberty views        LIBERTY CHECK PASS at SS and FF, each port group within
                     3 ps of the layout's own timing
Bad inputs           checks_bad, clock_report_bad and check_views_bad: each
                     check fails on its bad input with its own verdict
==================== =======================================================

The clock report gave the following arrivals, in ps.

======= ================= ========= ========= ========= ======= ==========
Corner  Pins              Minimum   Mean      Maximum   Skew    Stream
======= ================= ========= ========= ========= ======= ==========
SS      clk registers     479.1     491.9     517.2     38.1    23.1
SS      clk SRAM pins     440.9     488.1     514.6     73.7    -
SS      pclk registers    125.0     130.6     140.5     15.5    -
FF      clk registers     263.3     275.5     295.5     32.2    20.0
FF      clk SRAM pins     248.1     280.4     290.0     42.0    -
FF      pclk registers    63.6      67.8      73.2      9.7     -
======= ================= ========= ========= ========= ======= ==========

Stream is the largest distance of a stream register from the clk mean; the
specification's limit is 30 ps. The SRAM clock pins spread over 74 ps at SS
(15 ps in run 08): the clock hook joins them near the mean arrival within
its tolerance, and the Cr line buffer's pin came 51 ps early. Sign-off's
setup and hold at the macro pins passed.

The hand-off views were also compared by the Liberty check with the
layout's own port timing, as listed in the following table in ps (worst
slack of each group, Liberty view in a top against the layout without the
shared clock path credit).

================ ====== ========= ========= ========= =========
Group            Check  SS block  SS view   FF block  FF view
================ ====== ========= ========= ========= =========
Stream inputs    setup  80.70     80.85     285.47    285.47
Stream inputs    hold   21.09     22.07     9.19      10.73
Stream outputs   setup  184.67    184.20    353.48    353.34
Stream outputs   hold   48.59     48.52     13.72     13.81
hold             setup  96.01     96.10     253.14    253.08
hold             hold   57.63     57.53     16.03     16.06
APB inputs       setup  2031.26   2032.44   2264.70   2266.06
APB inputs       hold   28.61     27.50     10.17     8.79
APB outputs      setup  2217.64   2216.09   2355.63   2354.05
APB outputs      hold   106.97    108.36    48.63     50.17
================ ====== ========= ========= ========= =========

4 Mutants
=========

The mutant draw is that of run 08, since the RTL is unchanged, and mutants
4, 13 and 30 survive again. Each was worked through cycle by cycle against
the RTL, and each was simulated on the sign-off's own mutant netlist and on
hand-mutated copies of the RTL: the 11 runs of the bench, and 40 extra
seeds of a scratch bench that resets the core during holds at 13 window
cycles and compares every output on every edge. No output differed from
the design's in any of them. The three change no port while ``test_mode``
is low, which the interface specification (section 1) now requires in
functional operation, so no test within the bench's rules can catch them.

* 4, bit 1 of one luma level in u_fwd's store read inverted. The bit flips
  on every edge of the forward path's clock between its load (window cycle
  19 to 20) and its one read (cycle 95). With ``test_mode`` low that clock
  runs exactly when the window counter advances, so the bit flips 75 times
  and is read correct. A core reset clears the counter, and the next read
  follows a fresh load.
* 13, the CfL region's clock gate on the inverted clock. Every CfL input,
  the gate's enable included, comes from a register of the rising edge, so
  at the falling edge the region sees what the design sees at the next
  rising edge and steps through the same states half a cycle early. Its
  outputs change only at the end of cycle 77, and their readers sample
  them at cycles 84 to 94 and 0 to 2 (forward path), 35 to 38
  (reconstruction) and 47 (decision).
* 30, the subsampled-luma macro's enable not gated by the stall. Under a
  stall the address, write flag and data are frozen, so each extra access
  repeats the one that the design makes on the first unstalled edge. After
  a core reset during such a stall, the mutant completes the dropped job's
  access, but every later read at stage C 0 belongs to a job that wrote the
  same address at stage R 66 one window earlier.

With ``test_mode`` high during a stall, or changing inside the clock's low
phase, all three show at the ports; the design's own results are then
undefined as well (29 mismatches on the first such run), so such a run has
no expected result to test against. The mutants check passes, 27 of 30 and
20 of 20, against the specification's 26 and 14.
