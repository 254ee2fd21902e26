.. ----------------------------------------------------------------------------
.. 27_first_3_0_layout.rst  First layout of the 3.0 RTL at 800 ps
.. ----------------------------------------------------------------------------

=============================================
Run 27: first layout of the 3.0 RTL at 800 ps
=============================================

This run built the RTL of release 3.0 as far as commit 45d70a1 (the
pipeline changes of the lane specification, section 9.3) with ``make
final``, with the region gates and stall copies placed by their loads. It
was judged on the flow's own figures, and no sign-off check was run.

1 Synthesis
===========

The changes add 1,982 registers. Their effect by unit, counted from the RTL
of each change before the flow, is listed in the following table.

=========== ============================================== ====== =========
Unit        Change                                         Flops  Commits
=========== ============================================== ====== =========
u_rec       Dequantizer in two register stages             +240   ef23fd4
u_rec       Window decodes registered a cycle ahead        +55    1693e5c
u_rec       Inverse DCT 8x8 rotations in two stages        +431   18e7fb6
u_rec       Inverse DCT 4x4 products registered            +113   5058aaf
u_rec       Luma 2x2 sums in two cycles                    +353   9ee8a47
u_cfl       Alpha multiply, residual and squarer stages    +534   e90789a,
                                                                  c2ed209
u_cfl       Group selects decoded a cycle ahead            +8     0ab015f
u_edge      Read data, lane selects and sums registered    +240   ff7655c to
                                                                  e5bca11
=========== ============================================== ====== =========

Synthesis at 800 ps counted 103,399 cells and 27,408 registers in 21,045
um2 (release 2.0's RTL at 800 ps: 97,262 cells, 25,426 registers, 20,074
um2, run 26). Its estimate of the worst path, before any repair, went from
-185.6 to -123.7 ps. With every flop costed as SDFH the cells and macros
come to 23,150 um2, so the outline rule gives a die of 297.594 x 150.930 um
(44,916 um2).

2 Layout
========

Each unit's stage depth was measured alone at synthesis for the unit's
shortest period: the reconstruction went from 905 to 730 ps, and every split
structure came to 58% to 85% of its release 2.0 depth. In the layout the
flow's figures compare with run 26 as listed in the following table.

=============================== ================ ================
Figure (flow's own)             Run 26 (2.0 RTL) Run 27 (3.0 RTL)
=============================== ================ ================
Setup at global route           +2.2 ps          +8.6 ps
Setup, final report             +12.8 ps         +2.1 ps
SLVT share of placed cells      15.7%            8.5%
Placed cells                    114,691          119,077
Detailed-route violations       0                0
=============================== ================ ================

Repair works until the slack is met, so the final slack says little about
depth. The SLVT share, which halved, does: the 3.0 RTL meets 800 ps with
far fewer fast cells. The 600 endpoints below +40 ps in the flow's final
timing are 377 in u_fwd, 192 in u_rec and 20 in u_pred; the worst is
u_fwd's column coefficients at +2.1 ps.

3 Open after this run
=====================

The first global route ended with eight gcell edges over their adjusted
capacity by one track each, at scattered places (run 28 takes this up).
Synthesis still inferred clock gates for u_out's output and skid registers,
whose enables res_ready reaches (design review R40), which f743ec9 removes.
