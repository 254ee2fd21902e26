# ----------------------------------------------------------------------------
# check_liberty.tcl  Liberty view against the block's own port slack
# ----------------------------------------------------------------------------

# Liberty slack may differ from the block's, both without the shared clock
# path credit, by the interpolation of the model's tables over slew and load,
# and because the top loads each port's driver with the pin's capacitance
# lumped, where the block sees the port net's resistance shield part of it.
# The lumped load slows an input's driver, which flatters its hold.
set tolerance 3.0

# Port budgets of the controller in ps: group, direction, clock, maximum and
# minimum delay, ports
set budgets {
  stream_inputs  in  clk  360  0 {blk_valid blk_data[*] res_ready}
  stream_outputs out clk  360  0 {blk_ready res_valid res_data[*]}
  hold           in  clk  450  0 {hold}
  apb_inputs     in  pclk 2500 0 {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  apb_outputs    out pclk 2500 0 {apb_prdata[*] apb_pready apb_pslverr}
}
set periods {clk 800 pclk 5000}

set faults {}
set lines {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

proc line {args} {
  lappend ::lines [format {*}$args]
}

proc finish {} {
  if {[llength $::faults]} {
    set verdict "LIBERTY CHECK FAIL: [llength $::faults] faults"
  } else {
    set verdict "LIBERTY CHECK PASS"
  }
  line ""
  line "%s" $verdict
  if {[info exists ::env(LIBERTY_REPORT)] && $::env(LIBERTY_REPORT) ne ""} {
    set out [open $::env(LIBERTY_REPORT) w]
    puts $out [join $::lines \n]
    close $out
  }
  puts [join $::lines \n]
  exit [expr {[llength $::faults] > 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corner unknown
foreach name {LIBERTY_CORNER LIBERTY_VIEW LIBERTY_DRIVER LIBERTY_TECH_LEF LIBERTY_LEF LIBERTY_BLOCK LIBERTY_WORK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fault "$name is not set"
  }
}
if {[llength $faults]} {
  finish
}
set corner $::env(LIBERTY_CORNER)
foreach path [list $::env(LIBERTY_VIEW) $::env(LIBERTY_DRIVER) $::env(LIBERTY_TECH_LEF) $::env(LIBERTY_LEF) \
                $::env(LIBERTY_BLOCK)] {
  if {![file isfile $path]} {
    fault "$path cannot be read"
  }
}
if {[llength $faults]} {
  finish
}

# Block figures: one name and value a line, the first naming the corner
set in [open $::env(LIBERTY_BLOCK)]
set block {}
foreach text [split [read $in] \n] {
  if {[string trim $text] eq ""} {
    continue
  }
  if {[catch {lassign $text key value} message] || [llength $text] != 2} {
    fault "unparsed line of the block figures: $text"
    continue
  }
  dict set block $key $value
}
close $in
if {![dict exists $block corner] || [dict get $block corner] ne $corner} {
  fault "the block figures are not of corner $corner"
}
foreach clock {clk pclk} {
  foreach key [list ${clock}_late ${clock}_early ${clock}_reference] {
    if {![dict exists $block $key]} {
      fault "the block figures lack $key"
    }
  }
}
foreach {group direction clock maximum minimum ports} $budgets {
  foreach key [list $group,setup $group,hold $group,setup_model $group,hold_model] {
    if {![dict exists $block $key]} {
      fault "the block figures lack $key"
    }
  }
}
if {[llength $faults]} {
  finish
}

# ----------------------------------------------------------------------------
# Top with the lane as one cell
# ----------------------------------------------------------------------------

# The lane's abstract is read too, because the router links every instance
# to a LEF master.
read_lef $::env(LIBERTY_TECH_LEF)
read_lef $::env(LIBERTY_LEF)
read_liberty $::env(LIBERTY_DRIVER)
read_liberty $::env(LIBERTY_VIEW)

# The top's ports are the view's pins, each wired to the cell of the same name.
set in [open $::env(LIBERTY_VIEW)]
set pin ""
set directions {}
foreach text [split [read $in] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $text -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $text -> direction]} {
    dict set directions $pin $direction
    set pin ""
  }
}
close $in

set widths {}
set kinds {}
dict for {name direction} $directions {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set widths $base [expr {max($bit + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
    dict set kinds $base $direction
  } else {
    dict set widths $name 0
    dict set kinds $name $direction
  }
}
if {[dict size $widths] < 10} {
  fault "the view has [dict size $widths] ports"
  finish
}

file mkdir $::env(LIBERTY_WORK)
set top $::env(LIBERTY_WORK)/lane_top_$corner.v
set out [open $top w]
puts $out "module lane_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $out "  [dict get $kinds $name] $range$name;"
}
puts $out "  thebe_ird u_lane ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out

read_verilog $top
link_design lane_top

# ----------------------------------------------------------------------------
# Clocks, drivers and loads as the lane's constraints give them
# ----------------------------------------------------------------------------

# The clocks are propagated through the same port drivers as in the block,
# so the cell's clock pins see the driver's delay and slew.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The top takes the lane's derates on cell and net delays. The model's
# delay arcs are nominal and take them like any cell, while its setup and
# hold checks already hold the block's derates, and a derate of delays
# leaves checks alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3  [get_ports {blk_ready res_valid res_data[*]}]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The neighbour's registers are clocked as the block's reference register:
# at the arrival on the lane's clock pin plus the block's insertion delay to
# that register, late for a launch and early for a capture.
foreach {group direction clock maximum minimum ports} $budgets {
  set reference [get_pins u_lane/$clock]
  set late [dict get $block ${clock}_late]
  set early [dict get $block ${clock}_early]
  if {$direction eq "in"} {
    set_input_delay -clock $clock -reference_pin $reference -max [expr {$maximum + $late}] [get_ports $ports]
    set_input_delay -clock $clock -reference_pin $reference -min [expr {$minimum + $early}] [get_ports $ports]
  } else {
    set_output_delay -clock $clock -reference_pin $reference -max [expr {$maximum - $early}] [get_ports $ports]
    set_output_delay -clock $clock -reference_pin $reference -min [expr {$minimum - $late}] [get_ports $ports]
  }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Both sides are compared without the credit for a shared clock path. The
# block's covers its inner tree, which the model does not show.
set ::sta_crpr_enabled 0

proc worst_slack {direction ports delay} {
  if {$direction eq "in"} {
    set ends [find_timing_paths -from [get_ports $ports] -path_delay $delay -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $ports] -path_delay $delay -group_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      if {$direction eq "in"} {
        set port [get_full_name [get_property $end startpoint]]
      } else {
        set port [get_full_name [get_property $end endpoint]]
      }
      set worst [list $slack $port]
    }
  }
  return $worst
}

line "Liberty view against the block at %s, by scripts/check_liberty.tcl" $corner
line ""
line "%-12s %s" View $::env(LIBERTY_VIEW)
line "%-12s %s" Block $::env(LIBERTY_BLOCK)
line "%-12s %.1f ps" Tolerance $tolerance
foreach clock {clk pclk} {
  line "%-12s %s, %.1f ps late, %.1f ps early from the %s pin" "$clock ref" [dict get $block ${clock}_reference] \
    [dict get $block ${clock}_late] [dict get $block ${clock}_early] $clock
}
line ""
line "Worst port slack in ps. Block is the final layout as signed off, Model the"
line "same without the shared clock path credit, Liberty the view in the top."
line ""
line "%-15s %-6s %9s %-14s %9s %9s %-14s %9s" Group Check Block Port Model Liberty Port Difference
set found {}
foreach {group direction clock maximum minimum ports} $budgets {
  foreach {check delay} {setup max hold min} {
    lassign [dict get $block $group,$check] signed signed_port
    lassign [dict get $block $group,${check}_model] model model_port
    lassign [worst_slack $direction $ports $delay] liberty liberty_port
    if {$liberty eq ""} {
      fault "$group $check: the view has no constrained path"
      line "%-15s %-6s %9.2f %-14s %9.2f %9s" $group $check $signed $signed_port $model -
      continue
    }
    set difference [expr {$liberty - $model}]
    line "%-15s %-6s %9.2f %-14s %9.2f %9.2f %-14s %+9.2f" $group $check $signed $signed_port $model \
      $liberty $liberty_port $difference
    if {abs($difference) > $tolerance} {
      fault [format "%s %s: Liberty %.2f ps against %.2f ps in the block" $group $check $liberty $model]
    }
    dict set found $group,$check $liberty
  }
}

# What the neighbour must hold: the least input delay at the stream inputs,
# from the rising edge at the lane's clock pin, that still meets hold
if {[dict exists $found stream_inputs,hold]} {
  line ""
  line "Stream inputs meet hold with an input delay of at least %.1f ps from the clk pin." \
    [expr {[dict get $block clk_early] - [dict get $found stream_inputs,hold]}]
}

finish
