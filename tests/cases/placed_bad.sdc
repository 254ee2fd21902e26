# ----------------------------------------------------------------------------
# placed_bad.sdc  Placed check case, stale and missing constraints
# ----------------------------------------------------------------------------

create_clock -name clk  -period 909  [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# Stream outputs other than blk_ready have no output delay
set_output_delay -clock clk 360 [get_ports blk_ready]

# Stale names
set_false_path -to [get_pins u_removed/D]
set_max_delay 909 -from [get_clocks apb_clock]
