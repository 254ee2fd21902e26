.. ----------------------------------------------------------------------------
.. 34_release_3_1_bars.rst  Release 3.1 bars and continuous integration
.. ----------------------------------------------------------------------------

==================================================
Run 34: release bars and integration run of 3.1
==================================================

``signoff run signoff/thebe_ird.toml --release -j 6`` ran in the working
tree at commit 5a121bb (tag ``v3.1``), on the layout that ``make views``
built there at commit 2b52865, whose final DEF equals that of run 33 byte
for byte (the commits between add documents and records and change none of
the files that the layout's stages hash), from 01:03 to 01:33 UTC
(1,781 s)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS thebe_ird: 30 passed; not applicable: frozen, antenna,
    levels, faults

The recorded figures equal runs/signoff.csv (run 33): setup +20.6 ps at
SS, hold +8.8 ps at FF, die 44,916 um2, power 65.685 mW, interval 96
cycles.

``.ci/run`` ran in a fresh clone of 5a121bb with an empty HOME (01:40 to
01:45 UTC, 4 min 30 s) and ended with ``8 passed, 0 failed``. Its unit
step ran the APB bench's new tests and both of their bad inputs.

1 Not closed
============

The own checks ran in the clone of run 33 only, not beside the release
bars. No clean clone of 5a121bb itself was built to GDS.
