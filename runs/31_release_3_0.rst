.. ----------------------------------------------------------------------------
.. 31_release_3_0.rst  Release 3.0 from a clean checkout, release bars
.. ----------------------------------------------------------------------------

======================================================
Run 31: release 3.0 from a clean checkout and its bars
======================================================

This run built release 3.0 at commit 52cf9d4 in a fresh clone with an empty
build folder and an empty HOME, with one ``make signoff`` (16:43 to 17:23
UTC, 2,383 s), and ran the release bars on the same commit. The clone gave::

    SIGNOFF PASS thebe_ird: 28 passed; not applicable: lock, frozen,
    antenna, levels, faults, record
    thebe_ird: SIGNOFF PASS; own checks: 11 of 11 passed

The final DEF of the clone was byte-identical to that of run 30. The two
GDS files differ only in the date fields of the library header and of the
297 cell headers (GDS records BGNLIB and BGNSTR). The LEF and Liberty views
equalled the committed ones (sign-off's rebuilt check), and the
``--record`` of the run left runs/signoff.csv unchanged, so the checkout
stayed clean. The figures are those of run 30: setup +25.6 ps at SS, hold
+8.5 ps at FF, die 44,915.9 um2, power 66.276 mW, IR drop 1.33%, interval
96 cycles.

The lock check was not applicable in the clone, which has no reference
copy of the locked files beside it. It passed in the release run below.

1 Release bars
==============

``signoff run signoff/thebe_ird.toml --release -j 6`` ran in the working
tree at the same commit, on the layout that ``make views`` built there at
commit bb88d49, whose final DEF equals the clone's (the commits between
add documents, records and a report target, and change none of the files
that the layout's stages hash), from 17:25 to 17:57 UTC (1,921 s)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS thebe_ird: 30 passed; not applicable: frozen, antenna,
    levels, faults

Commit 52cf9d4 carries the annotated tag ``v3.0``.

2 Continuous integration
========================

``.ci/run`` ran in a third fresh clone of 52cf9d4 with an empty HOME (17:57
to 18:03 UTC, 312 s) and ended with ``8 passed, 0 failed``.

3 Not closed
============

The own checks ran in the clone only, not beside the release bars.
