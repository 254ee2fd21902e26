.. ----------------------------------------------------------------------------
.. runs.rst  Table of the lane's implementation runs
.. ----------------------------------------------------------------------------

=========
Runs
=========

1 Table
=======

Each run that decided something is listed in the following table, with the
last stage it reached. Setup and hold slack are at the slow corner (SS,
0.63 V, 100 C) in the functional mode, with 5% derates and the
specification's uncertainties; before the clock tree they are taken with
ideal clocks. Area is the standard-cell area, without macros. A dash marks a
figure that the run did not produce. Each run has a record in this folder.

==== ======== ================ ========== ========= ========= ======== ===== ========== ==================================
Run  Commit   Stage reached    WNS (ps)   TNS (ps)  Hold (ps) Overflow DRC   Area (um2) Decided
==== ======== ================ ========== ========= ========= ======== ===== ========== ==================================
01   a5c0010  Placement        +18.4      0         +2.2      -        -     23,715     K = 4, one CfL pixel a cycle
02   a5c0010  Placement        +23        0         +1.5      -        -     19,521     u_out takes res_ready as a select
03   daeeda6  Placement        +15.7      0         +1.5      0        -     17,459     Inferred clock gates kept
04   feb7bc8  GDS              +12.7      0         +1.2      0        0     22,856     Shift crossings, scan supplies,
                                                                                        scan input buffers
05   fcd97c5  Mutants          -          -         -         -        -     -          Cases across the tile column
06   feb7bc8  GDS, sign-off    -4.7       -7.7      -         0        0     22,925     Scan tie net renamed; crossings
                                                                                        listed
07   288e421  GDS, sign-off    +46.5      0         -89.5     6        178   22,393     Scan hold budgeted on clk; power
                                                                                        grid rework
08   53ef8a5  GDS, sign-off    +36.9      0         +0.1      9        0     22,283     RTL frozen at 21bab62; IR at the
                                                                                        register files open
09   43176c1  GDS, IR          +23.5      0         +7.7      12       0     -          Mesh M8 across the macro row (IR
                                                                                        1.52% and 1.58%); SRAM straps 2.16
10   f64bd27  make signoff     +28.0      0         +7.2      12       0     22,463     SIGNOFF PASS from a clean checkout;
                                                                                        11 of 11 own checks pass
11   f64bd27  Release          +28.0      0         +7.2      12       0     22,463     Release bars pass; tag v1.0
12   5c651e9  ECO, flow        +23.5      0         +7.7      -        0     -          Gate in front of each macro
                                                                                        branch's last buffer; taps moved
                                                                                        up the tree; enables buffered
13   5c651e9  Sign-off 1.0 and +28.0      0         +7.2      12       0     22,467     1.0 and 1.1 SIGNOFF PASS, own
              1.1                                                                       checks 11 of 11 each; 1.1 at
                                                                                        63.0 mW against 85.0
14   62d5800  make signoff,    +28.0      0         +7.2      12       0     22,467     Clean checkout repeats run 13 on
              1.0 and 1.1                                                               both; own checks 11 of 11 each
15   df5f3ee  Release 1.1      +28.0      0         +7.2      12       0     22,467     Release bars pass on 1.1; tag v1.1
16   382d838  Unit benches     -          -         -         -        -     -          9 of 11 unit benches pass on both
                                                                                        RTLs; ctrl and apb expect the old
                                                                                        reset timing
17   ec2844e  Synthesis        -          -         -         -        -     16,880     Storage of 2.0: 25,426 flops, die
                                                                                        42,356 um2 by the outline rule
18   c1b44e8  Unit benches     -          -         -         -        -     -          ctrl and apb benches at the reset
                                                                                        timing; late table write found
19   eac5177  Unit benches     -          -         -         -        -     -          All eleven on the 2.0 interfaces;
                                                                                        dequantizer clip covered
20   637adcc  GDS, sign-off    +26.3      0         +7.4      -        -     -          Macro branches from the RTL; scan
              in part                                                                   order saves 4,400 hold buffers
21   235b953  GDS, sign-off    +19.9      0         +9.9      0        0     18,443     2.0: 28 passed, gatesim open; die
                                                                                        42,364 um2, 54.4 mW
22   0380899  GDS, sign-off    +21.5      0         +4.9      0        0     18,359     Early port reset: gatesim passes;
                                                                                        res_ready lost its buffer
23   2fa5405  GDS, sign-off    +23.8      0         +8.9      1        0     18,360     2.0 signed off, 29 passed; inputs
                                                                                        buffered; port registers 35.0 ps
24   dfa7a79  Release          +23.8      0         +8.9      1        0     18,360     Clean checkout: PASS, 11 own
                                                                                        checks; release bars 30 passed
25   4d96ed3  STA at 800 ps    -85.2      -47,150   -         -        -     -          Release 2.0 layout at 800 ps:
                                                                                        1,436 ends fail, by structure
26   c6ad691  GDS, sign-off    +9.5       0         +8.2      5        0     -          2.0 RTL meets 800 ps by repair
     (trial)  in part                                                                   alone; macro row and branch
                                                                                        fixes
27   45d70a1  GDS, flow        +2.1       0         -         8        0     -          3.0 RTL: SLVT share halves;
                                                                                        global route overflows
28   a22b9a4  Global route     +12.7      0         -         0        -     -          Density 55%: first global
                                                                                        route ends without overflow
29   2b2a0b4  make signoff     +25.6      0         +8.1      0        0     19,843     3.0 signed off, 29 passed, 11
                                                                                        own checks; 66.3 mW
30   bb88d49  make signoff,    +25.6      0         +8.5      0        0     19,677     Hold buffers recovered, 8,441 to
              clean clone                                                               6,434; PASS, 11 own checks
31   52cf9d4  Release          +25.6      0         +8.5      0        0     19,677     Clean checkout: PASS, 11 own
                                                                                        checks; release bars 30 passed
32   b16cea1  make signoff,    +20.6      0         +8.8      1        0     19,761     APB slave mended; FAIL on the
              clean clone                                                               rebuilt views alone, 11 own checks
33   2b52865  make signoff,    +20.6      0         +8.8      1        0     19,761     Views renewed: PASS, 11 own
              clean clone                                                               checks; release 3.1
34   5a121bb  Release          +20.6      0         +8.8      1        0     19,761     Release bars 30 passed; CI 8
                                                                                        passed; tag v3.1
==== ======== ================ ========== ========= ========= ======== ===== ========== ==================================

Runs 01 and 02 ran on the working tree of the commit named, run 04 on the
scripts of feb7bc8 without its three fixes. The figures of run 04 are
sign-off's (``--only slack,electrical``); the others are the flow's. Run 06
is the flow's extraction, and its sign-off run is recorded in part. Runs 07
and 08 give sign-off's worst setup and hold over both modes and all
corners, the gcell edges that global routing left over the adjusted
capacity (no edge was short of tracks), and sign-off's DRC markers. Run 09
gives the flow's figures of its chosen trial, whose layout run 10 rebuilt
from a clean checkout; run 10 gives sign-off's figures, as runs 07 and 08.
Run 12 gives the flow's figures of the chosen ECO (the ECO reroutes only
its own nets, so global routing was not rerun as a whole), and run 13 the
sign-off figures of release 1.1, whose 1.0 figures equal run 10's. Run 14
repeats run 13's figures from a clean checkout; its slack, overflow and DRC
are equal on 1.0 and 1.1, and its area is that of 1.1 (1.0: 22,463). Run
15 gives run 13's figures of 1.1 again, as sign-off's release run. Run 17
gives the flat synthesis's cells with flops costed as SDFH. Run 20 built the RTL of 1.1 with
the flow of its commit and gives sign-off's figures of slack, clocks and
electrical only. Runs 21 to 23 give sign-off's figures, as run 10. The
overflow of run 23 is that of the first global route, one edge over by one
track; the reroutes after the repairs left none. Run 24 rebuilt the layout
of run 23 from a clean checkout, byte for byte, and gives its figures. Run
25 is STA of run 23's layout at 800 ps with sign-off's extraction, run 26
built release 2.0's RTL at 800 ps in a worktree of its own (its commit is
the RTL's, with the 800 ps constraints and the two flow fixes of its
record), and runs 27 and 28 give the flow's own figures. Runs 29 and 30
give sign-off's figures, as run 10; run 30 built its commit from a clean
checkout. Run 31 rebuilt the layout of run 30 from a clean checkout of the
release commit, with a byte-identical final DEF, and gives its figures.
Runs 32 and 33 give sign-off's figures, as run 10, of one layout: run 33
rebuilt the final DEF of run 32 byte for byte. Their overflow is that of
the first global route, one edge over by one track with free tracks left.
Run 34 gives run 33's figures again, as sign-off's release run.
