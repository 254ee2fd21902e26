.. ----------------------------------------------------------------------------
.. integration.rst  Thebe-IRD integration notes for the hand-off views
.. ----------------------------------------------------------------------------

===========================
Thebe-IRD integration notes
===========================

1 Design
========

Thebe-IRD is one filter-intra and chroma-from-luma rate-distortion lane of an
8K AV1 encoder, hardened as one flat ASAP7 block, ``thebe_ird``, with seven
SRAM macros. Its core clock ``clk`` runs at 800 ps (1.25 GHz) and its APB
clock ``pclk`` at 5 ns, asynchronous to it. The lane abuts the encoder's
mode-decision controller on its south edge. Function, streams and registers
are specified in the Thebe-IRD interface specification, and floorplan and
clocking in the Thebe-IRD lane specification.

These notes go with the hand-off views of release 3.1 (section 9). Layout
figures are those of run 33, in which ``make signoff`` built the layout and
its views from a clean checkout of commit 2b52865. Release 3.1 is commit
5a121bb (tag v3.1), which passed the release bars on the same layout (run 34).
It has the outline, pins and LEF abstract of release 3.0. Releases 1.0 to 2.0
have other outlines and pin positions, and section 11 gives what changes from
each earlier release.

2 Outline and pins
==================

The die is a 2:1 rectangle of 297.594 x 150.930 um (44,916 um2) with its
origin at the south-west corner, and the core is 293.274 x 146.610 um. The
seven macros stand in a row along the north edge, and the cells fill the
rest of the core at 57.8% utilization (run 33).

Each signal pin is a 0.024 x 0.084 um shape on the die edge, centred on a
routing track. The 260 stream pins are on the south edge in M5, in the
controller's order, spread from 10 um inside each corner at a pitch of about
1.07 um. The other 104 pins are on the west edge in M4, with clk at its
middle. The pin-order file (``thebe_ird_pin_order.txt``) lists each pin with
its edge, south pins from west to east and west pins from south to north, and
never changes after the first layout. The groups are listed in the following
table, with the pin centres of the views of run 33.

============= ==== ===== ===== ============================================ ================
Group         Pins Edge  Layer Order along the edge                         Centres (um)
============= ==== ===== ===== ============================================ ================
Handshakes    4    south M5    blk_valid, blk_ready, res_valid, res_ready   x 10.0 to 13.2
Stream data   256  south M5    For each byte b from 0 to 15, blk_data[8b]   x 14.3 to 287.6
                               to [8b+7], then res_data[8b] to [8b+7]
Control, scan 20   west  M4    hold, rst_n, scan_en, test_mode, then        y 5.0 to 72.4
                               scan_in[i] and scan_out[i] for i from 0 to 7
Core clock    1    west  M4    clk                                          y 75.5
APB           83   west  M4    pclk, presetn, apb_psel, apb_penable,        y 78.4 to 145.9
                               apb_pwrite, apb_paddr[0] to [11],
                               apb_pwdata[0] to [31], apb_prdata[0] to
                               [31], apb_pready, apb_pslverr
============= ==== ===== ===== ============================================ ================

3 Layers and blockages
======================

Signals route on M1 to M7, and M8 and M9 carry only the supplies. The LEF
abstract blocks M1 to M7 over the whole die and shows the supply pins on M9.

M8 is neither blocked nor a pin in the abstract, although it carries the mesh
straps of the lane, 1.6 um wide and 2.7 um apart from y = 4.16 um to
147.26 um, over the macro row as well. The top must place an M8 routing
blockage over the outline, or keep any M8 of its own on the straps of the
same net. Nor may the top route signals across the lane on M9, where 1.1 um
gaps separate the supply pins.

4 Supply
========

4.1 Grid and supply pins
------------------------

The lane has one supply, VDD, and one ground, VSS. The cell rails on M1 and
M2 join M5 and M6 straps, and M7 straps carry these up to a mesh of M8 and M9
straps, 1.6 um wide at a pitch of 5.4 um for each rail. The macros bring
their supplies up on M4 and have M5 to M7 straps of their own, which join
the mesh's M8 over them. The supply pins are the M9 straps, running from
y = 2.151 um to 148.779 um: 54 of VDD centred at x = 6.86 + 5.4 k um and 54
of VSS at x = 4.16 + 5.4 k um, for k from 0 to 53 (views of run 33).

4.2 Feed points and IR drop
---------------------------

The static IR analysis assumes that the chip feeds each rail through
microbumps on a 50 um grid, with VDD bumps at (25 + 50 i, 25 + 50 j) um and
VSS bumps at (50 + 50 i, 50 + 50 j) um from the die origin. Each bump is taken
as a 16 um pad that feeds its rail as an ideal supply at each crossing of the
rail's M8 and M9 straps under it. Sign-off's configuration holds 162 feed
points on VDD (18 bumps) and 84 on VSS (15 bumps), which
``scripts/bump_sources.py`` wrote from the final DEF of release 3.0 (``make
ir_sources``), whose die release 3.1 keeps. The 3.0 die reaches the row of
VSS bumps at y = 150 um, whose pads add 14 crossings at y = 144.56 um to the
70 points of the 2.0 die. A chip whose bumps lie elsewhere must repeat the
analysis with its own feed points. The drop in the bumps and the package
adds to that of the lane, so the specification's 3% must be divided between
the lane and the chip.

The results of run 33 are listed in the following table.

==== ================ ====================================== ==============
Rail Worst drop       Location                               Macros
==== ================ ====================================== ==============
VDD  1.02% (7.1 mV)   Macro clock branch buffers near the    At most 2.9 mV
                      north edge, at (137.1, 148.2) um,
                      between the Cb and Cr line buffers
VSS  1.02% (7.1 mV)   A register of the forward path's row   At most 3.9 mV
                      transform at (21.6, 11.3) um, near the
                      south-west corner
==== ================ ====================================== ==============

Each register file draws about 4.6 mW in the analysis (3.1 mW from its
Liberty view and the specification's 1.5 mW) through a footprint 8.4 um
wide. The mesh's M8 runs over the macro row, so the current reaches each
macro sideways from the nearest bumps.

4.3 Power
---------

The specification estimates 2.0 mW for each 256x64 and 64x256 macro and
1.5 mW for each 128x64, 13.0 mW for the seven. With the activity of the
workload run at TT and 800 ps, the power check of run 33 counted 65.7 mW
for the lane, of which 20.4 mW in the macros (13.0 mW of it the estimates),
18.3 mW in the registers, 14.7 mW in combinational cells and 12.3 mW in the
clock network. Each macro port is clocked through its own gate, which its
access term enables, so the macros' Liberty views charge their clock energy
only on the edges of an access. The macros' power comes from their Liberty
views and these estimates, so the totals and the IR figures are estimates.

5 Clocks
========

Both clocks enter on the west edge, and the lane holds its own clock trees.
The clock uncertainty is 27 ps for setup and 8 ps for hold. Scan capture
uses the functional mode, and a capture cycle pulses one of clk and pclk,
never both, because the functional mode times no hold between them. The
modes are listed in the following table.

===== ======= ================== ======= =========
Mode  clk     pclk               scan_en test_mode
===== ======= ================== ======= =========
func  800 ps  5 ns, asynchronous 0       0
shift 10 ns   10 ns, same edges  1       1
===== ======= ================== ======= =========

The constraints count port budgets from a reference register nearest the
mean clock arrival. Its insertion delay from the clock pin, with 5% derates,
comes from ``make check_liberty`` (views of run 33), the arrivals at all
registers from ``make clock_report`` (run 33), and the largest distance of
a port register from the mean from sign-off's port skew check (run 33). The
figures are listed in the following table, in ps.

===== ====== ========= ========= ======== ======== ======== =========
Clock Corner Reference Reference Register Register Register Port
             late      early     minimum  mean     maximum  registers
===== ====== ========= ========= ======== ======== ======== =========
clk   SS     454.6     383.5     410.9    423.6    442.9    12.3
clk   FF     252.7     216.6     227.3    237.9    247.8    8.7
pclk  SS     172.7     147.9     171.3    173.6    175.9    2.3
pclk  FF     89.2      77.9      87.9     90.0     92.4     2.4
===== ====== ========= ========= ======== ======== ======== =========

The specification's limit for the stream and hold registers is 30 ps from
the mean, and the clock report puts all 526 of them within 12.4 ps at SS
and 8.7 ps at FF (run 33). The nine macro clock pins hang on branches that the
flow builds behind the RTL's clock gates (lane specification, section 10.2),
and lie from -11.9 to +9.4 ps of the registers' mean at SS and from -7.2 to
+4.5 ps at FF. The Liberty model carries the insertion delay as clock-tree
path arcs (section 9.2), which the top's clock tree balances against.

6 Port timing
=============

6.1 Budgets in the constraints
------------------------------

The functional constraints give each port an external delay against the mean
clock arrival, as listed in the following table. An input arrives at most the
maximum after the mean arrival, and an output must be valid the maximum
before the next one. A BUFx2_ASAP7_75t_R drives each input.

==================================== ===== ======== ======== =========
Ports                                Clock Max (ps) Min (ps) Load (fF)
==================================== ===== ======== ======== =========
blk_valid, blk_data, res_ready       clk   360      0
blk_ready, res_valid, res_data       clk   360      0        3
hold                                 clk   450      0
APB inputs (apb_psel to apb_pwdata)  pclk  2,500    0
apb_prdata, apb_pready, apb_pslverr  pclk  2,500    0        10
scan_in                              pclk  360      0 on clk
scan_out                             clk   360      0        10
==================================== ===== ======== ======== =========

The scan inputs are budgeted on pclk for setup, because two chains start on
APB flops, and on clk for hold. rst_n and presetn are asynchronous and reach
only their synchronizers, within 800 ps of the pin, with no hold or removal
check. The crossings between clk and pclk lie inside the lane and are
bounded to 800 ps there. In the shift mode each port has 2,000 ps of the
10 ns period.

6.2 Budgets at the pins
-----------------------

A top that times the lane by its Liberty model counts from the edge at the
lane's clk pin, with the neighbour's registers clocked one insertion delay
later, like the reference register. An input budget therefore grows by the
late insertion delay and an output budget shrinks by the early one, as listed
in the following table in ps (views of run 33).

============== ======== ======== ======== ========
Ports          SS max   SS min   FF max   FF min
============== ======== ======== ======== ========
Stream inputs  814.6    383.5    612.7    216.6
Stream outputs -23.5    -454.6   143.4    -252.7
hold           904.6    383.5    702.7    216.6
APB inputs     2,672.7  147.9    2,589.2  77.9
APB outputs    2,352.1  -172.7   2,422.1  -89.2
============== ======== ======== ======== ========

``make check_liberty`` times the Liberty model as one cell in a top with these
budgets, the same drivers and loads and 5% derates. Each port group meets
its budgets at both corners, with the least slack at the APB inputs' hold at
FF (9.7 ps) and the stream inputs' hold at FF (19.3 ps), and each group's
worst slack lies within 1.2 ps of the block's own timing (views of run 33).

6.3 Hold at the stream inputs
-----------------------------

The specification's minimum input delay of 0 ps means that the neighbour
must not change blk_valid, blk_data or res_ready before the lane's mean clock
arrival. The lane's own timing of the final layout leaves +19.4 ps of hold
slack on that budget at FF (blk_data[52], run 33). Sign-off, which resolves
the budget against a reference register of its own at each corner, found
+20.3 ps at blk_data[87]. The least hold slack in the lane, +8.8 ps, lies on
a scan path inside the reconstruction unit. Counted from the rising edge at
the lane's clk pin, the inputs must hold at least as long as listed in the
following table. Each figure is the early insertion delay less
the hold slack, in the lane's own timing and in the Liberty model, and the
larger of the two applies.

====== =========== ======= ==============================================
Corner Lane timing Liberty Source
====== =========== ======= ==============================================
SS     339.5 ps    339.7   383.5 less 44.03 (lane) or 43.85 (Liberty)
FF     197.2 ps    197.3   216.6 less 19.44 (lane) or 19.31 (Liberty)
====== =========== ======= ==============================================

6.4 Derates
-----------

The Liberty clock-to-output and clock-tree path arcs carry no OCV derate.
They hold the nominal delays of their corner, while the setup and hold arcs
already include the derates of the block. The top must apply the same 5%
derates to the model, 0.95 early and 1.05 late on cell and net delays, as
``make check_liberty`` does. A derate of delays leaves the setup and hold
arcs unchanged.

7 Operation
===========

7.1 Streams, hold and stall
---------------------------

A beat moves on a rising edge of clk where valid and ready are both high.
Valid must not depend on ready, and ``res_ready`` must never wait for input
progress, because the stall lowers ``blk_ready`` while a result beat waits.
The lane accepts one job of 14 beats every 96 unstalled cycles and returns a
result of 26 beats, whose first beat is on the port from the edge that ends
cycle 40 of the fourth window after the job's first (interface
specification, section 3.3). The tile scheduler's ``hold`` and the output handshake
merge into one registered stall::

    stall <= hold | (res_valid & ~res_ready)

The whole pipeline holds from the edge after the stall register is set, and
``blk_ready`` falls on the edge where it rises. A two-entry skid buffer keeps
the beat produced before the stall acts, so no result is lost or repeated.
Hold does not stop the APB slave or rate-table writes. ``scan_en`` and
``test_mode`` must be held low in functional operation, because with
``test_mode`` high the clock gates pass their clocks and the stall no longer
holds the pipeline.

7.2 Resets
----------

Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer and two more flops of its clock, so the clock
must run while the reset is applied. Outside its reset either clock may stop
low for any time, and its domain holds. A RATE access waits while clk is
stopped. The two resets are independent and can be asserted and released in
any order.

A core reset takes hold on the third rising clk edge after rst_n falls, and
rst_n must stay low for at least 20 ns. It drops every job and partly sent
result. ``blk_ready`` and ``res_valid`` are low after the second edge, so no
beat moves on the third, and rise at the earliest on the fifth edge after
rst_n rises. The rate table keeps its contents, and RATE accesses end with
PSLVERR meanwhile. Edges written by dropped jobs are not undone, so the
controller restarts at the first block of a tile with both availability bits
low. An APB reset leaves the core running and the table unchanged, except that
a write in flight completes or not. An access held selected into it ends on
the first two pclk edges after presetn falls or after the reset has ended, and
STATUS shows the core's state from the first access after it. The exact edges
are given in the Thebe-IRD interface specification (section 5).

7.3 Start-up and rate table
---------------------------

The rate table has no reset and must be written after power-up, in the
following order:

1. Run clk and pclk, and hold rst_n and presetn low.
2. Release both resets, in either order.
3. Read STATUS (0x080) until bit 1 reads 0, which shows that the core reset
   has ended at the APB slave.
4. Write the 32 RATE words at 0x000 to 0x07C. Word w holds entries 4w to
   4w + 3 in bytes 0 to 3, as the Thebe-IRD lane specification (section
   5.5) defines them.
5. Read ID (0x084) if needed, which is 0x5448_0104 with K = 4.
6. Send the first job, the first block of a tile.

The slave inserts wait states while a RATE access crosses into the core. A
write takes effect at once, so the table must be written only while STATUS
bit 0 is low, with no job in the lane. Hold does not block table writes.

8 Scan
======

Full scan uses eight chains, each from ``scan_in[i]`` to ``scan_out[i]``. In
the shift mode ``scan_en`` and ``test_mode`` are high, clk and pclk run on
one 10 ns waveform, and the clock gates pass their clocks. The chains of
run 33, stitched by location and clock net after placement, are listed in
the following table.

======= ============ ============================================== ========
Chains  Flops        Content                                        Inverts
======= ============ ============================================== ========
0, 4    3,423 each   clk flops                                      Yes
1 to 3  3,424 each   clk flops                                      No
5       3,424        clk flops                                      No
6       3,424        7 pclk flops, a lockup latch, 3,417 clk flops  No
7       3,424        68 pclk flops, a lockup latch, 3,356 clk flops No
======= ============ ============================================== ========

The scan flop has only an inverted output, so a chain with an odd number of
flops inverts, and the tester must expect chains 0 and 4 to return the
complement of what was shifted in. The lockup latches open on the falling
edge of pclk, and the 18 synchronizer flops stay out of the chains. ``make
scan_sim`` flushed all eight chains of the final netlist on run 33, with
chains 0 and 4 inverting. The rate table lies in the chains, so after scan
test both resets are applied and the table rewritten.

9 Views
=======

9.1 Contents
------------

``make final`` builds the layout, and ``make views`` builds the views from it
into ``build/views/``, where two builds from one layout gave byte-identical
files. The LEF, Liberty and SDC files name ``make views`` as their generator
in their header. ``make update_views`` copies the LEF and Liberty files into
``views/``, where sign-off holds them equal to the rebuilt ones. The views
are listed in the following table (views of run 33).

===================== ======================= ==========================================
View                  File                    Content
===================== ======================= ==========================================
GDS                   thebe_ird.gds           Final layout from ``make final``
LEF abstract          thebe_ird.lef           Outline, pins and blockages
Liberty               thebe_ird_SS.lib        Functional timing model at SS
Liberty               thebe_ird_FF.lib        Functional timing model at FF
Netlist               thebe_ird.v             118,292 cells and 7 macros, no fill,
                                              decap or tap cells
Netlist with supplies thebe_ird_pg.v          266,205 cells and 7 macros, with supplies
Parasitics            thebe_ird_SS.spef       127,928 nets, also as thebe_ird_FF.spef
Constraints           thebe_ird_func.sdc      Functional mode, resolved on the layout
Constraints           thebe_ird_shift.sdc     Shift mode, resolved on the layout
Pin order             thebe_ird_pin_order.txt Copy of ``flow/pin_order.txt``
Runs record           runs/                   Table of runs and the record of each
===================== ======================= ==========================================

The kit has no layout for the three macro masters, so the GDS holds
fakeram_256x64, fakeram7_64x256 and fakeregfile_128x64 as empty cells of
those names, which the chip's merge must fill. Sign-off's LVS took the
macros as black boxes with their LEF pins. The kit's extraction rules hold a
single model, so the SS and FF parasitics are identical, and the fast corner
has no minimum RC of its own.

The constraint files stand alone. They name one register near the mean
arrival as the reference pin for both corners (u_rec.o_luma_recon[71] for
clk, u_apb.u_busy_sync/capture for pclk), and either corner can read them.
Times are in ps.

9.2 Liberty model
-----------------

Each Liberty file holds the lane as one cell at SS (0.63 V, 100 C) or FF
(0.77 V, 0 C), written in a session with that corner alone, because a
session with both gives the fast model the slow clock-to-output. The model
comes from the functional constraints without the port driver, so each arc
starts at the pin and the top counts its own driver once. A few values, at
zero input transition and the smallest load of each table, are listed in the
following table in ps (views of run 33, printed by ``make liberty_arcs``).

=========== ======================================= ============== ==============
Pins        Arc                                     SS             FF
=========== ======================================= ============== ==============
clk         Insertion, rising edge, least to most   385.1 to 444.3 217.1 to 248.3
clk         Minimum period                          784.9          544.8
blk_data    Hold to clk                             279.8 to 367.0 164.6 to 201.1
blk_ready   Clock-to-output, early to late          624.2 to 663.7 340.4 to 357.8
res_data    Clock-to-output, early to late          531.1 to 652.3 290.3 to 350.2
apb_prdata  Clock-to-output, early to late          269.5 to 344.9 135.1 to 165.8
=========== ======================================= ============== ==============

Each clock-to-output arc appears twice, and the group with an ``sdf_cond``
holds the early delays. scan_en and test_mode have no arcs, because the
functional mode holds them at 0, and apb_penable has none because the slave
starts a transfer in its setup phase and never reads it. rst_n and presetn
have setup arcs only. The model leaves out the bounds on the crossings
between clk and pclk, which lie inside the lane and were signed off there
(run 33). Its area attribute is 24,580.8 um2, less than the die, so the
top takes the size of the lane from the LEF.

9.3 Checks of the views
-----------------------

``make check_views`` runs two checks, and both passed on the views of run
33. ``check_pins`` holds the LEF and final DEF pins to the pin-order file
by edge, layer and order. ``check_liberty`` holds the worst slack of each
port group in the Liberty model within 3 ps of the block's own timing.
``make check_views_bad`` shows each failing on its bad input.

10 Open items
=============

The layout of run 33, built from a clean checkout, passed sign-off (SIGNOFF
PASS, 28 checks, the lock check not applicable in a clone) and all 11 of the
project's own checks. The items that the chip's integration must allow for
are listed in the following table.

=================== ==================================================== ===========
Item                Figure                                               Run
=================== ==================================================== ===========
Stream input hold   +19.4 ps at FF on the 0 ps minimum budget in the     33
                    lane's own timing, and +20.3 ps in sign-off's
                    timing (section 6.3)
Scan inversion      Chains 0 and 4 invert (section 8)                    33
M8 in the abstract  Neither blocked nor a pin (section 3)                Views of 33
Macro views         Typical timing views only, derated by 10% at SS and  33
                    FF. Power and IR drop are estimates
IR drop             1.02% of the specification's 3% in the lane, with    33
                    ideal supplies at the assumed bumps (section 4.2)
DRC                 Judged on 96 of the die's 480 windows. 82,968        33
                    markers in 15 rules that stock blocks also break
                    were not judged
=================== ==================================================== ===========

11 Earlier releases
===================

11.1 Builds and views
---------------------

Release 1.0 is built by commit f64bd27 and release 1.1 by commit 5eadfb9,
each with ``make signoff`` from a clean checkout of that commit. Release 1.1
is an ECO on the routed database of 1.0 that clocks each of the nine macro
ports through a clock gate enabled by the port's own access term, and its
commit builds both layouts. Their LEF and Liberty views are kept under
``views/1.0/`` and ``views/1.1/``, and their integration notes, with the
figures of runs 10 and 13, are those of their commits. Release 1.1 has the
outline, pins and LEF abstract of 1.0.

Release 2.0 is built by commit dfa7a79 (tag v2.0) with ``make signoff``
from a clean checkout, which rebuilt the layout of run 23 byte for byte
(run 24). Its LEF and Liberty views are kept under ``views/2.0/``, and its
integration notes, with the figures of run 23, are those of its commit.

Release 3.0 is built by commit 52cf9d4 (tag v3.0) in the same way, which
rebuilt the layout of run 30 byte for byte (run 31). Its LEF and Liberty
views are kept under ``views/3.0/``, and its integration notes, with the
figures of run 30, are those of its commit. The LEF of 3.0 equals that of
3.1.

11.2 Changes in release 2.0
---------------------------

Release 2.0 has the function of 1.1, bit for bit, with less storage (lane
specification, section 2.4), and is built from its RTL with the macro clock
gates in it. The changes that the chip sees are listed in the following
table.

=================== ============================== ==============================
Item                Releases 1.0 and 1.1           Release 2.0
=================== ============================== ==============================
Die                 307.80 x 156.06 um, 48,035 um2 288.954 x 146.610 um, 42,364
                                                   um2
Core                303.48 x 151.74 um             284.634 x 142.290 um
Stream pins, south  x 10.0 to 297.8 um             x 10.0 to 278.9 um
Control and scan,   y 5.0 to 75.0 um               y 5.0 to 70.3 um
west
clk, west           y 78.0 um                      y 73.3 um
APB, west           y 81.0 to 151.1 um             y 76.3 to 141.6 um
Supply pins on M9   56 a rail                      52 VDD, 53 VSS
First result beat   cycle 48 of window n + 4       cycle 40 of window n + 4
rst_n low           at least two clk cycles        at least four pclk periods
                                                   (20 ns)
blk_ready and       low from the third edge after  low from the second edge
res_valid in a core rst_n falls                    after rst_n falls
reset
Power, workload at  85.0 mW (1.0), 63.0 mW (1.1)   54.9 mW
TT
Static IR drop      1.58% (1.0), 0.89% (1.1)       1.18% (VSS)
=================== ============================== ==============================

The pin order, pin layers, sides and shapes and the routing layers are those
of 1.0, and the pin-order file is unchanged. The positions scale with the
die, so a top built for 1.0 or 1.1 needs the new abstract. The earlier first
beat shortens the lane's latency by eight cycles and changes nothing else at
the streams: results leave in order, one beat a cycle while the stall is
low. The longer minimum reset keeps a table write that the APB slave takes
just after rst_n falls from taking effect after a short reset, which the
interface specification forbids (design review R36). It holds for 1.0 and
1.1 too. The earlier fall of the two handshake outputs keeps any beat from
moving on the edge where the core reset takes hold (design review R39).
After scan shift the lane needs a core reset and the rate table written
again (interface specification, section 1).

11.3 Changes in release 3.0
---------------------------

Release 3.0 runs the core clock at 800 ps (1.25 GHz) in place of 909 ps,
with the function of 2.0 checked against the same reference model. The
controller's input and output delays stay at 360 ps on the streams and
450 ps on hold, so 440 ps and 350 ps of each period are left inside the
lane, against 549 ps and 459 ps in 2.0. The changes that the chip sees are
listed in the following table.

=================== ============================== ==============================
Item                Release 2.0                    Release 3.0
=================== ============================== ==============================
Core clock          909 ps (1.10 GHz)              800 ps (1.25 GHz)
Die                 288.954 x 146.610 um, 42,364   297.594 x 150.930 um, 44,916
                    um2                            um2
Core                284.634 x 142.290 um           293.274 x 146.610 um
Macro row, west end x 56.052 um                    x 60.372 um
Stream pins, south  x 10.0 to 278.9 um             x 10.0 to 287.6 um
Control and scan,   y 5.0 to 70.3 um               y 5.0 to 72.4 um
west
clk, west           y 73.3 um                      y 75.5 um
APB, west           y 76.3 to 141.6 um             y 78.4 to 145.9 um
Supply pins on M9   52 VDD, 53 VSS                 54 VDD, 54 VSS
Scan chains         3,176 flops each, none         3,423 or 3,424 flops, chains
                    inverting                      0 and 4 inverting
Stream input hold   401.5 ps at SS, 229.2 ps at FF 344.7 ps at SS, 207.4 ps at FF
from the clk pin
Power, workload at  54.9 mW at 909 ps              66.3 mW at 800 ps
TT
Static IR drop      1.18% (VSS)                    1.33% (VSS)
Stream and hold     35.0 ps                        8.9 ps
registers from the
mean clock (SS)
=================== ============================== ==============================

The outline follows the lane specification's rule for the larger cell area
of 3.0 (section 8.1). The macro row keeps its order and orientations along
the north edge (section 8.2) and moves with the die, 4.32 um north and
4.32 to 4.70 um east. The pins keep their order, layers, sides and
shapes, and the pin-order file is unchanged, but their positions spread
with the longer edges. Every south pin moves east, from 0 um for blk_valid
to 8.64 um for res_data[127], and every west pin moves north, from 0 um for
hold to 4.32 um for apb_pslverr (2.16 um for clk), each by more the farther
it lies from the south-west corner. A top built for 2.0 therefore needs the
new abstract and the new Liberty models.

The pipeline changes of the lane specification (section 9.3) add 1,982
registers inside the reconstruction, CfL and edge units, 27,408 in all, and
take their cycles from each unit's own unused part of the window. Every port
cycle stays as in 2.0, with one job every 96 unstalled cycles and the first
result beat at cycle 40 of window n + 4, and so do the stall, the resets
and the register map. The one change beside a port is in u_out, whose
output register and skid buffer now take res_ready as data through enable
multiplexers, where 2.0 had clock gates inferred by synthesis. The testbench measured 96 cycles a block on the workload at
800 ps (runs 29 and 30).

11.4 Changes in release 3.1
---------------------------

Release 3.1 mends two faults of the APB slave under an APB reset alone
(interface specification, section 5.2). The synchronizer that brings the
core's busy bit into the pclk domain took the APB reset, so the first STATUS
read after such a reset returned bit 0 as 0 with jobs in the lane, and a
controller could then write the rate table under running jobs. PREADY took
the APB reset on the third pclk edge after presetn fell, so an access held
selected into the reset could end on that edge. In 3.1 STATUS follows the
core through the reset, and PREADY is reset one edge earlier. Nothing else
at the ports changes. The changes that the chip sees are listed in the
following table.

=================== ============================== ==============================
Item                Release 3.0                    Release 3.1
=================== ============================== ==============================
STATUS after an APB Bit 0 reads 0 on the first     Bits 0 and 1 follow the core
reset               access after the reset         from the first access
Access held into an Can end on the third pclk edge Ends on the first two edges
APB reset           after presetn falls            after presetn falls, or after
                                                   the reset has ended
Setup slack, SS     +25.6 ps                       +20.6 ps
Hold slack, FF      +8.5 ps                        +8.8 ps
Power, workload at  66.3 mW                        65.7 mW
TT
Static IR drop      1.33% (VSS)                    1.02% (VDD)
Stream and hold     8.9 ps                         12.3 ps
registers from the
mean clock (SS)
=================== ============================== ==============================

The die, the macro row, the pins and the LEF abstract are those of 3.0.
The layout was built again from the RTL, so the clock tree, the port timing
and the Liberty models differ, and a top built for 3.0 needs the Liberty
models of 3.1 (section 9.2).
