# ----------------------------------------------------------------------------
# stall_place.tcl  Region clock gates and stall copies by their loads
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

# Sinks of a net, followed through buffers and inverters, so that repair
# buffering does not hide where the loads stand.
proc net_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master] && ![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Mean location of the instances' centres, in database units
proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

proc place_at {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Region gates, then their stall copies
# ----------------------------------------------------------------------------

# Each region's clock gate stands at the centre of the registers and gates
# it clocks, and the region's stall copy at the centre of what the copy
# drives, the region gate's enable among them. The copies' common input from
# the stall merge is the one wire that crosses the outline.
# Instance names keep the netlist's escaped brackets.
set gates {}
set copies {}
foreach inst [$block getInsts] {
  if {[regexp {^g_gate\\?\[(\d+)\\?\]\.u_gate\.u_cell$} [$inst getName] -> region]} {
    dict set gates $region $inst
  } elseif {[regexp {^u_ctrl\.stall_copy\\?\[(\d+)\\?\]} [$inst getName] -> region]} {
    dict set copies $region $inst
  }
}

set regions 0
dict for {region inst} $gates {
  if {![dict exists $copies $region]} {
    utl::error FLW 915 "No stall copy for region $region."
  }
  set copy [dict get $copies $region]

  set gate_sinks [net_sinks [output_net $inst]]
  if {![llength $gate_sinks]} {
    utl::error FLW 916 "Region gate [$inst getName] drives nothing."
  }
  place_at $inst [centroid $gate_sinks]

  set copy_sinks [net_sinks [output_net $copy]]
  place_at $copy [centroid $copy_sinks]

  lassign [centroid $gate_sinks] x y
  puts [format "Stall region %d: gate at (%.1f, %.1f) um over %d sinks, copy over %d loads" \
    $region [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [llength $gate_sinks] [llength $copy_sinks]]
  incr regions
}
if {$regions != 7} {
  utl::error FLW 917 "Found $regions region clock gates, not 7."
}
