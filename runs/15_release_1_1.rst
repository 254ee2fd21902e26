.. ----------------------------------------------------------------------------
.. 15_release_1_1.rst  Release 1.1, sign-off with the release bars
.. ----------------------------------------------------------------------------

==========================================
Run 15: release 1.1
==========================================

Release 1.1 is tagged ``v1.1``. Its layout is that of commit 5c651e9, and
from commit 62d5800 on only records, documents, the CI script and the
recorded figures in runs/signoff.csv changed. On the build of run 13, with
the working tree at commit df5f3ee, the sign-off command ran the 1.1
configuration alone with the release bars, under which an open item fails
(``signoff run signoff/thebe_ird_eco1.toml --release -j 6 --out
build/signoff/release_eco1``). It ran from 17:03 to 18:23 on 2026-12-21
(4,766 s).

The verdict is ``SIGNOFF PASS thebe_ird_eco1: 31 passed; not applicable:
antenna, levels, faults``, with signoff/pending empty. Every input of the
run (layout, netlists, views, patched RTL, bench, constraints) has the same
SHA-256 as in run 13, and every figure is run 13's except the simulator's
wall time. The record check, which run 13 skipped because it wrote the
record, passed 17 of 17 items against runs/signoff.csv. The checks that
did not apply are listed in the following table.

=========== ================================================================
Check       Reason given by the command
=========== ================================================================
antenna     The kit has no antenna rules
levels      No macro is a hardened block with a GDS and no netlist
faults      No [[fault]] is listed for this run
=========== ================================================================

Lines of the report:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 803 s
    PASS  power        4 of 4 items passed, 3373 s
    PASS  ir           2 of 2 items passed, 3925 s
    PASS  mutants      2 of 2 items passed, 4741 s
    PASS  drc          3 of 3 items passed, 4766 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS thebe_ird_eco1: 31 passed; not applicable: antenna, levels, faults

The goals check gave 96 cycles a block (at most 96), a die of 48,035 um2
(at most 48,036) and 63.028 mW (at most 68). The frozen check gave 0
changes to ports, pins, pin order, outline and placement against the 1.0
DEF, with 18 cells added and 42 nets rerouted. Setup was +28.0 ps at SS,
hold +7.2 ps at FF, and the static drop 0.89% on the worse rail.

The release holds the items that run 13 leaves open: the 12 gcell edges of
1.0's global routing one track over the adjusted capacity, which the ECO
left as they were and which no check of the command judges, the two
mutants that no port shows while test_mode is low, the locked unit benches
that leave the patch's test_mode port open (not run by make or CI), and the
size above the requirement's estimate. Release 1.0 (run 11) was not run
again with the release bars.
