.. ----------------------------------------------------------------------------
.. 06_first_signoff.rst  Layout with the run 04 fixes and a whole sign-off run
.. ----------------------------------------------------------------------------

===============================================
Run 06: layout with fixes, whole sign-off run
===============================================

The layout was rebuilt from placement with the three fixes of run 04 (scan
supplies connected, scan input buffers kept, shift crossings), at commit
feb7bc8, and the whole sign-off was started on it with 4 cores
(``signoff run signoff/thebe_ird.toml -j 4``). The flow's own figures are
listed in the following table.

============================== ==========================================
Figure                         Value
============================== ==========================================
Cells (taps and fill aside)    138,105
Area, cells and macros         27,852 um2, 60% of the core
Setup at SS, flow extraction   -4.7 ps, TNS -7.7 ps
Router DRC markers             0
SLVT share                     10.6% of cells
============================== ==========================================

The sign-off groups that finished before this record was written, 66
minutes into the run, are listed in the following table. The static IR drop
was then running, and routing, DRC, gate-level simulation, clocks and the
constraint checks had not reported; none of them is recorded here.

=========== ======= =====================================================
Check       Result  Lines of the report
=========== ======= =====================================================
lock        pass    2 of 2 items
size        pass    2 of 2 items
design      pass    14 of 14 items
placement   pass    4 of 4 items
grid        pass    7 of 7 items
lvs         pass    7 of 7 items
electrical  pass    13 of 13 items (the scan input buffers are kept)
parasitics  pass    3 of 3 items
corners     pass    11 of 11 items
coverage    pass    3 of 3 items
slack       fail    41 of 42 items; setup/func/SS: -0.001127 ns,
                    scan_in[6] to u_apb.table_write_data[1]$_DFFE_PP_/SI;
                    2 of 69413 endpoints miss; hold passes in both modes
bench       pass    15 of 15 items
power       pass    4 of 4 items, with the workload's activity (an estimate:
                    the macros' power is the configuration's figures)
rtl         fail    1 of 857 macro inputs differ from the RTL
                    (wd_in[255]); 1,805 of 32,331 registers' next states
                    undecided, with differences downstream of it
structure   fail    unread_input: apb_penable; drivers: scan_out[0]
crossings   fail    7401 crossings with no [[crossing]] entry
equiv       fail    1 of 857 macro inputs differ from the synthesised
                    netlist: u_edge.u_sub.u_macro/wd_in[255]
=========== ======= =====================================================

The setup miss is the scan input of a chain that starts on a pclk flop.
Its port is budgeted against the clk arrival, about 280 ps later than the
pclk arrival, and the crossing bound of one core period then leaves nothing
for the path. A budget against pclk for such ports, or chains that start on
clk flops, is the next change. Shift-mode hold, which failed in run 04,
passes.

The two net faults have one cause. The stitching script moved each scan
output port to a net of its own but left the tie net that had held
scan_out[0] low under the name scan_out[0]; that net still drives bit 255
of the subsampled-luma macro's write data (constant zero), and a netlist
written from the layout reads it as the port, with two drivers and a
macro input that differs. The script now renames the tie net (commit
56467e4); the placed design of the CI run at that commit passed the
placed-design check and equivalence, but the routed layout was not rebuilt
in this session, so structure and equiv stay open.

PENABLE is not read, because the APB slave starts a transfer in its setup
phase and answers in the access phase; it is now listed as an allowed
unread input. The crossing search drafted five entries, which are now in
the configuration: the handshake and busy synchronizers, the held address,
data and read word (qualified), and the two resets.

CI at the same commit, in a fresh clone with an empty HOME, gave
``6 passed, 0 failed`` in 15 min 49 s.
