# ----------------------------------------------------------------------------
# clock_pre.tcl  Macro clock gates taken off before the tree
# ----------------------------------------------------------------------------

# Each macro clock pin is driven by a clock gate of its own. The gates' clock
# inputs leave the clock nets before the tree is built, so that the tree
# builder does not balance them on a tree of their own. Each gate joins the
# register tree afterwards, on a branch timed to the registers' mean arrival.
set block [ord::get_db_block]

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [[$block findBTerm [get_full_name $source]] getNet] [get_name $clock]
  }
}

proc liberty_clock_pin {inst iterm} {
  set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
  if {![llength $pin]} {
    return 0
  }
  set port [get_property $pin liberty_port]
  expr {$port ne "NULL" && $port ne "" && [get_property $port is_clock]}
}

# ----------------------------------------------------------------------------
# Macro clock pins and their gates
# ----------------------------------------------------------------------------

set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![liberty_clock_pin $inst $iterm]} {
      continue
    }
    set macro_pin [$inst getName]/[[$iterm getMTerm] getName]
    set gated [$iterm getNet]
    if {$gated eq "NULL"} {
      utl::error FLW 904 "Macro clock pin $macro_pin is not connected."
    }

    set gate ""
    foreach other [$gated getITerms] {
      if {[$other isOutputSignal]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq "" || ![get_property [get_cells [$gate getName]] is_clock_gate]} {
      utl::error FLW 905 "Macro clock pin $macro_pin is not driven by a clock gate."
    }
    if {[llength [$gated getITerms]] != 2 || [llength [$gated getBTerms]]} {
      utl::error FLW 906 "Clock gate [$gate getName] drives more than the macro clock pin $macro_pin."
    }

    set gate_clock ""
    foreach other [$gate getITerms] {
      if {[$other isInputSignal] && [liberty_clock_pin $gate $other]} {
        set gate_clock $other
      }
    }
    if {$gate_clock eq "" || ![dict exists $clock_of [$gate_clock getNet]]} {
      utl::error FLW 907 "Clock gate [$gate getName] of $macro_pin is not clocked from a clock port."
    }

    set root [$gate_clock getNet]
    lappend ::macro_clock_gates [list [$gate getName] [[$gate_clock getMTerm] getName] \
      [$root getName] [dict get $clock_of $root] [$inst getName] [[$iterm getMTerm] getName]]
    $gate_clock disconnect
  }
}

if {![llength $::macro_clock_gates]} {
  utl::error FLW 908 "No macro clock pin found behind a clock gate."
}
foreach entry $::macro_clock_gates {
  lassign $entry gate_name gate_pin root_name clock_name macro_name macro_pin
  puts "Macro clock gate off $root_name ($clock_name): $gate_name/$gate_pin, driving $macro_name/$macro_pin"
}
