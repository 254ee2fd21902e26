# ----------------------------------------------------------------------------
# hold_recovery.tcl  Hold buffers that routing made unnecessary
# ----------------------------------------------------------------------------

# Run from the routed repair when HOLD_RECOVERY_MARGIN is set, in ps.
# Hold repair before routing pads paths against estimated wires. Once they
# are routed and extracted, many paths carry more delay than the estimate,
# and a buffer whose path keeps the hold margin without it is taken out.
# A buffer stays if its driver or its own output is near setup, since its
# loads then fall on the driver.
set hold_margin $::env(HOLD_RECOVERY_MARGIN)
set setup_guard 20.0

proc pin_of_cell {cell direction} {
  lindex [get_pins -of_objects $cell -filter "direction == $direction"] 0
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Hold slack left on the buffer's paths without it, and setup slack at its
# driver and output
proc hold_spare {cell} {
  set input [pin_of_cell $cell input]
  set output [pin_of_cell $cell output]
  set hold [get_property $output slack_min]
  set setup [get_property $output slack_max]
  if {![finite $hold] || ![finite $setup]} {
    return ""
  }
  set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {![llength $driver]} {
    return ""
  }
  set driver_setup [get_property [lindex $driver 0] slack_max]
  if {![finite $driver_setup]} {
    set driver_setup $setup
  }
  list [expr {$hold - $delay}] [expr {min($setup, $driver_setup)}]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Buffers in series share their paths, so a round takes at most one of each
# chain and the timing is brought up to date before the next round.
set before [llength [get_cells -quiet hold*]]
set removed 0
for {set round 1} {$round <= 4} {incr round} {
  set chosen {}
  set taken {}
  foreach cell [get_cells -quiet hold*] {
    set spare [hold_spare $cell]
    if {$spare eq ""} {
      continue
    }
    lassign $spare hold setup
    if {$hold < $hold_margin || $setup < $setup_guard} {
      continue
    }
    set neighbours {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell]]] {
      lappend neighbours [get_full_name [get_property $pin instance]]
    }
    set chained 0
    foreach name $neighbours {
      if {[dict exists $taken $name]} {
        set chained 1
      }
    }
    if {$chained} {
      continue
    }
    dict set taken [get_full_name $cell] 1
    lappend chosen $cell
  }
  if {![llength $chosen]} {
    break
  }
  # remove_buffers without a name strips every buffer, so each call names one.
  foreach cell $chosen {
    set name [get_full_name $cell]
    if {$name eq "" || [catch {remove_buffers [get_cells $name]}]} {
      continue
    }
    incr removed
  }
  puts "Hold recovery round $round: [llength $chosen] buffers chosen"
}
puts "Hold recovery: $removed of $before hold buffers taken out, margin $hold_margin ps"
