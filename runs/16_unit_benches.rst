.. ----------------------------------------------------------------------------
.. 16_unit_benches.rst  Unit testbenches on the frozen and the patched RTL
.. ----------------------------------------------------------------------------

===============================================
Run 16: unit testbenches on both releases' RTL
===============================================

The eleven unit testbenches in tb/unit were written with their units, before
the RTL was frozen, and no make target ran them. ``make unit`` now runs each
of them in the simulator on the frozen RTL, and ``make eco_unit`` on the
patched copy of release 1.1. The vector benches take their vectors from the
reference model at run time, and the CfL bench is built at the lane's K of 4
(its default is 8). A bench passes on its exit status and its verdict lines
together, since the edge bench reports a failure without ``$error``.
``make unit_bad`` was seen to fail both ways it should: a CfL vector set with
one flipped expected bit (case 7) and the edge bench with its own fault
injection (``+inject=3``) both failed.

1 Results
=========

The results are listed in the following table. Both RTLs gave the same
verdict and the same counts on every bench (9 of 11 passed, about 10 s
for all eleven).

=========== ======= ======= ===========================================================
Bench       1.0     1.1     Last lines of the log (frozen RTL)
=========== ======= ======= ===========================================================
apb         FAIL    FAIL    read port checks 56493; 0 passed, 1 failed (795 errors)
cfl         PASS    PASS    PASS K=4 pixels=4: cases 400, cycles checked 38400
clock_gate  PASS    PASS    1 passed, 0 failed
ctrl        FAIL    FAIL    checks 5999, window wraps 40; 0 passed, 1 failed (6002
                            errors)
dec         PASS    PASS    beats 780, DC_PRED records 6
edge        PASS    PASS    12881 beats taken, 3674 output checks, 7910 stalled cycles
fwd         PASS    PASS    200 windows, 19392 read cycles checked; 38400 passed
out         PASS    PASS    produced 10904, received 10902, stalled cycles 9935
pred        PASS    PASS    PASS 400 windows, 14560 writes, 29120 words checked
ram         PASS    PASS    cycles 19999, stalled 5095
rec         PASS    PASS    PASS 300 jobs, 4848 winner reads checked
=========== ======= ======= ===========================================================

The wrapper bench (ram) and the edge bench leave the patch's test_mode port
open (design review R27). In four states both passed on the patched copy.
Whether the gated macro clock went unknown while an enable was low was not
traced.

2 The control and APB benches
=============================

Both benches fail on the frozen RTL from their first checks after a reset::

    ERROR core reset not released after three edges
    ERROR                 8000 rst 1, expected 0
    ERROR             10979000 word 20 is 00000000 after an aborted write of 8b8b717f over 4b591582

Run on the RTL of the commit before 21bab62, both passed (ctrl 5,999
checks, apb 54,395 read-port checks). Commit 21bab62 changed only the reset
synchronizers and their two users (u_ctrl and u_apb): each synchronizer now
ends in two plain flops, so a reset takes hold on the third edge and lets go
on the fifth (design review R22). The interface specification (section 5)
and the top-level testbench were changed with it, and these two unit
benches were not. The control bench expects the release on the third edge.
The APB bench reads a word back while the core reset is still applied, and
after an APB reset it expects PREADY and PSLVERR low within one to four
edges, where the slave's reset takes hold only on the third. The remaining
APB errors follow from the first read-back, whose zero the bench takes as the
word's new value. They were not traced one by one.

The benches are locked, so they stay as they are, and both failures are
listed as misses. The core reset's edges at the ports and at the APB slave
are checked by the top-level bench (its port monitor and the runs
``reset`` and ``apb``), which passes on both RTLs in every sign-off. That
bench takes PSEL low with ``presetn``, as an APB master in reset does, so it
does not look at the slave's outputs in the first two edges of an APB
reset, as the APB unit bench did. The interface specification now gives the
APB reset's timing (section 5.2), which it had left out.

3 Not run
=========

The unit benches were not run on netlists, nor in Verilator, nor at other
values of K. ``make unit`` is not part of CI or ``make signoff``, because it
fails on the two benches above.
