.. ----------------------------------------------------------------------------
.. 11_release.rst  Release 1.0, sign-off with the release bars
.. ----------------------------------------------------------------------------

==========================================
Run 11: release 1.0
==========================================

Release 1.0 is commit f64bd27, tagged ``v1.0``. After ``make signoff`` of
run 10, the sign-off command ran once more on the same build of the same
clean checkout with the release bars, under which an open item fails
(``signoff run signoff/thebe_ird.toml --release -j 6 --out
build/signoff_release``). It took 78 minutes, and started while the own
checks of run 10 were running.

The verdict is ``SIGNOFF PASS thebe_ird: 30 passed; not applicable: frozen,
antenna, levels, faults``, with signoff/pending empty. Every check of run
10 passed again with the same figures, and the record check, which run 10
skipped because it wrote the record, passed 17 of 17 items against
runs/signoff.csv. The checks that did not apply are listed in the following
table.

=========== ================================================================
Check       Reason given by the command
=========== ================================================================
frozen      The configuration freezes nothing (no ECO)
antenna     The kit has no antenna rules
levels      No macro is a hardened block with a GDS and no netlist
faults      No [[fault]] is listed for this run
=========== ================================================================

The figures of the release run are those of run 10: setup +28.0 ps at SS,
hold +7.2 ps at FF, 84.98 mW, a static drop of 1.58%, a block interval of 96
cycles and a die of 48,035 um2. The release holds the items that run 10
leaves open: global routing's 12 gcell edges one track over the adjusted
capacity, which no check of the command judges, the three mutants that no
port shows while test_mode is low, and the size above the requirement's
estimate.
