.. ----------------------------------------------------------------------------
.. 24_release_2_0.rst  Release 2.0 from a clean checkout, release bars
.. ----------------------------------------------------------------------------

======================================================
Run 24: release 2.0 from a clean checkout and its bars
======================================================

This run built release 2.0 at commit dfa7a79 in a fresh clone with an empty
build folder and an empty HOME, with one ``make signoff`` (03:19 to 04:40,
4,876 s), and ran the release bars on the same commit. It gave::

    SIGNOFF PASS thebe_ird: 28 passed; not applicable: lock, frozen,
    antenna, levels, faults, record
    thebe_ird: SIGNOFF PASS; own checks: 11 of 11 passed

The final DEF of the clone was byte-identical to that of run 23, its LEF and
Liberty views equal to the committed ones, and its ``--record`` wrote
runs/signoff.csv with the values of run 23, so the checkout stayed clean.
The figures are those of run 23: setup +23.8 ps at SS, hold +8.9 ps at FF,
die 42,363.5 um2, power 54.859 mW, interval 96 cycles.

The lock check was not applicable in the clone, which has no reference
copy of the locked files beside it. It passed in the release run below, and
``signoff lock`` passed on the working tree (0 of 36 locked files missing
or changed).

1 Release bars
==============

``signoff run signoff/thebe_ird.toml --release -j 6`` ran in the working
tree at the same commit, on the layout of run 23, whose final DEF equals the
clone's (03:27 to 04:33, 3,950 s)::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS thebe_ird: 30 passed; not applicable: frozen, antenna,
    levels, faults

Commit dfa7a79 carries the annotated tag ``v2.0``.

2 Not closed
============

Three stall copies of u_ctrl stay 35.0 ps from the registers' mean at SS,
over the 30 ps of the lane specification's timing plan and within
sign-off's limit (run record 23). The own checks ran in the clone only, not
beside the release bars.
