.. ----------------------------------------------------------------------------
.. interface.rst  Thebe-IRD ports, streams, registers and resets
.. ----------------------------------------------------------------------------

=====================================
Thebe-IRD interface specification
=====================================

1 Ports
=======

The lane connects to the encoder's mode-decision controller by two 128-bit
valid/ready streams, to the tile scheduler by ``hold``, and to the
configuration bus by an APB3 slave on its own clock. The ports are listed in
the following table.

============== ===== === ===== ====== ==============================================
Port           Bits  Dir Clock Edge   Function
============== ===== === ===== ====== ==============================================
clk            1     in        west   Core clock, 800 ps
rst_n          1     in        west   Core reset, active low, asynchronous
blk_valid      1     in  clk   south  Input beat valid
blk_ready      1     out clk   south  Input beat accepted, registered
blk_data       128   in  clk   south  Input beat
res_valid      1     out clk   south  Result beat valid, registered
res_ready      1     in  clk   south  Result beat taken
res_data       128   out clk   south  Result beat, registered
hold           1     in  clk   west   Tile scheduler hold
pclk           1     in        west   APB clock, 5 ns
presetn        1     in        west   APB reset, active low, asynchronous
apb_psel       1     in  pclk  west   APB select
apb_penable    1     in  pclk  west   APB enable
apb_pwrite     1     in  pclk  west   APB write
apb_paddr      12    in  pclk  west   APB byte address
apb_pwdata     32    in  pclk  west   APB write data
apb_prdata     32    out pclk  west   APB read data
apb_pready     1     out pclk  west   APB ready
apb_pslverr    1     out pclk  west   APB error
scan_en        1     in        west   Scan shift enable
test_mode      1     in        west   Test mode, clock gates open
scan_in        8     in        west   Scan chain inputs
scan_out       8     out       west   Scan chain outputs
============== ===== === ===== ====== ==============================================

In functional operation ``scan_en`` and ``test_mode`` are held low. With
``test_mode`` high every clock gate passes its clock, so the stall no longer
holds the pipeline and results are undefined. Scan shift also overwrites the
rate table and clocks the macros, so after test mode the lane needs a core
reset and the rate table written again.

A beat moves on a rising edge of clk where valid and ready are both high.
Valid must not depend on ready. ``res_ready`` must never wait for input
progress, because the stall lowers ``blk_ready`` while a result beat waits.

2 Pin order
===========

The south edge carries 260 pins in the controller's order, from west to
east: ``blk_valid``, ``blk_ready``, ``res_valid``, ``res_ready``, then for each
byte b from 0 to 15 the bits ``blk_data[8b]`` to ``blk_data[8b+7]`` followed by
``res_data[8b]`` to ``res_data[8b+7]``. The pin-order file (``flow/pin_order.txt``)
lists them in this order, and never changes after the first layout. The
remaining ports are on the west edge.

3 Streams
=========

3.1 Input job
-------------

A job is 14 beats: two header beats, then twelve pixel beats. A beat holds
eight 16-bit fields, field f at bits [16f + 15 : 16f]. The header fields are
listed in the following table. Unused bits must be zero and are ignored.

==== ===== ============ ==================================================
Beat Field Bits used    Content
==== ===== ============ ==================================================
0    0     8:0          Block column x in the tile column, 0 to 319
0    1     9:0          Block row y in the tile column, 0 to 539
0    2     0            Above available
0    2     1            Left available
0    3     7:0          Cb alpha window start, signed, in eighths
0    3     15:8         Cr alpha window start, signed, in eighths
0    4     15:0         λ
1    0, 1  15:0 each    Luma DC step and reciprocal
1    2, 3  15:0 each    Luma AC step and reciprocal
1    4, 5  15:0 each    Chroma DC step and reciprocal
1    6, 7  15:0 each    Chroma AC step and reciprocal
==== ===== ============ ==================================================

Pixel beats 2 to 9 carry luma rows 0 to 7, field f being column f. Beats 10
and 11 carry Cb rows 0 and 1 (fields 0 to 3) and 2 and 3 (fields 4 to 7);
beats 12 and 13 carry Cr in the same way. Pixels are 10-bit in bits 9:0.

The above-available and left-available bits are set by the controller. A
2,560 x 4,320 tile column exceeds AV1's largest tile area, so it always holds
a tile-row boundary that the position does not show.

3.2 Result
----------

A result is 26 beats: two record beats, twelve level beats and twelve pixel
beats, in the field layout of section 3.1. The record is listed in the
following table.

==== ===== ========== =====================================================
Beat Field Bits used  Content
==== ===== ========== =====================================================
0    0     8:0        Block column x
0    1     9:0        Block row y
0    2     2:0        Luma filter-intra mode, 0 to 4
0    2     4          Chroma mode: 1 for CfL, 0 for DC_PRED
0    3     7:0        Cb alpha, signed, in eighths (0 for DC_PRED)
0    3     15:8       Cr alpha, signed, in eighths (0 for DC_PRED)
0    4, 5  31:0       Luma cost J, field 4 the low half
0    6, 7  31:0       Luma distortion D, field 6 the low half
1    0     15:0       Luma rate R
1    1     15:0       Cb rate R
1    2     15:0       Cr rate R
1    3                Zero
1    4, 5  31:0       Cb cost J, field 4 the low half
1    6, 7  31:0       Cr cost J, field 6 the low half
==== ===== ========== =====================================================

Beats 2 to 9 carry the luma levels of rows 0 to 7, beats 10 to 13 the Cb and
Cr levels in the chroma layout of section 3.1, each a 16-bit two's-complement
value. Beats 14 to 25 carry the reconstructed pixels in the same layout as
beats 2 to 13 of the input. Unused bits of a result beat read as zero.
Results leave in job order.

3.3 Throughput and latency
--------------------------

The lane accepts one job every 96 unstalled cycles. After a core reset,
cycle 0 of the first window ends on the fifth rising edge of clk after
``rst_n`` rises. A job whose last input beat moves on the port after the edge
that ends cycle 92 waits for the next window. The result of a job that
enters stage P in window n is on the result port from the edge that ends
cycle 40 of window n + 4 (cycle 48 up to release 1.1), one beat a cycle
while the stall is low. With the conforming order of the lane specification
(section 3.1) the controller can keep one job in every window, and a tile
column costs three bubble windows at its start and three at its end.

4 Stall and hold
================

Output ready and hold merge into one registered stall::

    stall <= hold | (res_valid & ~res_ready)

From the edge after the stall register is set, the whole pipeline holds,
including the window counter, every SRAM enable and every clock gate.
``blk_ready`` is registered and low while the stall is set, while the input
buffer holds a complete job that has not entered the pipeline, and while the
core is in reset. Its register is loaded from the stall register's own inputs
and from the handshake of a job's 14th beat, so it falls on the same edge as
the stall register rises. The output register keeps its beat until it is taken, and a
two-entry skid buffer takes the one beat produced before the stall acts.
Results are never lost or repeated under any pattern of hold and
``res_ready``.

Hold does not stop the APB slave or the rate-table write path.

5 Resets
========

5.1 Core reset alone
--------------------

A core reset (``rst_n`` low) empties the pipeline and drops every job in
flight, the job in the input buffer and any partly sent result. The reset
passes a two-flop synchronizer and two more plain flops, so it takes hold on
the third rising edge of clk after ``rst_n`` falls. ``blk_ready`` and
``res_valid`` are reset one edge earlier and are low after the second edge,
so a beat may still move on the first two edges but never on the third. A
block beat taken on the first two edges is dropped with its job. Both
outputs rise at the earliest on the fifth edge after ``rst_n`` rises. The first beat after the
reset is the first beat of a job. ``rst_n`` must stay low for at least four pclk
periods (20 ns), so that a table write that the APB slave takes on the first
two pclk edges after the fall reaches the core while it is still in reset. Edges already written by dropped
jobs are not undone, so the controller restarts at the first block of a tile
with both availability bits low. The rate table keeps its contents.

While the core reset is applied, pending and new rate-table accesses end with
PSLVERR. A table write is never half done. A write whose setup phase ended
before ``rst_n`` fell, and which ends with PSLVERR, leaves its word old or
new. A write whose setup phase ends after ``rst_n`` falls never takes effect,
and its word keeps the old value after the reset.

The core reset reaches the APB slave through its own synchronizer and two
plain flops of pclk. For the slave it takes hold on the third rising edge of
pclk after ``rst_n`` falls and lets go on the fifth rising edge of pclk after
``rst_n`` rises, counted at the edge that ends an access's setup phase.
STATUS bit 1 reads 1 and a RATE access ends with PSLVERR from that third
edge up to the fourth edge after the rise. From the fifth edge, STATUS bit 1
reads 0 and RATE accesses are served.

5.2 APB reset alone
-------------------

An APB reset (``presetn`` low) leaves the core running and the rate table
unchanged, except that a table write in flight either completes or not. The
APB reset reaches the slave through its own synchronizer and two plain
flops of pclk, so it takes hold on the third rising edge of pclk after
``presetn`` falls and lets go on the fifth rising edge after it rises.
PREADY is reset one edge earlier and is low after the second edge, so an
access still selected may end on the first two edges but never on the third
or while the reset is applied. An access still selected when the reset lets
go is served as if its setup phase ended on the fifth edge after the rise.
The first APB access after the reset ends is served normally. STATUS follows
the core through the reset, so both of its bits are right from that access
on.

6 APB registers
===============

The APB slave has no wait states of its own for status and identification,
and inserts wait states for rate-table accesses while the access crosses into
the core domain. The registers are listed in the following table.

=========== ====== ====== ===================================================
Address     Name   Access Content
=========== ====== ====== ===================================================
0x000-0x07C RATE   RW     Rate table word w = address / 4, entries 4w to
                          4w + 3 in bytes 0 to 3
0x080       STATUS RO     Bit 0: a job, from its first beat, is in the input
                          buffer or pipeline. Bit 1: the core reset is
                          applied. Bits 31 to 2 read as zero
0x084       ID     RO     0x5448_xxyy, xx = 0x01, yy = K
=========== ====== ====== ===================================================

Any other address, one with bits 1:0 set included, a write to STATUS or ID,
and a RATE access while the core reset is applied end with PSLVERR, write
nothing, and return zero.

A RATE access crosses into the core domain by a four-phase request and
acknowledge with two-flop synchronizers. Address and data wait in APB-domain
registers while the request is up, PREADY rises when the acknowledge returns,
and a new request waits until the acknowledge has fallen. A write takes
effect in the core domain at once. The controller must therefore write the
table only while STATUS bit 0 is low; a write while jobs are in flight gives
results that are undefined. The table has no reset and must be written after
power-up.

7 Requests that meet
====================

The cases where two requests can meet on one address or resource are listed
in the following table with their outcome.

=================================== ==========================================
Case                                Outcome
=================================== ==========================================
Rate-table write against lookup     The order is free; the controller writes
                                    only while STATUS bit 0 is low
Line-buffer merge against reads     Fixed by the window schedule: stage P reads
                                    at cycles 0 and 1, stage R merges at 60 to
                                    65; the scoreboard keeps a block from
                                    reading a word its neighbour has not
                                    written
Residual slot reuse                 The winner read of patch p (R 21 + 2p and
                                    22 + 2p) precedes the predictor's write of
                                    that patch (P 27 + 5p or later)
Source words in the residual slot   Stage R reads the source words of patch p
                                    (mode index 5) at R 5 + 2p and 6 + 2p,
                                    before stage P writes its own at P 70 + p
Residual read ports                 Shared by stages T and R by cycle parity:
                                    macro A reads for T at even cycles 0 to 78
                                    and for R at odd cycles 5 to 35, macro B
                                    for T at odd cycles 1 to 79 and for R at
                                    even cycles 6 to 36
Left-column entry reuse             Fixed by the order rules: two block rows
                                    with equal indices modulo 8 are never
                                    interleaved (lane specification, section
                                    3.2)
Subsampled-luma word                Stage C reads at cycle 0, before stage R
                                    writes at cycle 66
APB write against core reset        PSLVERR; the word is old or new, and old
                                    when the setup phase ended after rst_n
                                    fell
APB write against APB reset         The write completes or not
=================================== ==========================================
