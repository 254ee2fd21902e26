# ----------------------------------------------------------------------------
# clock_unclocked.tcl  Clock report case, stream register off the tree
# ----------------------------------------------------------------------------

# The register that drives res_valid is taken off its clock net after the
# parasitics are read, so its clock pin can no longer be measured.
set block [ord::get_db_block]
set launching [get_fanin -to [get_ports res_valid] -startpoints_only]
set register [get_property [lindex $launching 0] instance]
set inst [$block findInst [get_full_name $register]]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
    puts "Clock pin taken off its net: [get_full_name $register]/[[$iterm getMTerm] getName]"
    $iterm disconnect
  }
}
