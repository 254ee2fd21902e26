# ----------------------------------------------------------------------------
# port_slack.tcl  Port slack and clock reference of the final layout
# ----------------------------------------------------------------------------

# The controller's port groups as the functional constraints budget them
set groups {
  stream_inputs  {in  {blk_valid blk_data[*] res_ready}}
  stream_outputs {out {blk_ready res_valid res_data[*]}}
  hold           {in  {hold}}
  apb_inputs     {in  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}}
  apb_outputs    {out {apb_prdata[*] apb_pready apb_pslverr}}
}

foreach name {SLACK_CORNER SLACK_DATABASE SLACK_LIBS SLACK_SPEF SLACK_SDC SLACK_TABLE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
set corner $::env(SLACK_CORNER)
foreach path [list $::env(SLACK_DATABASE) $::env(SLACK_SPEF) $::env(SLACK_SDC) {*}$::env(SLACK_LIBS)] {
  if {![file isfile $path]} {
    error "$path cannot be read"
  }
}

# A session holds one corner, so a kit library of another corner is refused.
foreach path $::env(SLACK_LIBS) {
  if {[string match asap7sc7p5t_* [file tail $path]] && ![string match *_${corner}_* [file tail $path]]} {
    error "[file tail $path] is not a $corner library"
  }
}

# ----------------------------------------------------------------------------
# Layout, libraries, parasitics and constraints
# ----------------------------------------------------------------------------

read_db $::env(SLACK_DATABASE)
foreach path $::env(SLACK_LIBS) {
  read_liberty $path
}

# The parasitics are read before the constraints, so that the budgets count
# from the register nearest the mean arrival of the extracted tree, and once
# more after them, because a load set after read_spef is timed wrongly until
# the file is read again.
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

# ----------------------------------------------------------------------------
# Clock reference
# ----------------------------------------------------------------------------

# The budgets count from the reference register that the constraints chose.
# Its arrival is given from the pin that the clock port drives, so that it is
# the insertion delay inside the block, without the port's own driver.
set figures {}
foreach clock {clk pclk} {
  set reference [lindex [at_mean_arrival $clock] 3]
  if {$reference eq ""} {
    error "$clock has no reference register"
  }
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
  if {[llength $loads] != 1} {
    error "the $clock port drives [llength $loads] pins, not one"
  }
  set entry [lindex $loads 0]
  dict set figures ${clock}_reference [get_full_name $reference]
  dict set figures ${clock}_late [expr {[get_property $reference arrival_max_rise] - [get_property $entry arrival_max_rise]}]
  dict set figures ${clock}_early [expr {[get_property $reference arrival_min_rise] - [get_property $entry arrival_min_rise]}]
  dict set figures ${clock}_mean [mean_clock_arrival $clock]
}

# ----------------------------------------------------------------------------
# Worst slack by group
# ----------------------------------------------------------------------------

# Each group is timed as signed off, and again without the credit for the
# clock path that launch and capture share inside the block, which a timing
# model cannot carry.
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
  if {$worst eq ""} {
    error "no constrained $delay path at the ports $ports"
  }
  return $worst
}

foreach {crpr suffix} {1 "" 0 _model} {
  set ::sta_crpr_enabled $crpr
  dict for {group spec} $groups {
    lassign $spec direction ports
    dict set figures $group,setup$suffix [worst_slack $direction $ports max]
    dict set figures $group,hold$suffix [worst_slack $direction $ports min]
  }
}
set ::sta_crpr_enabled 1

set out [open $::env(SLACK_TABLE) w]
puts $out "corner $corner"
dict for {key value} $figures {
  puts $out [list $key $value]
}
close $out
puts "port slack at $corner written to $::env(SLACK_TABLE)"
