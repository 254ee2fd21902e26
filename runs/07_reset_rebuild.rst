.. ----------------------------------------------------------------------------
.. 07_reset_rebuild.rst  Rebuild with the reset change, whole sign-off run
.. ----------------------------------------------------------------------------

=======================================================
Run 07: rebuild with the reset change, whole sign-off
=======================================================

The layout was rebuilt from synthesis at commit 288e421, with two changes
over run 06. Each reset synchronizer now ends in two plain flops, so that a
reset asserted just before a clock edge no longer reaches synchronous
resets and the rate table's write enable untimed (design review finding
R22). The scan inputs are budgeted on pclk in the functional mode, for the
1.1 ps miss of run 06. The whole sign-off then ran to its end with 4 cores
(``signoff run signoff/thebe_ird.toml -j 4 --record``), in 130 minutes.

1 Flow
======

The flow's figures are listed in the following table.

============================== ==========================================
Figure                         Value
============================== ==========================================
Synthesis                      106,215 cells
Cells (taps and fill aside)    133,767
Area, cells and macros         27,480 um2, 59.7% of the core
Setup at SS, flow extraction   +41.3 ps
Hold, flow extraction          +6.5 ps
Global route                   0 edges short of tracks; 6 gcell edges 6
                               tracks over the adjusted capacity, all with
                               free tracks; tightest area at (17.1, 140.2)
                               um, 105% of what detailed routing can fill
Router DRC markers             0
============================== ==========================================

The tightest area lies at the north end of the west edge, where the APB
pins meet the rate table. The adjusted capacity keeps a quarter of every
layer free, so no edge was short of tracks, but the global route did not
end with zero overflow as the first full pass asks.

2 Whole sign-off
================

The results are listed in the following table. The figures recorded in
runs/signoff.csv by this run were replaced by those of run 08.

=========== ======= =====================================================
Check       Result  Lines of the report
=========== ======= =====================================================
lock        pass    2 of 2 items
size        pass    2 of 2 items
design      pass    14 of 14 items
structure   fail    only the stale pending row of run 06 (drivers)
placement   pass    4 of 4 items
grid        pass    7 of 7 items
crossings   fail    only the stale pending row of run 06 (unlisted/func)
lvs         pass    7 of 7 items
bench       pass    15 of 15 items
coverage    pass    3 of 3 items
equiv       fail    only the stale pending row of run 06 (macros)
electrical  fail    port_buffers: 6 ports meet logic with no buffer or
                    pad between: scan_in[0], scan_in[1] ... and 1 more
parasitics  pass    3 of 3 items
slack       fail    hold/shift/SS: -0.08945 ns, scan_in[1] to
                    u_fwd.u_column.odd_partial[3][1][7] SI; 6 of 69242
                    endpoints miss; TT -66 ps, FF -57 ps. Setup in both
                    modes and functional hold pass (setup +46.5 ps)
corners     pass    11 of 11 items
macros      pass    15 of 15 items
power       pass    4 of 4 items, 85.0 mW with the workload's activity
rtl         fail    only the stale pending rows of run 06; 1,813 of
                    98,026 compare points rest on random runs
exceptions  fail    3 of 13 exceptions have no reason: the three
                    set_max_delay bounds of constraints/func.sdc
constrained pass    19 of 19 items
clocks      pass    16 of 16 items
sdc         pass    21 of 21 items
routing     pass    6 of 6 items
ir          fail    drop/VDD: 167.15% (at most 3), drop/VSS: 73.3%
gatesim     pass    22 of 22 items
drc         fail    rule/M7.W.2: 16 markers; rule/V6.S.1-2-3: 162 markers,
                    all in the macros' M6-to-M9 via stacks
mutants     pass    2 of 2 items (26 of 30 and 19 of 20 with the
                    testbench of that commit)
goals       pass    1 of 1 items
=========== ======= =====================================================

3 Causes
========

The shift-mode hold miss and the missing port buffers have one cause. With
its functional budget on pclk, a scan input's hold into a core flop became a
pclk-to-clk path, which has no hold check, so layout left the six chains
that start on core flops unrepaired. In shift mode the same ports are
budgeted on clk, and their hold failed. Hold is now budgeted on clk in the
functional mode too, and the clock-tree hook gives every scan input a
buffer (commit 523640d). A trial layout of that commit passed slack and
electrical with ``--only``: setup +46.2 ps, hold +9.7 ps.

The IR drop was 1.17 V on VDD. The grid builder had stacked no via from M6
through the M8 straps to M9, so the cells' straps met the mesh only at the
macros, whose grid has no M8 (97 via stacks on VDD, all over the macros).
The feed points also lay between the mesh crossings. Run 08 records the
grid that replaced it.

The DRC markers sit in the via stacks from M6 to M9 over the macros, whose
M7 landing pads are 1.6 um wide (M7.W.2) and whose V6 cuts stand 34 nm
apart (V6.S.1-2-3). The new grid has no such stack.

The exception check found no reason for the three set_max_delay bounds,
although each has a comment of three lines right above it, while the same
pattern passed in constraints/shift.sdc. The reasons are now given with
-comment too (commit e803d0d). The cause in the check was not found.

4 Own checks on this layout
===========================

The project's own checks on the final layout are listed in the following
table.

==================== =======================================================
Check                Result
==================== =======================================================
Scan shift           SCAN PASS: 8 chains flushed, 4,036 or 4,037 flops each,
                     2 lockup latches
Four-state, netlist  XCHECK PASS on the final netlist
SLVT share           10.1% of 133,767 cells
Floorplan, final DEF Pass: 260 south and 104 west pins in the listed order,
                     placed utilization 59.67%
Clock report         Pass at SS and FF, figures in the table below
==================== =======================================================

The clock report (make clock_report, on the sign-off extraction) gave the
following arrivals, in ps.

======= ================= ========= ========= ========= ======= ==========
Corner  Pins              Minimum   Mean      Maximum   Skew    Stream
======= ================= ========= ========= ========= ======= ==========
SS      clk registers     433.5     452.7     482.7     49.2    15.1
SS      clk SRAM pins     409.3     432.7     462.8     53.5    -
SS      pclk registers    161.0     163.9     166.0     4.9     -
FF      clk registers     231.8     248.8     261.3     29.5    7.1
FF      clk SRAM pins     218.6     232.3     251.4     32.8    -
FF      pclk registers    82.5      85.7      87.4      5.0     -
======= ================= ========= ========= ========= ======= ==========

Stream is the largest distance of a stream register from the clk mean; the
specification's limit is 30 ps.
