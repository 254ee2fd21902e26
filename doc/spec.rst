.. ----------------------------------------------------------------------------
.. spec.rst  Thebe-IRD lane specification
.. ----------------------------------------------------------------------------

=============================
Thebe-IRD lane specification
=============================

1 Design
========

Thebe-IRD is one filter-intra and chroma-from-luma (CfL) rate-distortion lane
of an 8K AV1 encoder. Three lanes serve one encoder pipe, and each lane owns one
tile column of 2,560 luma pixels. The lane is hardened as one flat block,
``thebe_ird``, in the ASAP7 kit, with a core clock ``clk`` of 800 ps
(1.25 GHz) and an APB clock ``pclk`` of 5 ns.

A job is one 8x8 luma block with its 4x4 Cb and Cr blocks (4:2:0, 10-bit).
For each job the lane

* predicts the luma block in all five filter-intra modes and forms the five
  residual blocks,
* transforms, quantizes and dequantizes each residual, and measures its
  transform-domain distortion, its table-based rate and its cost D + λR,
* picks the luma mode of least cost and reconstructs it,
* predicts each chroma block by CfL for K alpha candidates and keeps the
  candidate of least SSE for each plane (the survivor),
* costs and reconstructs the two chroma survivors, and
* returns a result with the decision record, the quantized levels of the
  winners and the reconstructed pixels.

The lane accepts one job every 96 core cycles, so a tile column of 8Kp60 video
needs 0.996 GHz. K is a parameter of the RTL (``ALPHAS`` in ``thebe_pkg``);
the RTL and the reference model are built with K = 4 (section 2.4), and
figures in this document are given at K = 8 where they say so.

The ports, stream formats and register map are given in the interface
specification (Thebe-IRD interface specification). This document gives the
function, the job pipeline and its schedule, the unit interfaces, and the
physical plan.

2 Job pipeline
==============

2.1 Windows
-----------

Work runs in windows of exactly 96 core cycles. The window counter (0 to 95)
advances on every unstalled cycle. At the end of each window every job moves
one stage down the five-stage pipeline below, and a new job may enter stage P.
A stage without a job carries a bubble, and a unit that works on a bubble
writes no memory, no neighbour store and no result beat.

The stages are listed in the following table.

===== ============= ===================================================
Stage Window of job Work
===== ============= ===================================================
P     n             Neighbour fetch, filter-intra prediction of all five
                    modes, 320 luma residuals written to the residual
                    buffers
T     n+1           Forward path on the five luma residual blocks, then on
                    the two chroma survivors of the job in stage C
R     n+2           Luma decision, winner residual read back, AV1 inverse
                    DCT 8x8, luma reconstruction, luma edge writes
C     n+3           CfL luma AC and chroma DC, CfL array, chroma survivors
O     n+4           Chroma decision, AV1 inverse DCT 4x4, chroma
                    reconstruction, chroma edge writes, 26 result beats
===== ============= ===================================================

A stall (section 7.3) freezes the window counter together with every pipeline
register, so the schedule below never changes with data or with stalls.

2.2 Window schedule
-------------------

Every cycle below is a value of the window counter in the window of the
stage named. An event "at cycle c" takes effect on the clock edge that ends
cycle c. The schedule is listed in the following table.

===== ============ ==========================================================
Stage Cycles       Event
===== ============ ==========================================================
P     0, 1         Luma line-buffer reads (section 4.1)
P     2            Left-column store luma read, luma corner written
                   (section 4.2)
P     8            Luma neighbours valid at the predictor
P     24 + 5p + m  Predictor issues patch p (0 to 7) of mode m (0 to 4)
P     27 + 5p + m  Residual words of that patch written
P     70 + p       Source words of patch p written (section 4.3)
T     0 to 79      Residual reads, one word a cycle (section 4.3)
T     4 to 82      Luma residual rows enter the row pass, one 8-pixel row at
                   every even cycle (an even row read two and four cycles
                   earlier, an odd row three and five)
T     84 to 94     Survivor residual rows enter the row pass at every even
                   cycle: Cb rows 0 to 3, then Cr rows 0 and 1
T     0, 2         Cr rows 2 and 3, in the first cycles of the next window
T     50 + 16m     Mode m (0 to 3) closes: its levels enter the best set if
                   its cost is lower
R     5 to 20      Source words read, patch p at 5 + 2p (macro A) and 6 + 2p
                   (macro B)
R     18           Mode 4 closes
R     20           Luma decision valid
R     20 to 27     Luma level rows 0 to 7 enter the dequantizers
R     21 to 36     Winner residual reads, patch p at 21 + 2p (macro A) and
                   22 + 2p (macro B)
R     50           Winner's levels, D, R and J copied from the best set to
                   u_rec, on the edge on which the next job's mode 0 closes
R     56           Luma edge data valid at the edge unit
R     60, 61       Luma line-buffer read of the words to be merged
R     64, 65       Luma line-buffer writes
R     66           Subsampled-luma write, left-column store luma write
C     0            Subsampled-luma read, chroma line-buffer read of the
                   first word
C     1            Chroma line-buffer read of the second word
C     4            Left-column store chroma read
C     12           CfL AC and chroma DC valid at the CfL array
C     50           Luma levels, D, R and J copied to the set of stage O
C     62 to 77     Survivor pixels shift into the held registers
C     78           Survivors valid (alpha, prediction, residual)
O     28           Chroma decision valid
O     28 to 31     Chroma level row pairs enter the dequantizers, Cb rows
                   0 and 1, Cb rows 2 and 3, then the same for Cr
O     42           Chroma edge data valid at the edge unit
O     44, 45       Chroma line-buffer reads of the words to be merged
O     48, 49       Chroma line-buffer writes
O     50           Left-column store chroma write
O     40 to 65     Result beats 0 to 25 offered to the output register, so
                   that beat k is on res_data from the edge that ends O 40 + k
===== ============ ==========================================================

The row pass of the forward path takes one row at every even cycle, luma
from T 4 to 82 and chroma from 84 to 94 and at 0 and 2 of the next window,
when the survivors of the job, now in stage O, are still held (section 6.2).
The next job's luma rows start at 4, so the entry is never asked for two rows
in one cycle, and the residual read path has no cycle to spare for another
register. Every other stage leaves at least 15 cycles of its window unused.

2.3 Memory port schedule
------------------------

Every macro port cycle is assigned below, so no port serves two requests in
one cycle. The assignment is listed in the following table.

=============== ====== ===================================================
Macro           Port   Cycles and user
=============== ====== ===================================================
Y0, Y1          RW     P 0, 1 read (edge unit); R 60, 61 read and R 64, 65
                       write (edge unit for reconstruction)
Cb, Cr          RW     C 0, 1 read; O 44, 45 read and O 48, 49 write
Subsampled luma RW     C 0 read; R 66 write
Residual A      write  P 27 + 5p + m and P 70 to 77 (predictor)
Residual A      read   T even cycles 0 to 78 (forward path); R odd cycles 5
                       to 35 (reconstruction)
Residual B      write  P 27 + 5p + m and P 70 to 77 (predictor)
Residual B      read   T odd cycles 1 to 79 (forward path); R even cycles 6
                       to 36 (reconstruction)
=============== ====== ===================================================

Stages P and R of one window use the same residual slot. Patch p of the
winner is read at R 21 + 2p and 22 + 2p, and the predictor first writes patch p
of that slot at P 27 + 5p, so every read comes at least five cycles before the
write that replaces the word. The source words of the job in stage R are
read at R 5 to 20 and replaced by those of the job in stage P at P 70 to 77
of the same window. In stage C the subsampled-luma word is read at
cycle 0, before the job in stage R writes its own word at cycle 66.

2.4 Storage and size
--------------------

The plan estimated about 25,000 bits of storage in flight and 62,000 cells at
K = 8, and asked that K be set within 4 to 12 to the value nearest 50,000
placed cells. The first synthesis at K = 8 counted 161,485 cells and 35,379
flops, so K is 4. At K = 4 the netlist of release 1.1 counts 106,216 cells and
32,307 flops, and 19,907 um2 of cells with every flop costed as its SDFH scan
twin, from which the outline of 48,035 um2 is drawn (section 8.1). The planned
size is therefore corrected to about 106,000 cells, for the reasons below.

Release 2.0 keeps the function and the schedule of stages and removes the
storage that the schedule does not need. The register sets that hold job data
are listed by unit in the following table, with the cycles in which each set
is loaded and last read. Bits are those of one set. The last column gives the
set in release 2.0.

======= ================================= ======= ================== ==================
Unit    Register set                      Bits    Loaded, last read  Release 2.0
======= ================================= ======= ================== ==================
u_in    Luma source, receiving, P, T, R   4 x 640 window end, one    receiving and P
                                                  window each        only (B)
u_in    Chroma source, receiving to C     5 x 320 window end         kept
u_in    Header, receiving, P, T           3 x 181 window end         kept
u_in    Header, R, C, O                   117,    window end         R and O gain the
                                          117, 19                    luma and chroma
                                                                     steps (+64)
u_fwd   Current levels and dq             64 x 34 T 34 to T 18 of    levels only,
                                                  next, per mode     64 x 16 (A)
u_fwd   Best mode, levels and dq, D, R, J 2,259   mode close, read   levels only,
                                                  to R 19            1,107, held to
                                                                     R 50 (A, C)
u_fwd   Luma decision, levels and dq      2,259   R 19 to R 95       removed (A, C)
u_fwd   Chroma results, levels and dq     1,184   O 27 to O 73       levels only, 608,
                                                                     to O 53 (A)
u_fwd   Transpose, DCT pipelines, lanes   3,600   pipeline           kept
u_rec   Winner residual                   640     R 22 to R 44       holds the source,
                                                                     then the
                                                                     prediction, R 6
                                                                     to R 46 (B)
u_rec   Transpose and luma reconstruction 1,024   R 25 to R 95       kept
u_rec   Luma levels, D, R, J carried      1,107   R 95 to C 95       R 50 to C 50 (C)
u_rec   Luma levels, D, R, J in O         1,107   C 95 to O 95       C 50 to O 50 (C)
u_rec   Luma reconstruction carried, in O 2 x 640 R 95, C 95         kept
u_rec   Chroma transposes, reconstruction 832     O 28 to O 95       kept
u_rec   Dequantizer pipeline              none                       two stages, about
                                                                     400 (A)
u_cfl   Survivors staged                  630     C 62 to C 77       removed (G)
u_cfl   Survivors held                    684     C 77 to O 42       shifted in at
                                                                     C 62 to 77, held
                                                                     to O 61 (G)
u_edge  Left-column store, neighbours,    2,125   see section 4      kept
        scoreboard
u_rate  Rate table                        1,058   APB writes         kept
u_pred  Neighbour state, loop registers   867     P                  kept
======= ================================= ======= ================== ==================

The changes, marked by letter in the table, are the following.

* (A) Dequantization moves to the reconstruction's read side. The forward lanes
  still dequantize for the distortion (section 5.5), but no set keeps the
  dequantized coefficients beside the levels. u_rec dequantizes each row of
  levels as it issues it to the inverse transform, luma with the steps of the
  job in stage R and chroma with those of the job in stage O. The luma rows
  (stage R) and the chroma rows (stage O) fall in different cycles and share
  eight dequantizers. A dequantizer takes two register stages: the first
  selects the row and registers its levels with their step, and the second
  multiplies, keeping the low 24 bits of the product. The clip of section
  5.4 stands at the inverse transform's input. The luma rows enter at R 20
  to 27, one a cycle, and the chroma row pairs at O 28 to 31, so the inverse
  transforms start two cycles later than in release 1.1 (R 22 and O 30).
  The chroma edge data are valid at O 42, and the luma edge data stay at
  R 56.
* (B) Stage R takes the luma source from the residual macros. The predictor
  writes the job's 64 source pixels into the unused mode index 5 of its slot
  at P 70 to 77, in the residual layout (section 4.3). Stage R reads them at
  cycles 5 to 20, before the winner's residual words, and keeps source minus
  residual, which is the prediction. The job buffer then needs no luma source
  after stage P.
* (C) The result beats start at O 40 instead of O 48, so that the last luma level
  beat is formed by O 49. The winner's levels then pass from the best set to
  u_rec at R 50, before the next job's first mode closes at T 50, and from
  there to the set of stage O at C 50, so the luma decision set of u_fwd is
  not needed. The reconstructed pixels keep their two sets, because the
  transpose buffer is taken by the next job at R 27.
* (M) Synthesis chooses the clock-gate cell and the number of registers
  behind each gate by area per register, in place of ICGx1 on banks of six.
  On the release 1.1 RTL this put ICGx5 on banks of 10 to 32 registers and
  took 524 um2 off the cells.
* (E) The rate table's words are written from a word select that is
  registered in clk on the synchronized request, one clk cycle before the
  write, and the acknowledge rises with the write. The write enables no
  longer depend on the APB-held address, which crosses under an exception,
  so synthesis puts each word behind a clock gate in place of 1,024 load
  multiplexers.
* (G) The CfL survivors shift one pixel a cycle straight into the held
  registers at C 62 to 77. The forward path reads the held residuals from
  C 84 to O 2 and u_rec the held predictions until the chroma reconstruction
  ends in stage O, so nothing reads them while they shift.

The base of the estimate is the netlist of release 1.1, 19,907 um2 of cells
with every flop costed as SDFH. Each flop that goes saves its SDFH area
(0.3645 um2), its output inverter and a share of a clock gate, about 0.44 um2
in all, a little less where a set keeps its gate. Changes A, B, C and G
remove about 7,050 flops and add about 450 in the dequantizer stages and
headers, and the dequantizers, the source-word write path and the
subtractors of B add about 550 um2 of logic, so the cells come to about
17,600 um2, and about 17,100 um2 with change M. By the rule of section 8.1
the die is at most 43,200 um2 when the core is at most 532 rows (143.64 um)
high, that is when the cells come to at most 17,356 um2, which leaves about
250 um2. The header fields were checked as a reserve and give nothing, since
every field has a reader at or after each stage that holds it. The synthesis
of the 2.0 RTL decides, and the run record lists flops and area by unit
before and after each change. After changes A, B, C, G and M, and the rate
table's words put behind clock gates of their own (change E, 152 um2), it
counted 25,426 flops and 16,880 um2 of cells, so the die is 42,364 um2
(run records 17 and 21).

Release 3.0 keeps every set above and adds the pipeline registers of
section 9.3 for the 800 ps clock. In it each dequantizer registers three
partial products of the multiply at R 21 (O 29) and sums and clips them
into the inverse transform's input register, and the luma transpose is
first written at R 29. Synthesis of the 3.0 RTL at 800 ps counts 102,449
cells and 27,408 flops (1,982 more), and 18,257 um2 of cells with every flop
costed as SDFH, so the die is 297.594 x 150.930 um (44,916 um2, run 28).

3 Job order and scoreboard
==========================

3.1 Conforming order
--------------------

The controller sends the blocks of each superblock (8x8 blocks) in
anti-diagonal order: diagonal d = r + c from 0 to 14, and inside a diagonal
row r ascending, where (r, c) is the block's place in its superblock.
Superblocks follow in raster order over the tile column. Let A0 to A63 be the
blocks of one superblock in that order and B0 to B63 those of the next. The
last six blocks of A are interleaved with the first three of B as follows::

    A57  A58  A59  A60  B0  A61  A62  B1  B2  A63  B3  B4 ...

In the last superblock row, of block rows 536 to 539, the same anti-diagonal
order over rows 0 to 3 gives A0 to A31, and consecutive superblocks are
interleaved as A28 B0 A29 A30 B1 B2 A31 B3.

With this order every left, above and above-left neighbour is at least three
jobs earlier. A tile column costs three bubble windows at its start and three
at its end, and none between.

The positions of A0 to A63 inside the superblock are listed in the following
table, as (r, c).

======== ==========================================================
Index    Blocks
======== ==========================================================
0 to 9   (0,0) (0,1) (1,0) (0,2) (1,1) (2,0) (0,3) (1,2) (2,1) (3,0)
10 to 19 (0,4) (1,3) (2,2) (3,1) (4,0) (0,5) (1,4) (2,3) (3,2) (4,1)
20 to 29 (5,0) (0,6) (1,5) (2,4) (3,3) (4,2) (5,1) (6,0) (0,7) (1,6)
30 to 39 (2,5) (3,4) (4,3) (5,2) (6,1) (7,0) (1,7) (2,6) (3,5) (4,4)
40 to 49 (5,3) (6,2) (7,1) (2,7) (3,6) (4,5) (5,4) (6,3) (7,2) (3,7)
50 to 59 (4,6) (5,5) (6,4) (7,3) (4,7) (5,6) (6,5) (7,4) (5,7) (6,6)
60 to 63 (7,5) (6,7) (7,6) (7,7)
======== ==========================================================

3.2 Other orders
----------------

The lane accepts any order in which

* every block follows those of its left, above and above-left neighbours
  that its availability bits mark as present (the above-left one when both
  are set),
* each block row of the tile column is visited left to right, and
* two block rows whose indices are equal modulo 8 are never interleaved: one
  is finished before the other starts.

The results are bit-exact in every such order, and only the throughput falls.
The third rule protects the left-column store (section 4.2), whose entry for
row y is reused by rows y + 8 and y - 8, also across frames and restarts. Without it, a column-first order over nine rows
((x, 0) to (x, 8), then (x + 1, 0) to (x + 1, 8)) lets block (x + 1, 0) read the
entry after block (x, 8) has overwritten it, when no job of row y is in
flight for the scoreboard to see. The conforming order of section 3.1 meets
all three rules. Other orders are outside this specification, and their
results are undefined.

3.3 Scoreboard
--------------

The edge unit holds the position of the job in each stage. At cycle 94 of
every window it decides, in a register, whether the job waiting in the input
buffer enters stage P at the window end. The job is admitted unless one of the
following holds, in which case stage P runs a bubble.

* A left, above or above-left neighbour of the waiting job is in stage P or T
  (it would be in T or R during the new job's window P).
* A job in stage P, T, R or C has the same block row modulo 8 as the waiting
  job and a different superblock row. This guard never fires in the
  conforming order, and the order rules of section 3.2 already protect the
  left-column store, so in other accepted orders it only adds bubbles.

Positions are compared as block coordinates (x, y) in the tile column, with
x from 0 to 319 and y from 0 to 539. A job whose last input beat moves on the
port after the edge that ends cycle 92 waits for the next window. In steady
state a job's 14 beats arrive in the first cycles of the window before its
own, so this costs nothing.

4 Neighbour storage
===================

4.1 Line buffers
----------------

The line buffers hold, for every x of the tile column, the bottom row of the
last block written at that x. Luma has 2,560 pixels and each chroma plane
1,280. Five pixels share a 64-bit word: pixel x is in word w = x div 5, lane
x mod 5, at bits [10 lane + 9 : 10 lane]; bits 63 to 50 are written as zero.
Luma word w is in macro Y0 at address w div 2 when w is even and in Y1 when it
is odd. Chroma word w is at address w of the Cb or Cr macro.

A luma block at block column x0 covers pixels 8 x0 to 8 x0 + 7, which lie in
two or three words starting with w0 = (8 x0) div 5. Stage P reads words w0 and
w0 + 1 at cycle 0 (one in each macro) and w0 + 2 at cycle 1 when the block
reaches it. Stage R reads the same words at cycles 60 and 61, replaces the
block's lanes by its bottom row, and writes them back at cycles 64 and 65.
A chroma block covers 4 x0 to 4 x0 + 3, in one or two words starting with
(4 x0) div 5, read at cycles C 0 and C 1 and merged and written at O 44, 45,
48 and 49 in the same way. A lane outside the block keeps its value.

4.2 Left-column store
---------------------

The left-column store has one entry for each block row of a superblock,
indexed by y mod 8. An entry holds the eight luma pixels of the right column
of the last block reconstructed in that row, its luma corner, and the sums of
the four Cb and of the four Cr pixels of that column. The chroma DC is the
only reader of the chroma column and uses only its sum, and no chroma corner
is needed, because CfL and DC_PRED read no above-left pixel.

The luma corner of block (x, y) is the last above pixel that block (x - 1, y)
read from the line buffer, at position 8 x - 1. That block's own bottom row
overwrites the line buffer there before block (x, y) reads it, so the corner
must be kept. The edge unit writes the corner at P 2, after reading the
corner that the job itself needs. The value written is the raw line-buffer
pixel, before any availability rule.

The right column is written at R 66 (luma) and O 50 (chroma).

4.3 Residual buffers
--------------------

Two 128x64 macros (A and B) hold the luma residuals. A word holds four 11-bit
signed residuals, sign-extended to 16 bits, of one half row: column k of the
half row at bits [16 k + 15 : 16 k]. Even rows go to macro A and odd rows to
macro B. Patch p (section 5.2) of mode m is at address 64 s + 8 m + p, where s
is the slot: the parity of the window count, which toggles at every window
end. Stage P writes slot s, stage T reads slot 1 - s, and stage R reads slot
s. Mode index 5 (addresses 64 s + 40 + p) holds the job's source pixels in
the same layout, so that stage R can form the prediction of the winner
(section 2.4).

In stage T at cycle c from 0 to 79 the forward path reads mode m = c div 16,
patch p = (c mod 16) div 2, from macro A when c is even and from macro B when
c is odd.

4.4 Subsampled luma
-------------------

The 64x256 macro holds one word for each block of a superblock at address
8 (y mod 8) + (x mod 8). The word holds the 16 sums S(u, v) of 2x2
reconstructed luma pixels (section 5.9), S(u, v) at bits
[16 (4u + v) + 15 : 16 (4u + v)], zero-extended from 12 bits. Stage R writes it
and stage C reads it back one window later.

5 Function
==========

5.1 Notation
------------

All arithmetic is on integers of unlimited width unless a width is given.

* Round2(x, n) = (x + 2^(n-1)) >> n for n > 0, with >> an arithmetic shift,
  and Round2(x, 0) = x.
* Round2Signed(x, n) = Round2(x, n) for x >= 0, and -Round2(-x, n) otherwise.
* Clip1(x) clips x to 0 to 1023. Clip3(lo, hi, x) clips x to lo to hi.
* Pixels are 10-bit, src is the source and rec the reconstruction. Pixel (i, j)
  is row i, column j.

5.2 Luma neighbours and filter-intra prediction
-----------------------------------------------

The neighbours of a luma block at pixel position (X, Y) = (8x, 8y) are formed
as in the AV1 specification (section 7.11.2, intra prediction process), with
haveAbove and haveLeft taken from the header's above-available and
left-available bits:

* AboveRow[i], i from 0 to 7: the line-buffer pixel at X + i when haveAbove;
  else the left-column store pixel 0 when haveLeft; else 511.
* LeftCol[i], i from 0 to 7: the left-column store pixel i when haveLeft; else
  the raw line-buffer pixel at X when haveAbove; else 513.
* AboveRow[-1]: the corner when both are set; the line-buffer pixel at X when
  only haveAbove; the left-column pixel 0 when only haveLeft; else 512.

The block is predicted in eight 4x2 patches, patch p = 2i + j covering rows
2i and 2i + 1 and columns 4j to 4j + 3, for i from 0 to 3 and j from 0 to 1.
The seven neighbours of a patch are

* P0 = pixel (2i - 1, 4j - 1),
* P1 to P4 = pixels (2i - 1, 4j) to (2i - 1, 4j + 3),
* P5 = pixel (2i, 4j - 1), and P6 = pixel (2i + 1, 4j - 1),

where row -1 is AboveRow, column -1 is LeftCol, and every other pixel is the
prediction already made for the same mode. Output k of the patch (k from 0 to
7, row 2i + k div 4, column 4j + k mod 4) is::

    pred = Clip1(Round2Signed(sum over t of Taps[m][k][t] * Pt, 4))

with the filter-intra taps of the AV1 specification (section 7.11.2.3,
recursive intra prediction process), typed in below for mode m from 0
(FILTER_DC) to 4 (FILTER_PAETH). Each row gives Taps[m][k][0] to
Taps[m][k][6].

==== ==================================================================
Mode Taps for k = 0 to 7
==== ==================================================================
0    (-6 10 0 0 0 12 0) (-5 2 10 0 0 9 0) (-3 1 1 10 0 7 0)
     (-3 1 1 2 10 5 0) (-4 6 0 0 0 2 12) (-3 2 6 0 0 2 9)
     (-3 2 2 6 0 2 7) (-3 1 2 2 6 3 5)
1    (-10 16 0 0 0 10 0) (-6 0 16 0 0 6 0) (-4 0 0 16 0 4 0)
     (-2 0 0 0 16 2 0) (-10 16 0 0 0 0 10) (-6 0 16 0 0 0 6)
     (-4 0 0 16 0 0 4) (-2 0 0 0 16 0 2)
2    (-8 8 0 0 0 16 0) (-8 0 8 0 0 16 0) (-8 0 0 8 0 16 0)
     (-8 0 0 0 8 16 0) (-4 4 0 0 0 0 16) (-4 0 4 0 0 0 16)
     (-4 0 0 4 0 0 16) (-4 0 0 0 4 0 16)
3    (-2 8 0 0 0 10 0) (-1 3 8 0 0 6 0) (-1 2 3 8 0 4 0)
     (0 1 2 3 8 2 0) (-1 4 0 0 0 3 10) (-1 3 4 0 0 4 6)
     (-1 2 3 4 0 4 4) (-1 2 2 3 4 3 3)
4    (-12 14 0 0 0 14 0) (-10 0 14 0 0 12 0) (-9 0 0 14 0 11 0)
     (-8 0 0 0 14 10 0) (-10 12 0 0 0 0 14) (-9 1 12 0 0 0 12)
     (-8 0 0 12 0 1 11) (-7 0 0 1 12 1 9)
==== ==================================================================

The predictor issues one patch a cycle, round-robin by mode, in the order
p = 0 to 7 and, for each p, m = 0 to 4 (section 2.2). A patch's outputs are
back at the neighbour registers before the next patch of its mode issues, five
cycles later.

The luma residual is res = src - pred, an 11-bit signed value.

5.3 Forward transforms
----------------------

The forward transforms are separable and written as matrix products, rows
first. The coefficient matrices are

* C8[k][n] = round(4096 cos((2n + 1) k pi / 16)) for k from 1 to 7, and
  C8[0][n] = 2896, and
* C4[k][n] = round(4096 cos((2n + 1) k pi / 8)) for k from 1 to 3, and
  C4[0][n] = 2896,

whose entries are all values of the AV1 specification's cos128 table (section
7.13.2.1). For an 8x8 residual r the row pass gives
b[i][l] = Round2(sum over j of C8[l][j] r[i][j], 11), and the column pass gives
the coefficients X[k][l] = Round2(sum over i of C8[k][i] b[i][l], 12). For a
4x4 residual the shifts are 10 and 12 with C4. Coefficients are eight times
the orthonormal transform, the scale at which the AV1 inverse transform
expects them, and fit 18 bits signed (8x8) and 16 bits signed (4x4). An
implementation may factor the products in any way that gives the same
integers.

5.4 Quantization and dequantization
-----------------------------------

Each job carries four quantizer steps q with reciprocals v (16-bit unsigned
each): luma DC, luma AC, chroma DC and chroma AC. Position (0, 0) of a block
uses the DC pair and every other position the AC pair. The level is::

    level = sign(X) min((abs(X) v + 2^15) >> 16, 32767)

and the dequantized coefficient, as in the AV1 specification (section 7.12.3,
dequantization functions), is::

    dq = sign(level) Clip3(0, 131071 + (level < 0), (abs(level) q) mod 2^24)

that is, the magnitude is reduced modulo 2^24 and the result clipped to
-131072 to 131071. The reciprocal is the controller's choice, and v = 0
quantizes every coefficient to 0.

5.5 Distortion, rate and cost
-----------------------------

The distortion of a block is measured in the transform domain::

    e = Clip3(-65535, 65535, X - dq)
    D = (sum over the block of e^2) >> 6

The rate table has 128 entries of 8 bits, entry 4w + b in bits [8b + 7 : 8b]
of table word w (section 6 of the interface specification). The entry for a
coefficient is 16 ctx + min(abs(level), 15), where ctx comes from the position
(u, v) in the block as listed in the following table.

==== ======================= ========================
ctx  Luma 8x8                Chroma 4x4
==== ======================= ========================
0/4  u = v = 0               u = v = 0
1/5  u + v from 1 to 2       u + v = 1
2/6  u + v from 3 to 5       u + v from 2 to 3
3/7  u + v of 6 or more      u + v of 4 or more
==== ======================= ========================

Luma uses ctx 0 to 3 and chroma ctx 4 to 7. Rates are in eighths of a bit.
A level of magnitude 15 or more adds an escape of
8 (2 floor(log2(abs(level) - 14)) + 1). The block's rate R is the sum over its
coefficients, at most 31,168, held in 16 bits.

The cost, with λ from the header, is::

    J = min(D + ((λ R) >> 3), 2^32 - 1).

5.6 Luma decision
-----------------

The luma winner is the mode of least J, the lower mode on a tie. Its levels,
D, R and J are kept for reconstruction and for the result, and the
reconstruction dequantizes the levels again as it reads them (section 2.4).

5.7 CfL and chroma
------------------

The subsampled luma of a block is S(u, v) = sum of rec(2u + a, 2v + b) over a
and b in 0 and 1, for u and v from 0 to 3, written in stage R. In stage C the
edge unit forms the AC as in the AV1 specification (section 7.11.5, predict
chroma from luma process): L(u, v) = 2 S(u, v), avg = Round2(sum of L, 4),
AC(u, v) = L(u, v) - avg, a 15-bit signed value.

The chroma DC of each plane follows the AV1 DC_PRED rules on the raw
neighbours (four above from the line buffer, four left from the left-column
store): both available gives (sum of eight + 4) >> 3, one available gives
(sum of its four + 2) >> 2, and none gives 512.

Each plane has an alpha window start s (signed 8-bit, in eighths) and the
candidates a_i = s + i for i from 0 to K - 1. A candidate outside -16 to 16 is
not scored. For a scored candidate::

    pred_i(u, v) = Clip1(dc + Round2Signed(a_i AC(u, v), 6))
    SSE_i = sum of (src(u, v) - pred_i(u, v))^2

The survivor of the plane is the scored candidate of least SSE, the lower i on
a tie. When no candidate is scored, the survivor is alpha 0, whose prediction
is dc. The survivor's residual src - pred is transformed, quantized, costed
(section 5.5, with the chroma steps) and reconstructed like luma.

When both survivors have alpha 0, which AV1 cannot code as CfL, the record
gives chroma mode DC_PRED, whose prediction is the same.

5.8 Inverse transforms and reconstruction
-----------------------------------------

The reconstruction applies the AV1 inverse DCT (AV1 specification, section
7.13.3, 2D inverse transform process, with the inverse DCT array process of
section 7.13.2.3) to the dequantized coefficients of each winner, with
BitDepth 10:

* Row transforms: each input is first clipped to 18 bits signed, then the
  1-D inverse DCT is applied, and the results are Round2 by 1 (8x8) or 0
  (4x4).
* The row results are clipped to 16 bits signed, the column transforms are
  applied, and the results are Round2 by 4.
* Inside each 1-D transform every sum and difference (the Hadamard rotations)
  is clipped to the pass's range, 18 bits signed in the row pass and 16 bits
  in the column pass. Every rotation output is Round2 by 12.

The reconstruction is rec = Clip1(pred + residual), where pred is the
prediction of the winner (src - res for luma) and residual the inverse
transform output.

5.9 Edges
---------

After reconstruction the bottom row of each block goes to the line buffer,
its right column to the left-column store entry of its row, and, for luma,
the 16 sums S(u, v) to the subsampled-luma macro.

6 Unit interfaces
=================

6.1 Common signals
------------------

The units are instances of the top module and share the signals listed in the
following table. Every pipeline unit is clocked by its own gated clock, which
stops under a stall, so a unit's logic is written as if no stall existed. Only
SRAM enables see the stall directly.

================ ===== =====================================================
Signal           Bits  Meaning
================ ===== =====================================================
cycle            7     Window counter, 0 to 95, registered in u_ctrl
rst              1     Synchronous core reset, active high
port_rst         1     Core reset of blk_ready and res_valid, one edge earlier
p_valid, t_valid 1     A job is in stage P or T (stage_valid bits 0 and 1)
r_valid, c_valid 1     A job is in stage R or C (bits 2 and 3)
o_valid          1     A job is in stage O (bit 4)
slot             1     Residual slot s of stage P (section 4.3)
stall            1     Stall copy of the unit's region, for SRAM enables
================ ===== =====================================================

6.2 Unit outputs
----------------

Every bus below is registered at its source and stays stable from the cycle
given until the same cycle of the next window, or for the span stated. The
outputs are listed in the following table.

=========== ============================ ============ =========================
Source      Bus                          From         Content
=========== ============================ ============ =========================
u_in        header of stage P, T, R, C   whole window job_header_t of each stage
u_in        header of stage O            whole window carried from C
u_in        luma source of P             whole window 64 pixels
u_in        chroma source of C           whole window 16 Cb and 16 Cr pixels
u_edge      luma neighbours              P 8          AboveRow[-1..7], LeftCol
u_edge      CfL AC, DC of Cb and Cr      C 12         16 AC, 2 DC
u_edge      admit                        cycle 95     the waiting job enters P
u_pred      residual words               P 27..66     to macros A and B
u_pred      source words                 P 70..77     to macros A and B
u_fwd       luma decision                R 20         mode, 64 levels, D, R, J;
                                                      held to R 50
u_fwd       chroma decision              O 28         per plane 16 levels, D,
                                                      R, J
u_cfl       survivors                    C 78         per plane alpha, 16 pred,
                                                      16 residuals; pred and
                                                      residuals held to O 61
u_rec       luma edge data               R 56         bottom row, right column,
                                                      16 sums
u_rec       chroma edge data             O 42         bottom rows, right columns
u_rec       luma result data             C 51         winner's mode, D, R, J
                                                      and levels, held to O 50
u_rec       luma reconstruction          O 0          64 pixels, held to O 95
u_rec       chroma reconstruction        O 42         32 pixels, held to O 95
u_dec       result beat                  O 40..65     one beat a cycle
=========== ============================ ============ =========================

The forward path reads the rate table through four combinational read ports
of u_rate, each an entry index of 7 bits and an entry of 8 bits, and
registers the entries.

7 Clocks, resets, stall and test
================================

7.1 Clocks
----------

The clocks are listed in the following table.

====== ======= ========================================================
Clock  Period  Use
====== ======= ========================================================
clk    800 ps  Core: pipeline, macros, rate table, output register
pclk   5 ns    APB slave, asynchronous to clk
====== ======= ========================================================

Every pipeline unit is clocked through its own clock gate, enabled while the
stall is low or the core reset is applied. The gates are ICG cells of the kit
behind the wrapper ``thebe_clock_gate``, with their test enable on
``test_mode``. The rate table, the stall registers, the output register and
skid buffer, and the input handshake are on the free-running clock. In
release 1.0 the macros were on it too. From release 1.1 each macro port is
clocked through a gate of its own (section 10).

7.2 Resets
----------

Each domain has its own reset, asynchronous in assertion and released
synchronously by a two-flop synchronizer. The synchronizer's output falls at
any moment when the reset is asserted, so it passes two more plain flops of
its domain before any logic reads it; only that fully synchronous signal
drives the synchronous resets, the clock-gate overrides and the rate-table
write enable, and it is timed like any other path. A reset arriving in a
register's setup window can then no longer leave a table word half written
or an output register undecided. The two stream handshake registers
(``blk_ready`` and ``res_valid``) take the core reset from the first of those
plain flops, one edge before the rest of the core, so that no beat can move
on the edge where the core reset takes hold. That flop has a whole cycle to
settle before they sample it, as in a two-flop synchronizer, and their
release is unchanged. PREADY takes the APB reset one edge early in the same
way, so that no access ends on the edge where that reset takes hold. All
other registers reset synchronously, and datapath registers without a
functional need have no reset. The core reset is also synchronized into the
pclk domain in the same way. The two-flop synchronizers that bring the busy
status and the table acknowledge into the pclk domain have no reset, so they
follow the core through an APB reset. The effects of each reset alone are
specified in the interface specification (section 5).

7.3 Stall
---------

Output ready and hold merge into one registered stall. The stall register is
set on the edge after hold is high or a result beat is offered and not taken::

    stall <= hold | (res_valid & ~res_ready)

From the next edge every pipeline register, the window counter, every SRAM
enable and every clock gate of the pipeline holds. The stall register has one
logical value and one physical copy for each region (u_in, u_edge, u_pred,
u_cfl, u_fwd, u_rec, u_dec and u_ctrl), with equal inputs, kept through
synthesis. Reset overrides the stall. The rate table, its write path and the
status synchronizers are outside the stall.

7.4 Design for test
-------------------

Full scan uses eight chains balanced by flop count. Flops are replaced by the
kit's SDFH scan flop after the floorplan and stitched by location after global
placement. The SDFH flop has only an inverted output, so chains invert. A chain
crosses between clk and pclk flops only through a lockup latch. Reset and
crossing synchronizer stages are excluded from the chains. In shift mode
(``scan_en`` and ``test_mode`` high) every clock gate passes its clock.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 2:1 rectangle at 54% starting utilization. The cells of the
synthesized netlist, with every flop costed as its SDFH scan twin, and the
seven macros (4,927 um2) set the core area, whose height is rounded up to
whole rows and its width to whole sites, and a margin of 8 rows and 40 sites
holds the pins. In release 1.0 they came to 24,867 um2, so the core was
46,050 um2, 303.48 x 151.74 um, inside a die of 307.80 x 156.06 um (run 03),
and taps, scan stitching, the clock tree and repair brought the final
utilization to 60%. Release 2.0 must keep the die at or under 43,200 um2,
which holds while the cells and macros come to at most 22,283 um2 (a core of
287.28 x 143.64 um, a die of 291.60 x 147.96 um, section 2.4). Its cells
and macros come to 21,807 um2, so the core is 284.634 x 142.290 um inside a
die of 288.954 x 146.610 um (42,364 um2), and the final utilization is
58.1% (run 21). Release 3.0 must keep the die at or under 46,600 um2, which
holds while the cells and macros come to at most 24,077 um2 (553 rows, a
core of 298.62 x 149.31 um, a die of 302.94 x 153.63 um). Its cells and
macros come to 23,184 um2, so the core is 293.274 x 146.610 um inside a die
of 297.594 x 150.930 um (44,916 um2, run 28).

8.2 Macros and pins
-------------------

Data flows from the south edge through the predictor, the residual buffers
and the forward path, and back through the reconstruction to the line
buffers and out to the south edge again. The macros stand along the north
edge in data-flow order from west to east, as listed in the following table.
Their pins are on one vertical edge in M4, so neighbours face each other in
pairs (MY and R0) across 12 um access channels, with 3 um halos.

======== ================== ============= =========== ====================
Order    Instance           Macro         Orientation West edge from the
                                                      row's west end (um)
======== ================== ============= =========== ====================
1        u_edge.u_line_y0   256x64        MY          0.0
2        u_edge.u_line_y1   256x64        R0          28.7
3        u_edge.u_line_cb   256x64        MY          51.4
4        u_edge.u_line_cr   256x64        R0          80.1
5        u_resid_a          128x64 1R1W   MY          102.9
6        u_resid_b          128x64 1R1W   R0          123.2
7        u_edge.u_sub       64x256        R0          143.6
======== ================== ============= =========== ====================

The row is 176.9 um long and is centred on the north edge, so its west end
lies at half the die width less 88.45 um (65.5 um on the die of release
1.0). The 260 stream
pins are on the south edge in the controller's order (interface
specification, section 2), and APB, hold, clocks, resets and scan on the
west edge, with clk at its middle.

The channel between the two register files carries their pin wiring. A soft
placement blockage keeps the global placer out of it, because a register
file is only 8.4 um wide and logic placed on both sides of it would route
across it on M6 alone.

8.3 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps over the cells and the
macros, and a mesh of M8 and M9 over the whole block at a 5.4 um pitch.
Signals route on M1 to M7. M6 and M8 both run east to west, so M7 straps
under the mesh join the cells' M6 straps to M8; the grid builder stacks no
via from M6 to M9 through the M8 straps. The macros, whose supplies come up
on M4, get M5, M6 and M7 straps of their own, which join the mesh's M8. The
mesh runs on over the macro row, so each macro is fed sideways along M8
from the nearest bumps as well as along M9. The grid's layers are listed in
the following table.

====== ========= ========= ============ ====================================
Layer  Width     Pitch     Direction    Joins
====== ========= ========= ============ ====================================
M1, M2 0.018 um  row       east-west    cell rails, to M5
M5     0.120 um  5.4 um    north-south  M2 and M6; 2.16 um over macros
M6     0.288 um  5.4 um    east-west    M5 and M7; 2.16 um over macros
M7     0.544 um  5.4 um    north-south  M6 and M8; 2.7 um over macros
M8     1.600 um  5.4 um    east-west    M7 and M9
M9     1.600 um  5.4 um    north-south  the bumps
====== ========= ========= ============ ====================================

For the IR analysis the chip feeds each rail at microbumps on a 50 um
pitch, the two rails offset by half a pitch in each direction. Each bump is
taken as a 16 um pad, which feeds its rail at every crossing of that
rail's M8 and M9 straps under it. The static drop must stay within 3% a
rail.

In release 1.0 each register file drew 7.65 mW in the analysis: 6.15 mW from its Liberty
view with the workload's activity, of which 5.93 mW is the energy that the
view charges on every edge of both clock pins, accessed or not, and the
specification's estimate of 1.5 mW on top. Each SRAM drew 5.1 mW, 3.1 mW
from its view and the estimate of 2.0 mW. While the macros' own grids
carried M8 straps, the mesh's M8 was cut over every macro and its halo, and
a register file's whole current came up the M9 straps over it from the
first M8 strap south of the row: the drop there read 3.76% (run 08). With
the mesh's M8 running over the row it reads 1.5% (run 09), at cells near
the north edge; the register files read under 5 mV. With every macro port
behind its own clock gate (section 10), release 2.0 charges each register
file 4.24 mW (2.74 mW from its view) and each SRAM about 2.2 mW, so the
register files take the SRAMs' strap pitch, and the drop reads 1.21% on VDD
and 1.75% on VSS, at clock buffers near (128, 103) um (run 21).

9 Clocks and timing plan
========================

9.1 Stage budget
----------------

Release 3.0 runs the core clock at 800 ps (1.25 GHz). At SS, 0.63 V and
100 C a stage loses 27 ps of setup uncertainty and about 85 ps to the scan
flop (54 ps from clock to QN and 30 ps of setup for SDFHx1, both with the
derate), which leaves 689 ps for logic and wire with their 5% derate, or
about 656 ps without it.
Where the launch register's clock branch parts early from the capture
register's, the later launch costs up to about 25 ps more. Every stage is
therefore planned to about 630 ps of logic and wire at SS. Release 2.0 built
its stages to about 690 ps for 909 ps, so its deepest logic is cut by a
register here, and the rest is left to synthesis and timing repair at the
new clock, which trade area, leakage and SLVT share for speed.

9.2 Release 2.0 at 800 ps
-------------------------

The routed layout of release 2.0, timed at 800 ps with sign-off's SS
extraction and the functional constraints (run 25), fails 1,436 endpoints,
worst -85.2 ps and -47.2 ns in total. No path from a stream or hold port into
a register fails, but res_ready reaches 15 enables of clock gates that
synthesis inferred for u_out's output and skid registers, which miss by up to
16.8 ps. The failing endpoints are listed by structure in the following
table.

================================= ========= ========= ===========================
Structure                         Endpoints Worst     Deepest register pair
================================= ========= ========= ===========================
Inverse DCT ranks                 323       -85.2 ps  idct4 rank1 from x_in
CfL alpha units and edge AC       109       -83.6 ps  edge AC above_cb from the
                                                      Cb line lanes
Quantizer and dequantizers        219       -82.3 ps  u_rec dequant_product
Forward DCT ranks                 270       -81.6 ps  column odd_partial
Distortion, rate and cost         122       -76.8 ps  cost rate_sum
Patch loop                        32        -64.0 ps  u_pred total
Window-counter decode             283       -62.6 ps  u_rec cb_transpose from
                                                      u_ctrl cycle
Macro read and write              26        -40.3 ps  edge AC group_sum from the
                                                      subsampled-luma macro
Other                             37        -38.5 ps  u_rec luma_sums
Stall and clock-gate enables      15        -16.8 ps  u_out gates from res_ready
================================= ========= ========= ===========================

9.3 Pipeline changes
--------------------

Each change below adds registers inside one unit and takes its cycles from
that unit's own unused part of the window, so every hand-over time of
section 2.2 and every port cycle stays as in release 2.0. The changes are
listed in the following table, with the cycles each adds to its unit's own
schedule.

=================== ============================================ ====== ==========================
Structure           Change                                       Cycles Taken from
=================== ============================================ ====== ==========================
Inverse DCT 8x8     Rotations of ranks 1 and 3 register their    +2 a   Rows final at R 29 to 36,
                    products, then add and round; the output     pass,  columns at R 44 to 51 in
                    Hadamard is not clipped, since the row       +4 in  place of R 40 to 47, before
                    scaling and reconstruction clip narrower     all    the pair sums at R 54 and
                                                                        the edge data at R 56
Inverse DCT 4x4     Products registered; the rotation sums fold  0      Rows written at O 33 to 36;
                    into the output Hadamard, and rows are              columns still final at O 37
                    written from the result registers                   to 40
u_rec dequantizer   Three partial products registered at R 21    0      None, the row issue stays
                    (O 29), summed and clipped into the                 at R 22 and O 30
                    transform's input register
u_rec decodes       Every select and enable of a wide register   0      None
                    bank registered one cycle ahead
Luma 2x2 sums       Pair sums registered at R 54                 +1     R 54, before the edge load
                                                                        at R 55
CfL alpha units     Alpha times AC in two stages, the residual   +2     Scoring starts at C 12 in
                    formed beside the level, the squarer in             place of C 26, so the
                    two stages                                          survivors still shift in
                                                                        at C 62 to 77
CfL decodes         Group selects registered one cycle ahead     0      None
Edge unit           Subsampled-luma read data registered at      +1     C 1 to 3, before the AC is
                    C 1, average from two half sums, chroma             valid at C 12; right
                    lane select at C 3 and sums at C 4, right           columns at O 49, before the
                    columns paired at O 49, luma lane select            store write at O 50
                    at P 3
u_out registers     Enable multiplexers in place of inferred     0      None
                    clock gates, so res_ready is data only
Forward path        None, timed by synthesis and repair          0      None
Patch loop          None, the loop stays four cycles             0      None
Stall               None, one merge gate before the copies       0      None
=================== ============================================ ====== ==========================

The forward path is not pipelined further, because it is busy 88 of 96
cycles and its latency sets the mode closes at T 50 + 16m and the luma
decision at R 20, which the reconstruction's winner reads and every later
stage follow. The patch loop is fixed at four cycles by the architecture.
Both are left to synthesis and repair, and section 9.6 gives their margins.
The changes add 1,982 flops to release 2.0's 25,426 (run 27).

9.4 Ports
---------

The stream and hold port schedule is unchanged. The controller's 360 ps of
input and output delay leave 440 ps of each 800 ps inside the lane, and
hold's 450 ps leave 350 ps. Every stream input enters a register beside its
pin through one port buffer, every stream output leaves a register beside
its pin, and hold passes one OR gate into the stall copies. The input beat
register is clocked by u_in's gated clock, so a beat taken on the edge on
which the stall rises stays in it until the stall ends. blk_ready, the
output register and the skid buffer are on the free-running clock. The output
register and skid buffer of u_out are on the free-running clock, so
res_ready reaches their enables as data, never through a clock gate's
enable, whose check comes earlier on the gate's own clock.

9.5 Stall and clock tree
------------------------

The stall merge is one register stage, ``stall <= hold | (res_valid &
~res_ready)``, with one copy for each of the seven gated regions of section
7.3 and an eighth in u_ctrl for the window counter, which needs no gate. Each copy drives its region's instantiated
clock gate, the macro enables of its region and the few registers that read
the stall as data. A gate's enable is timed against the gate's own clock,
which arrives before the leaf registers. Before legalization each region
gate is placed at the centre of the registers and gates it clocks, and each
region's stall copy at the centre of what it drives, so the copy stands in
its region and the one wire that crosses the outline is the merge's output
into the copies. The macro gates stand beside their macro pins (section 10).
The stall paths are timed at SS by sign-off like every other path. The
window-counter decodes that section 9.3 registers one cycle ahead are
registers on the same gated clocks as the counter, so they hold under the
stall with it; after a core reset the pipeline carries bubbles for a whole
window, and a decode of the first cycle acts on bubbles only.

The clock enters at the middle of the west edge and runs in a buffered
trunk along the long axis, with clock wires estimated on M5. The pipeline
registers sit behind clock gates (seven instantiated for the regions of
section 7.3 and the rest inferred from register enables), each with its
test enable on test_mode. Each macro clock pin has a gate of its own
(section 10) and joins the tree after it is built, on a branch timed to the
registers' mean arrival. Port budgets count from the mean clock arrival, so
the tree keeps every stream and hold port register within 30 ps of it at SS
and FF, against sign-off's limit of 5% of the period (40 ps). Release 2.0
missed the 30 ps at SS, where three stall copies of u_ctrl were clocked
35.0 ps after the mean through two BUFx2 buffers on their branch (run 23).
In release 3.0 each region gate stands at the centre of its registers, the
tree needs 2,256 buffers in place of about 6,400, and the farthest stream or
hold register is 8.9 ps from the mean at SS and 8.0 ps at FF (run 29). The
project's clock report fails a layout that passes 30 ps.

9.6 Binding structures
----------------------

The binding structures and their measured margins at SS are listed in the
following table (run 29, sign-off's extraction, worst endpoint of each).

=================== ================================================ ==========
Structure           Plan                                             Margin
=================== ================================================ ==========
Stall               hold and res_ready meet at u_ctrl; the copies    +52.7 ps
                    drive their regions' clock-gate and SRAM
                    enables
Patch loop          Sum in two cycles, round, clip and residual in   +31.7 ps
                    one, write-back in the fourth
Forward DCT         One butterfly rank per stage, as in release 2.0  +25.6 ps
Quantizer and cost  Reciprocal multiply and squarers in two stages   +29.2 ps
Inverse DCT         Products and sums in stages of their own         +35.3 ps
CfL alpha units     Multiply and squarer in two stages each          +33.9 ps
Ports               First and last stream flops beside their pins;   +27.0 ps,
                    u_out's enables from res_ready as data           8.9 ps of
                                                                     skew
=================== ================================================ ==========

10 Release 1.1: macro clock gates
=================================

10.1 Function
-------------

The macros' Liberty views charge clock energy on every edge of every clock
pin, whether the port is accessed or not, and the port schedule of section
2.3 accesses each line buffer in 6 cycles of 96 and the subsampled-luma
macro in 2. Release 1.1 therefore clocks each of the nine macro ports
through the clock-gate wrapper, enabled by the term that already drives the
port's enable (request and not stall), with the test enable on test_mode.
A gated port sees a rising edge exactly where the enable is high, which is
where the ungated port acted, so every access, and the read data held
between reads, is unchanged. The gates and their enables are listed in the
following table.

============================== ============ ====================================
Gate                           Macro pin    Enable
============================== ============ ====================================
u_edge.u_line_y0.u_gate        clk          request and not stall (ce_in)
u_edge.u_line_y1.u_gate        clk          request and not stall (ce_in)
u_edge.u_line_cb.u_gate        clk          request and not stall (ce_in)
u_edge.u_line_cr.u_gate        clk          request and not stall (ce_in)
u_edge.u_sub.u_gate            clk          request and not stall (ce_in)
u_resid_a.u_write_gate         wclk         write request and not stall (wen_in)
u_resid_a.u_read_gate          rclk         read request and not stall (ren_in)
u_resid_b.u_write_gate         wclk         write request and not stall (wen_in)
u_resid_b.u_read_gate          rclk         read request and not stall (ren_in)
============================== ============ ====================================

In release 1.1 the RTL of release 1.0 stayed frozen. The change was a patch
that make applied to a copy of it, and the layout a functional ECO on the
routed database of release 1.0, so that every cell of 1.0 kept its place.
Release 2.0 carries the gates in its RTL.

10.2 Layout
-----------

Each macro hangs on a clock branch of its own (section 9): a trunk buffer
beside a net of the register tree, and BUFx12f buffers beside the macro's
clock pins. A macro pin is a 25 fF load, which an ICGx1 drives with about
290 ps of slew at SS against the macro's 227 ps limit, so the gate goes in
front of the branch's last buffer, which still drives the pin. The register
file's two pins shared that buffer, so the read pin gets a copy of it behind
its own gate. The gate adds its delay to the branch, so each branch whose
pins then come later than the registers' mean arrival is moved up the
register tree, one buffer level at a time, while that brings its latest pin
nearer the mean. Each enable drives a BUFx4f beside its driver, which
drives the macro pins and the gates, because the register files' shared
write enable, a NOR2x1 across 60 um, took any added load over the slew
limit. The new cells are placed beside their drivers and branches with
every cell of 1.0 locked, the fill is taken out and put back, and only the
edited nets are routed again.

The flow's clock hooks of release 1.1 looked for the macro clock pins on the
clock port's net before the tree was built. With the gates they sit behind
the gates, so a layout built afresh from the RTL of 1.1 would have lost the
macro branches and their hold margin, and release 1.1 was built only as the
ECO on the database of 1.0.

Release 2.0 builds the branches in the flow. Before the tree is built, the
clock hooks find each macro clock pin by query, through the net that its
gate drives, and take the gate's clock input off the clock net, so that the
tree builder does not balance it. After the tree each gate hangs on a branch
of its own: a trunk buffer beside a net of the free-running part of the
register tree, the gate beside the macro, and a BUFx12f between the gate and
the pin, which keeps the pin's slew under the macro's limit. Each branch is
balanced to the registers' mean arrival, with the mean of early and late
taken alike for the pins and for the registers, and with a branch budget
measured on the shortest branch that the flow can build instead of the 60 ps
of release 1.0, which was 27 to 71 ps short (run 12, section 1).
