# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Scan flops and their clock domains
# ----------------------------------------------------------------------------

# The clock port behind a pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input ""
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {CLK A}} {
        set input $other
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain ni {clk pclk}} {
    utl::error FLW 902 "Scan flop [$inst getName] is clocked from '$domain'."
  }
  lappend flops [list $inst $x $y $domain [[[$inst findITerm CLK] getNet] getName]]
}

# ----------------------------------------------------------------------------
# Chains by location and clock net
# ----------------------------------------------------------------------------

# Nearest flop not yet taken, from the grid of all flops or of one clock net
# (prefix), within a limit in dbu
proc nearest_flop {prefix x y limit} {
  upvar #0 scan_cells cells
  set size $::scan_cell_size
  set cx [expr {$x / $size}]
  set cy [expr {$y / $size}]
  set best ""
  set best_distance $limit
  for {set ring 0} {$ring <= $::scan_rings && ($ring - 1) * $size <= $best_distance} {incr ring} {
    for {set i [expr {$cx - $ring}]} {$i <= $cx + $ring} {incr i} {
      if {abs($i - $cx) == $ring} {
        set rows {}
        for {set j [expr {$cy - $ring}]} {$j <= $cy + $ring} {incr j} {
          lappend rows $j
        }
      } else {
        set rows [list [expr {$cy - $ring}] [expr {$cy + $ring}]]
      }
      foreach j $rows {
        if {![info exists cells($prefix$i,$j)]} {
          continue
        }
        foreach flop $cells($prefix$i,$j) {
          set distance [expr {abs($::scan_x($flop) - $x) + abs($::scan_y($flop) - $y)}]
          if {$distance < $best_distance || ($best eq "" && $distance == $best_distance)} {
            set best $flop
            set best_distance $distance
          }
        }
      }
    }
  }
  list $best $best_distance
}

proc take_flop {flop} {
  upvar #0 scan_cells cells
  set size $::scan_cell_size
  set key [expr {$::scan_x($flop) / $size}],[expr {$::scan_y($flop) / $size}]
  foreach prefix [list {} $::scan_net($flop),] {
    set at [lsearch -exact $cells($prefix$key) $flop]
    set cells($prefix$key) [lreplace $cells($prefix$key) $at $at]
    if {![llength $cells($prefix$key)]} {
      unset cells($prefix$key)
    }
  }
}

# Flops are cut by height into equal bands, one chain each. Each band is
# walked from its west-most flop, always to the nearest flop not yet taken,
# but a flop on the same clock net as the last one goes first unless it lies
# more than 10 um further. Neighbours behind different clock gates see the
# skew between the gates, and when chains followed location alone their
# shift paths took about 9,600 hold buffers.
global scan_cells scan_x scan_y scan_net scan_cell_size scan_rings
set scan_cell_size [expr {3 * $dbu}]
set gate_penalty [expr {10 * $dbu}]
set die [$block getDieArea]
set scan_rings [expr {max([$die dx], [$die dy]) / $scan_cell_size + 1}]

set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set order {}
set net_changes 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {($total * $chain) / $chains}]
  set last [expr {($total * ($chain + 1)) / $chains - 1}]
  set band [lsort -integer -index 1 [lrange $flops $first $last]]

  array unset scan_cells
  array unset scan_x
  array unset scan_y
  array unset scan_net
  set index 0
  foreach flop $band {
    lassign $flop inst x y domain net
    set scan_x($index) $x
    set scan_y($index) $y
    set scan_net($index) $net
    set key [expr {$x / $scan_cell_size}],[expr {$y / $scan_cell_size}]
    lappend scan_cells($key) $index
    lappend scan_cells($scan_net($index),$key) $index
    incr index
  }

  set current 0
  take_flop $current
  set walk [list [lindex $band $current]]
  for {set step 1} {$step < [llength $band]} {incr step} {
    lassign [nearest_flop {} $scan_x($current) $scan_y($current) inf] any any_distance
    lassign [nearest_flop $scan_net($current), $scan_x($current) $scan_y($current) \
      [expr {$any_distance + $gate_penalty}]] same same_distance
    if {$same ne ""} {
      set next $same
    } else {
      set next $any
      incr net_changes
    }
    take_flop $next
    lappend walk [lindex $band $next]
    set current $next
  }

  # APB flops lead their chain, so a chain changes clock at most once.
  set apb [lsearch -all -inline -index 3 $walk pclk]
  set core [lsearch -all -inline -index 3 $walk clk]
  lappend order [concat $apb $core]
}
puts "Scan order: $net_changes links between flops on different clock nets"

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain, position, instance, clock"
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set walk [lindex $order $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_domain ""
  set position 0
  foreach flop $walk {
    lassign $flop inst x y domain

    # A chain crosses from pclk to clk flops only through a lockup latch,
    # clocked by the pclk flop before it and open while that clock is low.
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [new_cell DLLx1_ASAP7_75t_R scan_lockup_$chain $x $y]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous
      puts $report "$chain\t-\tscan_lockup_$chain\t$previous_domain"
      incr lockups
    }

    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set previous_inst $inst
    set previous_domain $domain
    puts $report "$chain\t$position\t[$inst getName]\t$domain"
    incr position
  }

  # The scan outputs share the net of the tie that held them low, so each
  # port moves to a net of its own, driven by a buffer from the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  set port_net [odb::dbNet_create $block scan_out_$chain]
  $port connect $port_net

  # The tie net keeps other constant loads, and a netlist written from the
  # layout would read its old name as the port itself, with two drivers.
  if {$tie_net ne "NULL" && [string match "scan_out*" [$tie_net getName]]} {
    $tie_net rename scan_tie_$chain
  }
  set buffer [new_cell BUFx2_ASAP7_75t_R scan_out_buffer_$chain $x $y]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  puts [format "Scan chain %d: %d flops" $chain [llength $walk]]
}
close $report

# ----------------------------------------------------------------------------
# Dangling ties
# ----------------------------------------------------------------------------

# Buffers and ties whose outputs now drive nothing are removed.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
puts "Scan stitch: $total flops in $chains chains, $lockups lockup latches"

# The lockup latches and scan-output buffers made here join the supply nets
# like every other cell.
global_connect
