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
  lappend flops [list $inst $x $y $domain]
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Flops are cut by height into equal bands, one chain each, and every band
# is walked in strips of about two rows, east and back west, so each chain
# starts and ends near the scan pins on the west edge.
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set strip_height [expr {round(0.54 * $dbu)}]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {($total * $chain) / $chains}]
  set last [expr {($total * ($chain + 1)) / $chains - 1}]
  set band [lrange $flops $first $last]
  set band_ly [lindex $band 0 2]
  set band_uy [lindex $band end 2]
  set strips [expr {max(2, 2 * round(($band_uy - $band_ly) / (2.0 * $strip_height)))}]
  set strip_of {}
  foreach flop $band {
    set strip [expr {min($strips - 1, int(($strips * ([lindex $flop 2] - $band_ly)) / max(1, $band_uy - $band_ly + 1)))}]
    dict lappend strip_of $strip $flop
  }
  set walk {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    if {![dict exists $strip_of $strip]} {
      continue
    }
    if {$strip % 2 == 0} {
      lappend walk {*}[lsort -integer -index 1 [dict get $strip_of $strip]]
    } else {
      lappend walk {*}[lsort -integer -decreasing -index 1 [dict get $strip_of $strip]]
    }
  }

  # APB flops lead their chain, so a chain changes clock at most once.
  set apb [lsearch -all -inline -index 3 $walk pclk]
  set core [lsearch -all -inline -index 3 $walk clk]
  lappend order [concat $apb $core]
}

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
