.. ----------------------------------------------------------------------------
.. 04_first_route.rst  First routed layout and its timing in sign-off
.. ----------------------------------------------------------------------------

=========================================
Run 04: first routed layout
=========================================

The netlist of run 03 was taken through the clock tree, global and detailed
routing, fill and GDS at commit feb7bc8's scripts less the two fixes below.
The layout took about 7 minutes on 8 threads. Sign-off was run on it with
``--only slack,electrical`` (and ``clocks`` on an earlier layout with the
same placement and tree). The stages are listed in the following table.

==================== ========= ============ ======== ========== ======
Stage                Cells     Setup WNS    TNS      Hold       DRC
==================== ========= ============ ======== ========== ======
Clock tree           +6,390    -21.6 ps     -39.6 ps +10.0 ps   -
                     buffers
Global route         143,630   -32.7 ps     -62.5 ps +10.0 ps   -
Final, flow          138,142   +7.9 ps      0        +5.2 ps    0
Sign-off, func SS    -         +12.7 ps     0        +1.2 ps    -
Sign-off, func FF    -         +238 ps      0        +5.1 ps    -
Sign-off, shift SS   -         +848 ps      0        -239.5 ps  -
==================== ========= ============ ======== ========== ======

Global routing kept 24.8% of the tracks in use. The clock tree's insertion
was about 455 ps at SS, its skew 46 ps, and the stream registers lay within
10.3 ps of the mean arrival. Three faults remained::

  hold/shift/SS fail -0.23952 ns (at least 0),
    u_apb.table_request$_SDFFE_PP0P_/QN to u_rate.u_request_sync/capture$_SDFF_PP0_/D;
    1057 of 69413 endpoints miss
  port_buffers fail 1 ports meet logic with no buffer or pad between: scan_in[7]

* Shift hold: the shift constraints timed the functional crossings from
  the APB registers into the rate table as synchronous, with a pclk tree
  about 275 ps shorter than the clk tree. In shift every flop takes its scan
  input, so these paths carry nothing. The shift constraints now waive hold
  from pclk to clk with that reason. The one scan hop between the clocks
  leaves a lockup latch half a period before the capturing edge, which is
  now untimed for hold in shift.
* scan_in[7]: its chain starts on a pclk flop, and its budget against the
  clk arrival made repair fold the port's buffer into the path. The buffers
  on the scan inputs are now kept through repair.
* The placed-design check found the supply pins of the two lockup latches
  and eight scan-output buffers unconnected, because they are made after the
  grid. The stitching script now connects them.
