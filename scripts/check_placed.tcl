# ----------------------------------------------------------------------------
# check_placed.tcl  Placed layout: constraints, macros and supplies
# ----------------------------------------------------------------------------

set faults 0

proc fault {text} {
  puts "FAULT $text"
  incr ::faults
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CHECK_LIBS) {
  read_liberty $liberty
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Every object query of the SDC is counted while the file is read, so a name
# that has gone from the netlist fails here instead of dropping its
# constraint without a trace.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ${query}_unchecked
  proc $query {args} [string map [list QUERY $query] {
    set found [QUERY_unchecked {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ${query}_unchecked $query
}
foreach query $unmatched {
  fault "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# The check returns 1 when it finds nothing.
if {![check_setup -unconstrained_endpoints -verbose]} {
  fault "unconstrained endpoints, listed above"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED FIRM}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name reaches outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  fault "placement is not legal: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  fault "[llength $unconnected] supply pins are not connected: [lrange $unconnected 0 9]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fault "supply net [$net getName] is not connected throughout: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "placed check [file tail $::env(CHECK_SDC)]: $faults faults, [llength $macros] macros"
if {$faults > 0} {
  exit 1
}
