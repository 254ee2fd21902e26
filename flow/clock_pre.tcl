# ----------------------------------------------------------------------------
# clock_pre.tcl  Macro clock pins taken off before the tree
# ----------------------------------------------------------------------------

# Macro clock pins leave the clock nets before the tree is built, so that
# the tree builder does not balance them on a tree of their own. They join
# the register tree afterwards, on branches timed to the registers' mean
# arrival.
set block [ord::get_db_block]

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net ni $clock_nets} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins off the clock nets: [llength $::macro_clock_pins]"
