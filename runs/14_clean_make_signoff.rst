.. ----------------------------------------------------------------------------
.. 14_clean_make_signoff.rst  make signoff of both releases from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
Run 14: make signoff of both releases, clean checkout
=====================================================

Commit 62d5800 was cloned into an empty folder, with build/ linked to an
empty folder, and ``make signoff`` ran there as one command from 13:20 to
16:38 on 2026-12-21, beside the runs of run 13 on the same machine. It
rebuilt the 1.0 layout from synthesis to GDS, applied the patch to a copy
of the RTL, synthesized the patched copy, ran the ECO on the routed 1.0
database, wrote both sets of views, ran both sign-off configurations
(``-j 6 --record``) and every own check on both final layouts. Its log
has no make error, and it ended with these two lines::

    thebe_ird: SIGNOFF PASS; own checks: 11 of 11 passed
    thebe_ird_eco1: SIGNOFF PASS; own checks: 11 of 11 passed

The sign-off of 1.0 took 5,414 s and that of 1.1 4,768 s; each own check
took between 1 s and 372 s (scan simulation on the final netlist).

1 Same build as run 13
======================

The sign-off command records the SHA-256 of every input in its report. The
two reports of this run were compared with those of run 13 with a short
script outside make. Every input is equal except the two GDS files: the
DEFs, synthesis netlists, views (LEF, Liberty SS and FF) and patched RTL of
both releases are byte-identical. The two GDS files have the same size in
each release, and a record-by-record comparison found differences only in
the date fields of the library and structure header records (18,197,517
and 18,199,835 records, 0 other differences). Every figure of both reports
is equal to run 13's except the simulator's wall time.

With ``--record`` the command wrote its figures to runs/signoff.csv of the
clone, which at 62d5800 held only the 1.0 rows. The file it left is equal,
byte for byte, to runs/signoff.csv as committed at ff161fe with the rows
of run 13.

The figures of run 13 are therefore those of this run: on 1.0 setup
+28.0 ps at SS, hold +7.2 ps at FF, 84.98 mW; on 1.1 setup +28.0 ps, hold
+7.2 ps, 63.03 mW, 18 cells added and 0 moved, 42 nets rerouted.

2 Not in this run
=================

The release bars (``--release``) were not run here; run 15 gives them for
1.1, and run 11 gave them for 1.0.
