# ----------------------------------------------------------------------------
# macro_clock_gates.tcl  Clock gates on the macro clock pins, routed ECO
# ----------------------------------------------------------------------------

set out $::env(ECO_OUT)
file mkdir $out

read_db $::env(ECO_START)
foreach path $::env(ECO_LIBS) {
  read_liberty $path
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock arrivals of the released layout
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
write_spef $out/start.spef
read_spef $out/start.spef

set target [mean_clock_arrival clk]

foreach inst [$block getInsts] {
  set ::old_cells([$inst getName]) 1
}
puts [format "Registers' mean clk arrival: %.1f ps" $target]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Rising arrival midway between early and late, as the registers' mean is
# taken
proc rise {iterm} {
  set pin [pin_of $iterm]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Arrival on a net at its load nearest a point
proc nearest_load_rise {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  rise $best
}

# ----------------------------------------------------------------------------
# Gates of the patch
# ----------------------------------------------------------------------------

# Macro, clock pin, enable pin, gate and gated net, named as in the patched
# RTL
set gates {
  u_edge.u_line_y0.u_macro clk  ce_in  u_edge.u_line_y0.u_gate.u_cell  u_edge.u_line_y0.macro_clk
  u_edge.u_line_y1.u_macro clk  ce_in  u_edge.u_line_y1.u_gate.u_cell  u_edge.u_line_y1.macro_clk
  u_edge.u_line_cb.u_macro clk  ce_in  u_edge.u_line_cb.u_gate.u_cell  u_edge.u_line_cb.macro_clk
  u_edge.u_line_cr.u_macro clk  ce_in  u_edge.u_line_cr.u_gate.u_cell  u_edge.u_line_cr.macro_clk
  u_edge.u_sub.u_macro     clk  ce_in  u_edge.u_sub.u_gate.u_cell      u_edge.u_sub.macro_clk
  u_resid_a.u_macro        wclk wen_in u_resid_a.u_write_gate.u_cell   u_resid_a.write_clk
  u_resid_a.u_macro        rclk ren_in u_resid_a.u_read_gate.u_cell    u_resid_a.read_clk
  u_resid_b.u_macro        wclk wen_in u_resid_b.u_write_gate.u_cell   u_resid_b.write_clk
  u_resid_b.u_macro        rclk ren_in u_resid_b.u_read_gate.u_cell    u_resid_b.read_clk
}
set gate_cell ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Macro branches
# ----------------------------------------------------------------------------

# Each macro hangs on a branch of its own: a trunk buffer beside a net of the
# register tree, and buffers beside the macro's clock pins. A gate goes in
# front of the last buffer, so that the buffer still drives the pin. The
# register file's read pin gets a copy of that buffer behind its own gate.
set branches {}
foreach {macro_name clock_pin enable_pin gate_name gated_name} $gates {
  set macro [$block findInst $macro_name]
  if {$macro eq "NULL"} {
    error "macro $macro_name not found"
  }
  if {[dict exists $branches $macro_name]} {
    continue
  }
  set leaf [[$macro findITerm $clock_pin] getNet]
  set last [[driver_of $leaf] getInst]
  set trunk $last
  while {![string match macro_clock_trunk* [$trunk getName]]} {
    set trunk [[driver_of [[input_of $trunk] getNet]] getInst]
    if {![string match BUF* [[$trunk getMaster] getName]]} {
      error "no trunk buffer found on the clock branch of $macro_name"
    }
  }
  set arrivals {}
  foreach {name pin enable gate gated} $gates {
    if {$name eq $macro_name} {
      lappend arrivals [rise [$macro findITerm $pin]]
    }
  }
  set upstream [[input_of $last] getNet]
  dict set branches $macro_name [list $last $trunk $upstream [tcl::mathfunc::max {*}$arrivals]]
  puts [format "%-26s last buffer %s, trunk %s on %s, %.1f ps" $macro_name [$last getName] \
    [$trunk getName] [[[input_of $trunk] getNet] getName] [tcl::mathfunc::max {*}$arrivals]]
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

proc nearest_test_mode_net {x y} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set touched {}
set added {}
foreach {macro_name clock_pin enable_pin gate_name gated_name} $gates {
  lassign [dict get $branches $macro_name] last trunk upstream arrival
  set macro [$block findInst $macro_name]
  set clock_iterm [$macro findITerm $clock_pin]
  set leaf [$clock_iterm getNet]
  set enable [[$macro findITerm $enable_pin] getNet]
  lassign [$last getLocation] x y
  set test_mode [nearest_test_mode_net $x $y]

  make_instance $gate_name [get_lib_cells */$gate_cell]
  make_net $gated_name
  connect_pin [$upstream getName] $gate_name/CLK
  connect_pin [$enable getName] $gate_name/ENA
  connect_pin [$test_mode getName] $gate_name/SE
  connect_pin $gated_name $gate_name/GCLK
  lappend added [$block findInst $gate_name]
  lappend touched $upstream $enable $test_mode [$block findNet $gated_name]

  if {[[driver_of $leaf] getInst] eq $last && [[input_of $last] getNet] eq $upstream} {
    # The first gate of a macro feeds its last buffer
    disconnect_pin [$upstream getName] [$last getName]/A
    connect_pin $gated_name [$last getName]/A
  } else {
    # A second pin on the same buffer gets a copy of it
    set copy_name ${gated_name}_buffer
    set pin_net_name ${gated_name}_pin
    make_instance $copy_name [get_lib_cells */[[$last getMaster] getName]]
    make_net $pin_net_name
    connect_pin $gated_name $copy_name/A
    connect_pin $pin_net_name $copy_name/Y
    disconnect_pin [$leaf getName] $macro_name/$clock_pin
    connect_pin $pin_net_name $macro_name/$clock_pin
    lappend added [$block findInst $copy_name]
    lappend touched $leaf [$block findNet $pin_net_name]
  }
}

# ----------------------------------------------------------------------------
# Placement beside the last buffers
# ----------------------------------------------------------------------------

# Fill cells have no function, so they are taken out while the new cells are
# placed and filled again after routing. Every other cell is locked, so that
# only the new cells move.
remove_fillers

foreach inst $added {
  set name [$inst getName]
  foreach {macro_name clock_pin enable_pin gate_name gated_name} $gates {
    if {$name eq $gate_name || $name eq "${gated_name}_buffer"} {
      set last [lindex [dict get $branches $macro_name] 0]
    }
  }
  lassign [$last getLocation] x y
  $inst setOrient [$last getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::old_cells([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

place_new_cells

foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "Placed %s at (%.3f, %.3f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Tap on the register tree
# ----------------------------------------------------------------------------

# With the gate in front, a pin comes later by the gate's delay. A branch
# whose pins now come later than the registers' mean is moved up the
# register tree, one buffer level at a time, while that brings its latest pin
# nearer the mean. A level is judged by the arrival at its load nearest the
# trunk. Arrivals of the edited nets are estimated, the rest come from the
# extraction.
proc tree_parent {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [string match macro_clock* [$inst getName]]} {
    return ""
  }
  return [[input_of $inst] getNet]
}

set retapped {}
dict for {macro_name branch} $branches {
  lassign $branch last trunk upstream arrival_before
  set pins {}
  foreach {name pin enable gate gated} $gates {
    if {$name eq $macro_name} {
      lappend pins [[$block findInst $name] findITerm $pin]
    }
  }
  set now [tcl::mathfunc::max {*}[lmap iterm $pins {rise $iterm}]]
  set tap [[input_of $trunk] getNet]
  set tap_arrival [rise [input_of $trunk]]
  lassign [$trunk getLocation] trunk_x trunk_y
  set best $tap
  set best_late [expr {$now - $target}]
  set candidate [tree_parent $tap]
  while {$candidate ne ""} {
    set late [expr {$now - $target - ($tap_arrival - [nearest_load_rise $candidate $trunk_x $trunk_y])}]
    if {abs($late) >= abs($best_late)} {
      break
    }
    set best $candidate
    set best_late $late
    set candidate [tree_parent $candidate]
  }
  if {$best ne $tap} {
    disconnect_pin [$tap getName] [$trunk getName]/A
    connect_pin [$best getName] [$trunk getName]/A
    lappend touched $tap $best
    lappend retapped $macro_name
  }
  puts [format "%-26s %.1f ps with the gate, %+.1f ps from the mean; trunk on %s, %+.1f ps expected" \
    $macro_name $now [expr {$now - $target}] [$best getName] $best_late]
}

# ----------------------------------------------------------------------------
# Enables
# ----------------------------------------------------------------------------

# An enable that reached the macro pin alone now also runs to its gates. On
# the register files' shared write enable, driven by a NOR2x1 across 60 um,
# any load added at the driver took its slew over the limit. Each enable
# therefore drives only a BUFx4f beside it, and the buffer drives the macro
# pins and the gates.
set enables {}
foreach {macro_name clock_pin enable_pin gate_name gated_name} $gates {
  set net_name [[[[$block findInst $gate_name] findITerm ENA] getNet] getName]
  dict lappend enables $net_name [get_pins $gate_name/ENA]
  set macro_pin [get_pins $macro_name/$enable_pin]
  if {$macro_pin ni [dict get $enables $net_name]} {
    dict lappend enables $net_name $macro_pin
  }
}
set index 0
dict for {net_name pins} $enables {
  set driver [[driver_of [$block findNet $net_name]] getInst]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets $net_name] -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_gate_enable_buffer$index -net_name macro_gate_enable$index
  incr index
}
place_new_cells

set added {}
foreach inst [$block getInsts] {
  if {![info exists ::old_cells([$inst getName])]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set rerouted {}
foreach net $touched {
  if {$net ni $rerouted} {
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Nets rerouted: [llength $rerouted]"

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

write_db $out/5_route.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
write_spef $out/eco.spef
read_spef $out/eco.spef

set report [open $out/eco_report.txt w]
puts $report [format "Registers' mean clk arrival at SS: %.1f ps (before %.1f ps)" [mean_clock_arrival clk] $target]
foreach {macro_name clock_pin enable_pin gate_name gated_name} $gates {
  set pin [get_pins $macro_name/$clock_pin]
  set enable_path [find_timing_paths -to [get_pins $gate_name/ENA] -path_delay max]
  set before [lindex [dict get $branches $macro_name] 3]
  puts $report [format "%-26s %-5s arrival %.1f ps (macro before %.1f), slew %.1f ps, gate enable slack %.1f ps" \
    $macro_name $clock_pin [rise [[$block findInst $macro_name] findITerm $clock_pin]] $before \
    [get_property $pin slew_max] [get_property $enable_path slack]]
}
puts $report "Branches moved up the tree: [join $retapped {, }]"
puts $report "Cells added: [llength $added]"
puts $report "Nets rerouted: [llength $rerouted]"
close $report
report_worst_slack -max -digits 1 > $out/eco_slack.txt
report_tns -digits 1 >> $out/eco_slack.txt
