# ----------------------------------------------------------------------------
# clock_post.tcl  Macros on the register tree, timing repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree stands.
set ::clock_tree_built 1
source $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan input buffers
# ----------------------------------------------------------------------------

# Every input port must meet a buffer. Port buffering leaves out scan inputs
# whose budget it finds loose, and repair folded others into the path behind
# them, so a scan input that meets a flop gets a buffer here, and the cells on
# the scan inputs are kept.
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    set name [$bterm getName]
    regsub -all {[][]} $name _ stem
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name ${stem}buffer -net_name ${stem}buffered
  }
  foreach iterm [$net getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}

# ----------------------------------------------------------------------------
# Free-running nets of each clock
# ----------------------------------------------------------------------------

# Nets reached from the clock port through buffers alone, so that no clock
# gate stands before them, each with the rising arrival at its driver.
proc free_clock_nets {root} {
  set found {}
  set open [list $root]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend found [list $net $inst [get_property $pin arrival_max_rise]]
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![string match BUF* [[$load getMaster] getName]]} {
        continue
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend open [$out getNet]
        }
      }
    }
  }
  return $found
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value $point {expr {double($value) / $dbu}}
}

proc latest_arrival {pins} {
  estimate_parasitics -placement
  tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each macro gets a branch of its own from the free part of the tree: a
# driver beside the tree net, a buffer beside the macro's clock pins, and
# more buffers there until the macro is clocked near the registers' mean.
# The free tree ends high up, because nearly every register sits behind a
# clock gate. Its nearest leaves lie 50 to 90 um from the macros, and macros
# joined to them directly saw 200 to 660 ps of clock slew.
set target [mean_clock_arrival clk [lindex $::env(CORNERS) 0]]
set branch_delay 60.0
set tolerance 20.0

set pins_of {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend pins_of $inst_name [list $pin_name $root_name]
}

set nets_of {}
dict for {inst_name entries} $pins_of {
  set inst [$block findInst $inst_name]
  set root_name [lindex $entries 0 1]
  if {![dict exists $nets_of $root_name]} {
    dict set nets_of $root_name [free_clock_nets [$block findNet $root_name]]
  }
  set iterms [lmap entry $entries {$inst findITerm [lindex $entry 0]}]
  lassign [center [[lindex $iterms 0] getBBox]] pin_x pin_y

  # The free net that leaves time for the branch, nearest by distance and by
  # the delay still to be added, with 2 ps counted as 1 um
  set best ""
  foreach candidate [dict get $nets_of $root_name] {
    lassign $candidate net driver arrival
    set spare [expr {$target - $branch_delay - $arrival}]
    if {$spare < 0} {
      continue
    }
    lassign [center [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set cost [expr {double($distance) / $dbu + $spare / 2.0}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 903 "No free clock net of $root_name leaves time for $inst_name."
  }
  lassign $best net driver arrival
  foreach iterm $iterms {
    $iterm connect $net
  }
  set pins [lmap entry $entries {get_pins $inst_name/[lindex $entry 0]}]

  set near [microns [center [$driver getBBox]]]
  set far [microns [list $pin_x $pin_y]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location $near \
    -buffer_name macro_clock_trunk -net_name macro_clock_trunk
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location $far \
    -buffer_name macro_clock -net_name macro_clock
  set buffers 2
  while {[latest_arrival $pins] < $target - $tolerance && $buffers < 16} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location $far \
      -buffer_name macro_clock -net_name macro_clock
    incr buffers
  }
  puts [format "Macro clock: %s from %s (%.1f ps, %.1f um away), %d buffers, %.1f ps against %.1f" \
    $inst_name [$net getName] $arrival [expr {double($best_distance) / $dbu}] $buffers \
    [latest_arrival $pins] $target]
}
detailed_placement

# The macros' inputs need 50 ps of hold by their Liberty, and routing takes
# some of what repair leaves, so their clock pins get a larger hold
# uncertainty in the layout alone.
set macro_pins {}
foreach entry $::macro_clock_pins {
  lappend macro_pins [get_pins [lindex $entry 0]/[lindex $entry 1]]
}
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $macro_pins

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
foreach group {clk pclk} {
  report_checks -path_delay max -path_group $group -group_path_count 20 -format end -digits 1 >> $report
  report_checks -path_delay min -path_group $group -group_path_count 20 -format end -digits 1 >> $report
}
report_checks -path_delay max -path_group clk -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
set out [open $report a]
foreach pin $macro_pins {
  puts $out [format "%s arrival %.1f slew %.1f" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
close $out
