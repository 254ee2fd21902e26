# ----------------------------------------------------------------------------
# clock_port_late.tcl  Clock report case, stream register clocked late
# ----------------------------------------------------------------------------

# The wire into the clock pin of the register that drives res_valid is given
# 60 ps of delay, which puts that register well past the 30 ps allowed from
# the registers' mean arrival.
set launching [get_fanin -to [get_ports res_valid] -startpoints_only]
set clock_pin [get_pins -of_objects [get_property [lindex $launching 0] instance] -filter "lib_pin_name == CLK"]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 60
puts "Clock wire into [get_full_name $clock_pin] set to 60 ps"
