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
# Input port buffers
# ----------------------------------------------------------------------------

# Every input port must meet a buffer. Port buffering leaves out scan inputs
# whose budget it finds loose, and the placement repair folded the buffer of
# res_ready into the gate behind it, so each input but the clocks that meets
# another cell gets a buffer here, and the cells on the input nets are kept.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "INPUT" || [$bterm getSigType] == "CLOCK" ||
      [$bterm getName] in {clk pclk}} {
    continue
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    continue
  }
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
# Clock arrivals
# ----------------------------------------------------------------------------

# Early and late rising arrival at a pin in one scene, and the midpoint,
# which is how the registers' mean arrival is taken for the port budgets.
proc rising_arrival {pin scene} {
  set clock $::macro_clock
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 909 "No rising arrival of $clock at [get_full_name $pin] in scene $scene."
  }
  list $early $late [expr {($early + $late) / 2.0}]
}

proc rising_slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
  set values [regexp -all -inline {[-0-9]+\.[0-9]+} $text]
  if {![llength $values]} {
    utl::error FLW 910 "No slew at [get_full_name $pin] in scene $scene."
  }
  tcl::mathfunc::max {*}$values
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value $point {expr {double($value) / $dbu}}
}

# ----------------------------------------------------------------------------
# Free-running nets of each clock
# ----------------------------------------------------------------------------

# Nets reached from the clock port through buffers alone, so that no clock
# gate stands before them, each with its driver and the driver's arrival.
proc free_clock_nets {root scene} {
  set found {}
  set open [list $root]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found [list $net [$iterm getInst] [lindex [rising_arrival [pin_of $iterm] $scene] 2]]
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

# ----------------------------------------------------------------------------
# Macro clock branches
# ----------------------------------------------------------------------------

# Each macro clock gate gets a branch of its own from the free part of the
# tree: a trunk buffer beside a free net, delay buffers beside the gate, the
# gate beside the macro, and a buffer beside the macro's clock pin, since the
# gate alone drives the pin with about 290 ps of slew at SS. The free tree
# ends high up, because nearly every register sits behind a clock gate, so a
# branch is long and is measured rather than assumed.
set scenes $::env(CORNERS)
set balance_scene [lindex $scenes 0]
set clock_names [lsort -unique [lmap entry $::macro_clock_gates {lindex $entry 3}]]
if {[llength $clock_names] != 1} {
  utl::error FLW 911 "Macro clock gates hang on clocks $clock_names, not one."
}
set clock_name [lindex $clock_names 0]
set ::macro_clock $clock_name
set mean {}
foreach scene $scenes {
  dict set mean $scene [mean_clock_arrival $clock_name $scene]
}
set target [dict get $mean $balance_scene]
set ::macro_target $target
set ::macro_balance_scene $balance_scene

# A branch stops within this distance of the mean, early or late, in ps at
# the balance scene. One delay buffer moves a pin by 19 to 28 ps there, so
# the stop rule below lands it within about half of that.
set tolerance 15.0

# A tap on which the shortest branch lands more than half a delay buffer
# late is passed over, since an earlier tap with delay buffers lands within
# half a buffer of the mean.
set late_limit 10.0
set buffer_cell BUFx12f_ASAP7_75t_R
set ::macro_buffer_cell $buffer_cell

# Cells are legalized before each measure, so that the branch is timed where
# it will stand; many new cells at one macro pin otherwise moved it 10 ps.
proc pin_arrival {pin scene} {
  detailed_placement
  estimate_parasitics -placement
  lindex [rising_arrival $pin $scene] 2
}

# Delay buffers of a branch, from the gate's clock input back to its trunk
proc delay_buffers {gate_iterm} {
  set found {}
  set net [$gate_iterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match macro_clock_delay* [$driver getName]]} {
      return $found
    }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
}

# Delay buffers go in front of the gate, or come out, while each brings the
# pin nearer the mean, so the pin stops within half a buffer's delay of it.
proc balance_branch {gate_iterm pin point} {
  set scene $::macro_balance_scene
  set target $::macro_target
  set arrival [pin_arrival $pin $scene]
  while {$arrival > $target && [llength [delay_buffers $gate_iterm]]} {
    set buffer [lindex [delay_buffers $gate_iterm] 0]
    remove_buffers [get_cells [$buffer getName]]
    set earlier [pin_arrival $pin $scene]
    puts [format "Macro clock: delay buffer out of %s, %.1f to %.1f ps" \
      [get_full_name $pin] $arrival $earlier]
    if {$target - $earlier > $arrival - $target} {
      add_delay_buffer $gate_iterm $point
      return [pin_arrival $pin $scene]
    }
    set arrival $earlier
  }
  while {$arrival < $target && [llength [delay_buffers $gate_iterm]] < 16} {
    set buffer [add_delay_buffer $gate_iterm $point]
    set later [pin_arrival $pin $scene]
    puts [format "Macro clock: delay buffer into %s, %.1f to %.1f ps" \
      [get_full_name $pin] $arrival $later]
    if {$later - $target > $target - $arrival} {
      remove_buffers $buffer
      return [pin_arrival $pin $scene]
    }
    set arrival $later
  }
  return $arrival
}

proc add_delay_buffer {gate_iterm point} {
  insert_buffer -buffer_cell $::macro_buffer_cell -load_pins [pin_of $gate_iterm] \
    -location $point -buffer_name macro_clock_delay -net_name macro_clock_delay
}

proc move_beside {inst point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation {*}[lmap value $point {expr {round($value * $dbu)}}]
  $inst setPlacementStatus PLACED
}

set nets_of {}
set branches {}
foreach entry $::macro_clock_gates {
  lassign $entry gate_name gate_pin root_name clock_name macro_name macro_pin
  set gate [$block findInst $gate_name]
  set gate_iterm [$gate findITerm $gate_pin]
  set macro_iterm [[$block findInst $macro_name] findITerm $macro_pin]
  set pin [pin_of $macro_iterm]
  if {![dict exists $nets_of $root_name]} {
    dict set nets_of $root_name [free_clock_nets [$block findNet $root_name] $balance_scene]
  }
  set free [dict get $nets_of $root_name]

  # Gate and pin buffer beside the macro pin
  set pin_point [microns [center [$macro_iterm getBBox]]]
  move_beside $gate $pin_point
  insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $pin_point \
    -buffer_name macro_clock -net_name macro_clock
  lassign [center [$macro_iterm getBBox]] pin_x pin_y

  # The shortest branch is first built on the nearest free net, and its
  # delay from that net's driver is the branch budget. The tap is then the
  # free net that leaves room for the budget, nearest by distance and by the
  # delay still to be added, with 2 ps counted as 1 um. A tap found too late
  # once the branch is built on it is left out, and the next one is taken.
  set distance_of {}
  foreach candidate $free {
    lassign [center [[lindex $candidate 1] getBBox]] x y
    dict set distance_of [lindex $candidate 0] [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
  }
  set nearest [lindex [lsort -real -index 1 [lmap candidate $free {
    list $candidate [dict get $distance_of [lindex $candidate 0]]
  }]] 0 0]
  lassign $nearest tap driver tap_arrival
  $gate_iterm connect $tap
  set trunk [insert_buffer -buffer_cell $buffer_cell -load_pins [pin_of $gate_iterm] \
    -location [microns [center [$driver getBBox]]] -buffer_name macro_clock_trunk -net_name macro_clock_trunk]
  set trunk [$block findInst [get_full_name $trunk]]
  set arrival [pin_arrival $pin $balance_scene]
  set budget [expr {$arrival - $tap_arrival}]
  set shortest $budget

  set excluded {}
  while {1} {
    set best ""
    foreach candidate $free {
      lassign $candidate net candidate_driver candidate_arrival
      set spare [expr {$target - $budget - $candidate_arrival}]
      if {$spare < -$late_limit || $net in $excluded} {
        continue
      }
      set cost [expr {[dict get $distance_of $net] + max(0.0, $spare) / 2.0}]
      if {$best eq "" || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      utl::error FLW 903 "No free net of $root_name leaves $budget ps for the branch of $gate_name."
    }
    if {[lindex $best 0] ne $tap} {
      lassign $best tap driver tap_arrival
      set trunk_input [$trunk findITerm A]
      $trunk_input disconnect
      $trunk_input connect $tap
      move_beside $trunk [microns [center [$driver getBBox]]]
      set arrival [pin_arrival $pin $balance_scene]
      set budget [expr {$arrival - $tap_arrival}]
    }
    if {$arrival - $target <= $late_limit} {
      break
    }
    lappend excluded $tap
  }

  set arrival [balance_branch $gate_iterm $pin $pin_point]
  set delays [llength [delay_buffers $gate_iterm]]
  dict set branches $gate_name [list $pin [$tap getName] $tap_arrival $shortest $delays $pin_point $gate_iterm $root_name]
  puts [format "Macro clock: %s on %s (%.1f ps, %.1f um away), branch %.1f ps at its shortest,\
    %d delay buffers, %.1f ps against %.1f" $gate_name [$tap getName] $tap_arrival \
    [dict get $distance_of $tap] $shortest $delays $arrival $target]
}

# Trunks added later load the tree nets that earlier branches hang on, so
# every branch is balanced once more, and then held to the tolerance. A
# branch that ends late with no delay buffer left moves its trunk to the
# nearest free net that arrives early enough to make up the difference.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

dict for {gate_name branch} $branches {
  lassign $branch pin tap_name tap_arrival shortest delays point gate_iterm root_name
  set arrival [balance_branch $gate_iterm $pin $point]
  if {$arrival - $target > $tolerance && ![llength [delay_buffers $gate_iterm]]} {
    set trunk [driver_of [$gate_iterm getNet]]
    set needed [expr {$tap_arrival - ($arrival - $target)}]
    set best ""
    foreach candidate [dict get $nets_of $root_name] {
      lassign $candidate net driver candidate_arrival
      if {$candidate_arrival > $needed} {
        continue
      }
      lassign [center [$driver getBBox]] x y
      set distance [expr {abs(double($x) / $dbu - [lindex $point 0]) + abs(double($y) / $dbu - [lindex $point 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 913 [format "No free net arrives before %.1f ps for the late branch of %s." $needed $gate_name]
    }
    lassign $best tap driver tap_arrival
    set trunk_input [$trunk findITerm A]
    $trunk_input disconnect
    $trunk_input connect $tap
    move_beside $trunk [microns [center [$driver getBBox]]]
    set tap_name [$tap getName]
    set arrival [balance_branch $gate_iterm $pin $point]
    puts [format "Macro clock: %s moved to %s (%.1f ps), %.1f ps against %.1f" \
      $gate_name [$tap getName] $tap_arrival $arrival $target]
  }
  dict set branches $gate_name [list $pin $tap_name $tap_arrival $shortest \
    [llength [delay_buffers $gate_iterm]] $point $gate_iterm $root_name]
  if {abs($arrival - $target) > $tolerance} {
    utl::error FLW 912 [format "Branch of %s ends %+.1f ps from the mean, outside %.1f ps." \
      $gate_name [expr {$arrival - $target}] $tolerance]
  }
  puts [format "Macro clock: %s balanced at %.1f ps against %.1f" $gate_name $arrival $target]
}
detailed_placement

# The macros' inputs need 50 ps of hold by their Liberty, and routing takes
# some of what repair leaves, so their clock pins get a larger hold
# uncertainty in the layout alone.
set macro_pins [lmap entry $::macro_clock_gates {get_pins [lindex $entry 4]/[lindex $entry 5]}]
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

# ----------------------------------------------------------------------------
# Macro clock branches, placed
# ----------------------------------------------------------------------------

foreach scene $scenes {
  dict set mean $scene [mean_clock_arrival $clock_name $scene]
}
set report $::env(REPORTS_DIR)/4_cts_macro_clock.rpt
set out [open $report w]
puts $out [format "Registers' mean %s arrival: %s" $clock_name \
  [join [lmap scene $scenes {format "%.1f ps (%s)" [dict get $mean $scene] $scene}] ", "]]
puts $out ""
puts $out [format "%-32s %-26s %-8s %8s %8s %8s %8s %8s %7s %8s" Gate "Macro pin" Scene \
  Early Late Mid Offset Slew Delays Shortest]
dict for {gate_name branch} $branches {
  lassign $branch pin tap_name tap_arrival shortest delays
  set delays [llength [delay_buffers [lindex $branch 6]]]
  foreach scene $scenes {
    lassign [rising_arrival $pin $scene] early late mid
    set line [format "%-32s %-26s %-8s %8.1f %8.1f %8.1f %+8.1f %8.1f %7d %8.1f" $gate_name \
      [get_full_name $pin] $scene $early $late $mid [expr {$mid - [dict get $mean $scene]}] \
      [rising_slew $pin $scene] $delays $shortest]
    puts $out $line
    puts "Macro clock: $line"
  }
}
close $out
