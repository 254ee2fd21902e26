.. ----------------------------------------------------------------------------
.. 33_release_3_1.rst  Release 3.1 from a clean checkout
.. ----------------------------------------------------------------------------

=======================================
Run 33: release 3.1 from a clean clone
=======================================

This run is ``make signoff`` in a fresh clone of commit 2b52865, with an
empty build folder and an empty HOME (00:24 to 01:00 UTC, with the sign-off
command 1,711 s). Against run 32 the commit adds the APB unit bench's
tests and their bad inputs, the documents, and the Liberty views that run 32
built. It ended::

    SIGNOFF PASS thebe_ird: 28 passed; not applicable: lock, frozen,
    antenna, levels, faults, record
    thebe_ird: SIGNOFF PASS; own checks: 11 of 11 passed

The final DEF of the clone was byte-identical to that of run 32, and so
was the one that ``make views`` built in the working tree, so every figure
of run 32's record holds for this run: setup +20.6 ps at SS, hold +8.8 ps at
FF, die 44,915.9 um2, power 65.685 mW, IR drop 1.02% on each rail, interval
96 cycles. The rebuilt check passed on the committed views. The lock check
is not applicable in a clone, which has no reference copy of the locked
files beside it; ``signoff lock`` passed on the working tree (0 of 36 locked
files missing or changed). The ``--record`` of the run wrote the figures
into runs/signoff.csv, which is committed with this record.

1 Layout picture
================

runs/img/final.png is the final layout of this run (``make picture`` in the
working tree, on the same final DEF).

2 Not done
==========

The release bars were not run on this commit. The IR and power figures are
estimates.
