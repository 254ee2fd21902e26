# ----------------------------------------------------------------------------
# write_netlist.tcl  Netlist written from a placed database
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
