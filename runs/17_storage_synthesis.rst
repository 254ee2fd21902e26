.. ----------------------------------------------------------------------------
.. 17_storage_synthesis.rst  Release 2.0 storage changes measured at synthesis
.. ----------------------------------------------------------------------------

==========================================================
Run 17: release 2.0 storage changes, measured at synthesis
==========================================================

Release 2.0 must bring the die to 43,200 um2 or less with the function of
release 1.1. The outline rule (lane specification, section 8.1) draws the
die from the synthesized cells with every flop costed as its SDFH twin, so
the die stays within the goal while those cells come to 17,356 um2 or less.
The netlist of release 1.1 came to 19,896 um2 (die 48,035 um2). Each change
of the storage plan (section 2.4) was synthesized and run through the locked
top-level testbench before the next was made. The areas below are from
``make unit_area`` or the same synthesis run by hand: a netlist whose cells
are grouped by module after optimization across the borders, rolled up to
the units by scripts/unit_area.py. The flat synthesis of make, from which
the outline is drawn, gives totals within about 200 um2 of the grouped one;
the first table gives the flat figures.

1 Results
=========

The cells, SDFH-costed, and the die that the outline rule gives after each
change are listed in the following table. Changes A, B and G were measured
with the clock-gate setting of release 1.1 (ICGx1 on banks of six), and M
then replaced it, so the table gives both columns for the state after G.

========================= ======== ============ ============ ============ =============
State                     Commit   Flops        Cells (um2)  Die (um2)    Worst slack
                                                                          (ps)
========================= ======== ============ ============ ============ =============
Release 1.1 RTL           6a6b7ea  32,307       19,896       48,035       -214.8
A, dequantizer in u_rec   8a4d948  28,407       18,733       45,884       -212.6
B, source in the          76f02a2  27,128       18,127       44,746       -211.3
residual macros
G, survivors shifted      b838b45  26,499       17,898       44,263       -210.8
straight in
M, gate cell and bank     b838b45  26,499       17,717       43,942       -118
by area
C, beats from O 40, one   cef7fc9  25,393       17,032       42,671       -123
luma set fewer
E, rate table words gated ec2844e  25,426       16,880       42,356       -151
========================= ======== ============ ============ ============ =============

Worst slack is synthesis's own, with ideal clocks and wires by fan-out
before any repair, and is given only to show that no change added a long
path. The worst path after E is in the forward row DCT, which no change
touched. On the RTL of release 1.1, M alone took 524 um2 off; after A, B and
G, whose removed registers had carried many of the small banks, it took
181 um2. Change C's first version decoded its carry cycle from the window
counter in one cycle, and synthesis shared that decode with the edge unit's
store write, one inverter driving 142 loads (-397 ps); the decode is now
registered a cycle ahead. A one-stage dequantizer missed by 260 ps, so it
has two stages (design review R31).

The flops and SDFH-costed area of each unit before and after are listed in
the following table (grouped synthesis; the first columns with the old gate
setting, the last with M).

======= =============== =============== =============== ===============
Unit    1.1 RTL         After G         After G, M      After E, M
======= =============== =============== =============== ===============
u_in    5,097 / 2,255   3,881 / 1,706   3,881 / 1,612   3,881 / 1,612
u_edge  2,120 / 1,403   2,120 / 1,396   2,120 / 1,364   2,120 / 1,361
u_pred  867 / 738       868 / 752       868 / 755       868 / 754
u_cfl   2,134 / 1,458   1,505 / 1,217   1,505 / 1,207   1,505 / 1,203
u_fwd   12,828 / 8,020  8,504 / 6,149   8,504 / 6,027   7,396 / 5,553
u_rec   7,572 / 4,869   7,932 / 5,503   7,932 / 5,378   7,934 / 5,372
u_rate  1,059 / 632     1,059 / 608     1,059 / 614     1,092 / 500
others  630 / 527       630 / 569       630 / 553       630 / 533
Total   32,307 / 19,901 26,499 / 17,899 26,499 / 17,512 25,426 / 16,889
======= =============== =============== =============== ===============

"Others" are u_dec, u_out, u_apb, u_ctrl and the top level. The u_rec
flops rise by 360 with the dequantizer stages, and u_in keeps 64 more
header bits (the luma and chroma steps of stages R and O).

2 Checks
========

After every change the locked testbench passed bit-exact at 96 cycles a
block (``signoff run signoff/thebe_ird.toml --only lock,design,bench``:
lock 3 of 3, design 14 of 14, bench 15 of 15, interval 96), as did the
reset path, four-state and order checks. After E, coverage and mutants
passed (lines 99.1%, branches 98.1%, mutants 29 of 30, 20 of 20 in the
control logic). The surviving mutant inverts the clock input of the Cb
line buffer's gate, which zero-delay simulation of the top-level bench
cannot see. New assertions in the top level and in u_fwd (no residual read
port serves two units in a cycle, no source word is written before stage R
has read it, no luma mode closes between R 19 and R 49, and each record and
luma level beat still matches the stage-O set a cycle after it is formed)
were each seen to fail on a shifted schedule constant.

Three clip mutants of the dequantizer, made by hand, passed the top-level
bench, because its cases never drive the product over the clip bound; the
unit bench of u_rec covers them (run record 19). Chroma source from spare
residual words (change D of the review) was not needed and not made. Not
run here: gate-level simulation, equivalence and layout, which the layout
runs of release 2.0 cover.
