.. ----------------------------------------------------------------------------
.. 21_release_2_0_signoff.rst  Release 2.0 layout, routing and sign-off
.. ----------------------------------------------------------------------------

==============================================
Run 21: release 2.0 layout and whole sign-off
==============================================

This run built release 2.0 from synthesis to GDS with ``make final`` and
``make views`` at commit 235b953 (RTL of run 17, clock hooks and scan order
of run 20), and ran the whole sign-off with ``make signoff_run`` (``signoff
run signoff/thebe_ird.toml -j 6 --record``, 23:15 to 00:16) beside the 11
own checks of ``make signoff``. It gave ``SIGNOFF FAIL thebe_ird: 28 passed;
failed: gatesim``, and every own check passed.

1 Global routing
================

The first build of the 2.0 RTL with the layout settings of release 1.0
ended global routing with 73 tracks over on 70 gcell edges, none short of
tracks, after the router's iterations had stopped improving (679, 386, 186,
114 and 73 tracks at every fifth; a rerun with 100 iterations in place of 30
ended the same). The congestion report put them around the reconstruction's
transposes (x from 205 to 235 um, y from 74 to 90 um), whose registers are
written by row and read by column, and over the register files, where both
read buses cross the macro row to the forward path on M6, the only free
east-west layer over a macro, between straps at a 1.08 um pitch. Three
changes, each at its cause, went into commit c8bf45e:

* the register files' M5 and M6 straps at 2.16 um, as the SRAMs', since each
  register-file port is clocked through its own gate, which cut a register
  file's draw in the IR analysis from 7.65 mW to about 4.2 mW (2.74 mW from
  its view and the specification's 1.5 mW); the straps at 1.08 um had left
  one to three tracks a gcell on M6 over u_resid_b,
* a soft placement blockage over the channel between the two register files,
  which keeps the global placer out and leaves it to their pin wiring, and
* a placement density of 0.56 in place of 0.62, with the placer's routing
  estimate held under 90% of the tracks (``-routability_target_rc_metric
  0.9``).

Global routing then ended with no overflowed edge: the rip-up rounds went
from 4,784 tracks over after the first routes to 133, 23, 1 and 0, the
router's final congestion table is 0 on every layer (the tightest area at
95% of what detailed routing can fill), and no overflow message follows the
repairs' incremental routes. The congestion report files are written only
while edges are over, so those in the build folder were left from the
earlier build and were not read. Detailed routing left no violation. The
zero is not robust. Trial builds of the same settings before the scan order
of run 20 ended at 2 to 4 edges with three placer seeds. On this commit a
build with placer seed 3 also ended at 0, and one with seed 2 stopped at
the clock tree because a macro branch landed 21.0 ps from the mean, outside
the hook's 15 ps. The routed repair ended at
+9.4 ps setup and +9.9 ps hold in the flow's own figures. The static drop
rose from 1.08% to 1.75% on VSS with the sparser register-file straps, well
inside the 3%.

2 Sign-off
==========

The sign-off figures are listed in the following table beside those of
release 1.1 (run 13).

======================== ====================== ======================
Figure                   Release 1.1 (run 13)   Release 2.0 (run 21)
======================== ====================== ======================
Die (um2)                48,035                 42,364 (288.954 x
                                                146.610 um)
Cells at synthesis       106,215                94,233
Placed cells             135,737                111,662
Cell area (um2)          22,467                 18,443
Utilization              59.8%                  58.1%
Setup slack at SS        +28.0 ps               +19.9 ps
Hold slack at FF         +7.2 ps                +9.9 ps
Power, workload at TT    63.0 mW                54.4 mW
Static IR drop           0.89%                  1.75% (VSS), 1.21% (VDD)
Port registers from the  18.0 ps                18.5 ps
mean clock arrival (SS)
DRC                      0                      0 (79,980 markers in the
                                                stock rules, not judged)
Mutants                  28 of 30, 20 of 20     29 of 30, 20 of 20
======================== ====================== ======================

Both goals of the release are met: die at most 43,200 um2 and power at most
63 mW. The clock report put the nine macro clock pins at -4.3 to +9.2 ps
from the registers' mean of 454.2 ps at SS (13.4 ps apart, against 41.1 ps
in 1.1), and the stream registers within 18.5 ps of it.

The mutant that survives inverts the clock input of the Cb line buffer's
gate (reported by its net's alias in the CfL region gate). It changes no
port in zero-delay simulation; the ram and edge unit benches catch it (run
19).

3 Gate-level runs
=================

The gatesim check failed 11 of its 22 items: every run on the synthesized
netlist with the random start state of seed 1, each at 2.273 ns with
``result beat ... beyond the expected results``. The same runs with all
ones and with seeds 2 and 3 passed, as did every run on the final netlist.
The locked testbench arms its port checks on the third clk edge of a run,
and the core reset takes hold on that same edge (interface specification,
section 5.1), so at that edge the bench reads the outputs of the cycle
before, which the reset has not yet reached. With seed 1 the synthesized
netlist starts with res_valid high and res_ready is high, and the bench
counts the beat. Releases 1.0 and 1.1 had the same reset timing, and their
random start states did not show it. The item stands in signoff/pending.
Since the bench is locked, the fix is in the design: the output registers
of the two streams must be low from the second edge after rst_n falls. That
change, and its review, were not made in this run.

4 Not run
=========

Release bars (``--release``) and ``make signoff`` from a clean checkout
were not run on 2.0.
