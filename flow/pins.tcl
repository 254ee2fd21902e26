# ----------------------------------------------------------------------------
# pins.tcl  Port pins from the pin-order file
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

set south {}
set west {}
set in [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $in] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge name
  lappend $edge $name
}
close $in

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Pin centres go on the routing tracks of their layer.
proc on_track {layer value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set index [expr {round(($value * $dbu - $first) / double($pitch))}]
  return [expr {double($first + $index * $pitch) / $dbu}]
}

# ----------------------------------------------------------------------------
# South edge, streams in the controller's order
# ----------------------------------------------------------------------------

# The streams spread over the whole edge, 10 um in from each corner.
set south_lo [expr {$die_lx + 10.0}]
set south_hi [expr {$die_ux - 10.0}]
set step [expr {($south_hi - $south_lo) / ([llength $south] - 1)}]
set index 0
foreach name $south {
  set x [on_track M5 [expr {$south_lo + $index * $step}]]
  place_pin -pin_name $name -layer M5 -location [list $x $die_ly] -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------------
# West edge, clock in the middle
# ----------------------------------------------------------------------------

# Pins below the clock spread over the lower half of the edge and those
# above it over the upper half, so the clock enters at the middle.
set clock_at [lsearch -exact $west clk]
set middle [expr {($die_ly + $die_uy) / 2.0}]
set below [lrange $west 0 [expr {$clock_at - 1}]]
set above [lrange $west [expr {$clock_at + 1}] end]

place_pin -pin_name clk -layer M4 -location [list $die_lx [on_track M4 $middle]] -force_to_die_boundary

set low [expr {$die_ly + 5.0}]
set high [expr {$middle - 3.0}]
set step [expr {($high - $low) / max(1, [llength $below] - 1)}]
set index 0
foreach name $below {
  set y [on_track M4 [expr {$low + $index * $step}]]
  place_pin -pin_name $name -layer M4 -location [list $die_lx $y] -force_to_die_boundary
  incr index
}

set low [expr {$middle + 3.0}]
set high [expr {$die_uy - 5.0}]
set step [expr {($high - $low) / max(1, [llength $above] - 1)}]
set index 0
foreach name $above {
  set y [on_track M4 [expr {$low + $index * $step}]]
  place_pin -pin_name $name -layer M4 -location [list $die_lx $y] -force_to_die_boundary
  incr index
}
