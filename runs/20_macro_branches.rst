.. ----------------------------------------------------------------------------
.. 20_macro_branches.rst  Macro clock branches from the RTL, scan order
.. ----------------------------------------------------------------------------

=====================================================
Run 20: macro clock branches from the RTL, scan order
=====================================================

With the macro clock gates in the RTL (commit 6a6b7ea), the flow's clock
hooks found no macro clock pin on the clock net before the tree, so a build
from synthesis lost the macro branches (design review R28 and R29). The
hooks now find each macro clock pin by query (macros by their block master,
their clock pins, the gate that drives each pin's net and the gate's clock
input), take the gates' clock inputs off the tree before it is built, and
hang each gate on a branch of its own afterwards: a trunk buffer beside a
free-running net of the register tree, delay buffers and the gate beside the
macro, and a BUFx12f that drives the pin. The flow stops where a pin has no
gate of its own or a gate drives anything else; both stops were seen on a
bad input (a macro pin left on the clock port's net, a register added on a
gate's output).

These builds are of the RTL of release 1.1 in the flow of head, with the
clock-gate setting of release 1.1, built from synthesis to GDS at 6 threads.

1 Branch rule
=============

Run 12 found two faults in the branch rule of release 1.0: it compared the
pins' late arrival with the registers' mean, which is taken midway between
early and late (about 31 ps lower), and it budgeted 60 ps for a branch that
takes 87 to 131 ps. Both sides are now the midpoint of early and late in the
slow scene, the budget is the delay of the shortest branch, built first on
the nearest free net and measured (115 to 138 ps), and delay buffers are
added or taken out while each brings the pin nearer the mean, so that a pin
lands within half a buffer (19 to 28 ps a buffer). Every branch is balanced
again once all trunks load the tree, and a pin more than 15 ps from the mean
on the placement estimate stops the flow.

The branches of the final layout, on the sign-off extraction, are listed in
the following table, in ps. The registers' mean is 467.7 ps at SS and
254.8 ps at FF.

=============== ======= ============ ========== ============ ==========
Macro pin       Delay   SS midpoint  SS offset  FF midpoint  FF offset
                buffers
=============== ======= ============ ========== ============ ==========
u_line_y0 clk   1       464.1        -3.6       256.9        +2.1
u_line_y1 clk   4       473.5        +5.8       256.6        +1.8
u_line_cb clk   3       455.5        -12.2      248.2        -6.6
u_line_cr clk   0       452.1        -15.6      253.6        -1.2
u_sub clk       2       465.7        -2.0       256.2        +1.4
u_resid_a wclk  1       452.0        -15.7      249.6        -5.2
u_resid_a rclk  2       480.3        +12.6      267.1        +12.4
u_resid_b wclk  2       477.3        +9.6       264.3        +9.5
u_resid_b rclk  2       471.4        +3.7       260.0        +5.2
=============== ======= ============ ========== ============ ==========

The pins span 28.3 ps at SS, against 41.1 ps in release 1.1 and 73.7 ps in
1.0, with at most 33 ps of slew against the macros' 227 ps. On the flow's
estimate they lay within -11.7 and +9.3 ps; after extraction the branches
come out 4 to 7 ps earlier against the mean, so two pins end 0.6 and 0.7 ps
outside the flow's own tolerance. Five branches share one tap net, a BUFx8
leaf near the register files. The FF offsets are reported, not balanced.

2 Scan order
============

The cells added after synthesis were counted from the databases of each
stage, each new cell taken at the first stage whose database holds it and
sorted by name and master. Of about 34,600, 14,058 were hold buffers, and
9,608 of those sat on scan shift paths (QN to SI at FF), 9,280 of them on
links between flops behind different clock gates: 35% of such links needed
a buffer, against 1.7% of links inside one gate's bank. The stitch now walks
each chain's band to the nearest flop not yet taken, and takes a flop on the
same clock net first unless it lies more than 10 um further. The results
are listed in the following table (two builds of each order).

======================================= ================= =================
Figure                                  Old order         New order
======================================= ================= =================
Links between different clock nets      18,664            5,595
Scan wire at global placement (um)      84,000            51,300
Hold buffers on scan shift paths        9,608, 11,770     3,976, 4,089
Hold buffers, all                       14,058, 17,229    9,956, 10,275
Cells added after synthesis             34,628, 37,637    30,161, 30,187
======================================= ================= =================

The other kinds added in the new order were repair buffers and inverters
(7,291), clock tree buffers (6,359), taps and row ends (5,488), port buffers
(337), tie cells (282), restructured logic (108), the macro branches (35)
and scan lockups and port buffers (9). The hold repair after the tree varied
by about 900 buffers between two runs on one placement, so the functional
hold buffers (4,450 to 5,986 across the four builds) are not separated from
that variation. Chains keep 4,036 or 4,037 flops, and scan shift through all
eight chains of the final layout passed.

3 Checks
========

``signoff run signoff/thebe_ird.toml --only slack,clocks,electrical -j 4``
passed on the new layout: slack 42 of 42 (setup +26.3 ps at SS, from
u_rec.u_idct8.x_in to rank1; hold +7.4 ps at FF on a scan path), clocks 16
of 16 (stream registers within 12.8 ps of the mean at SS), electrical 13 of
13. The floorplan and placed checks, the equivalence of the placed netlist
with the RTL and the early sign-off passed. Not run: the whole sign-off,
gate-level simulation, power and IR on these builds. The routed repair's
hold margin and the clock-gate sizes were noted as further sources of cells
and not tried.
