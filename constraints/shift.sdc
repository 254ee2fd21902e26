# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode, both clocks at 100 MHz
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives clk and pclk with one waveform, so the two clocks are
# timed against each other and the lockup latches carry the chain across.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: every clock gate passes its clock.
set_case_analysis 1 [get_ports test_mode]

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
# Scan ports, against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

set_input_delay  {*}$core_edge -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports, held by the tester during shift
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {blk_valid blk_data[*] res_ready hold}]
set core_outputs [get_ports {blk_ready res_valid res_data[*]}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$core_edge -max 2000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs
set_input_delay  {*}$apb_edge  -max 2000 $apb_inputs
set_input_delay  {*}$apb_edge  -min 0    $apb_inputs
set_output_delay {*}$apb_edge  -max 2000 $apb_outputs
set_output_delay {*}$apb_edge  -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Crossings from pclk to clk
# ----------------------------------------------------------------------------

# In shift every flop takes its scan input, so the functional crossings from
# the APB registers into the rate table and the request synchronizer carry
# nothing, and the pclk tree, shorter than the clk tree, would fail their
# hold by up to 240 ps. The one scan hop from pclk to clk flops leaves a
# lockup latch that opens on the falling pclk edge, half a period before the
# capturing edge.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asynchronous and reach only the asynchronous pins of
# their two-flop synchronizers, which stay out of the chains, so their delay
# is bounded to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Removal on the reset synchronizers is covered by their second stage.
set_false_path -hold -from [get_ports {rst_n presetn}]
