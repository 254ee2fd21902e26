# ----------------------------------------------------------------------------
# func.sdc  Functional mode, core clock and APB clock
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 800  [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off, so every scan flop captures its data input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables, not the test override.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have one Liberty view only, so they take 10% either way.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 3  [get_ports {blk_ready res_valid res_data[*]}]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# ----------------------------------------------------------------------------
# Core streams and hold, against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set stream_inputs  [get_ports {blk_valid blk_data[*] res_ready}]
set stream_outputs [get_ports {blk_ready res_valid res_data[*]}]

set core_edge [at_mean_arrival clk]
set_input_delay  {*}$core_edge -max 360 $stream_inputs
set_input_delay  {*}$core_edge -min 0   $stream_inputs
set_output_delay {*}$core_edge -max 360 $stream_outputs
set_output_delay {*}$core_edge -min 0   $stream_outputs

set_input_delay  {*}$core_edge -max 450 [get_ports hold]
set_input_delay  {*}$core_edge -min 0   [get_ports hold]

# ----------------------------------------------------------------------------
# APB, against the mean clock arrival
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set apb_edge [at_mean_arrival pclk]
set_input_delay  {*}$apb_edge -max 2500 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 2500 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan ports carry no functional data in this mode, but they keep a
# budget. A chain that holds APB flops starts on them, so scan_in's setup is
# budgeted on pclk; its paths to chains that start on core flops are
# pclk-to-clk crossings, bounded by the crossing's maximum delay below.
# Budgeted on clk instead, a scan_in path into an APB flop lost the core
# clock's insertion delay against that bound. Hold is also budgeted on clk,
# as in shift mode, so that layout repairs the hold of the chains that start
# on core flops. scan_out is driven by the last flop of each chain, always a
# core flop, so it keeps a budget on the core clock.
set_input_delay  {*}$apb_edge  -max 360          [get_ports {scan_in[*]}]
set_input_delay  {*}$apb_edge  -min 0            [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 360 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asynchronous and reach only the asynchronous pins of
# their two-flop synchronizers, so their delay is bounded to one core period
# and their removal check, which the synchronizer makes safe, is not timed.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n presetn}] -comment "asynchronous resets into their synchronizers"
# Removal on the reset synchronizers is covered by their second stage.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# APB to core: the table request enters a two-flop synchronizer, and the
# address and data it carries stay still while the request is up, so each
# path only needs to arrive within one core period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] -comment "table request synchronized, address and data held"
# APB to core: the synchronizer and the held address and data make the
# capture edge irrelevant, so no hold check applies.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB: the acknowledge, the status bits and the core reset enter
# two-flop synchronizers, and the read data stays still until the
# acknowledge is seen, so each path is bounded to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] -comment "acknowledge and status synchronized, read data held"
# Core to APB: synchronized or held signals, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
