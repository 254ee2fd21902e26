# ----------------------------------------------------------------------------
# scan_swap.tcl  Scan flops swapped in, clock gates opened in test
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------

# Stages of thebe_sync and thebe_reset_sync stay plain flops, so that no
# chain starts or ends on a synchronizer and reset release stays clean.
set synchronizers {}
set in [open $::env(SYNCHRONIZER_LIST)]
foreach line [split [read $in] \n] {
  if {[string trim $line] ne ""} {
    lappend synchronizers [string trim $line]
  }
}
close $in

proc in_synchronizer {name synchronizers} {
  foreach prefix $synchronizers {
    if {[string first $prefix/ $name] == 0 || [string first $prefix. $name] == 0} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} $master_name -> kind vt]} {
    continue
  }
  if {[in_synchronizer $name $synchronizers]} {
    lappend excluded [list $name $master_name synchronizer]
    continue
  }
  if {![regexp {^DFFHQNx(\d)$} $kind -> drive]} {
    lappend excluded [list $name $master_name "no scan twin"]
    continue
  }

  # The new cell takes the old name and the same data, clock and output nets.
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan [odb::dbInst_create $block $scan_master ${name}__scan]
  odb::dbInst_destroy $inst
  $scan rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low. Each one is
# moved to test_mode, so that scan shift clocks every flop.
set test_mode [[$block findBTerm test_mode] getNet]
set opened 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $test_mode} {
    continue
  }
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] $net
  }
  $pin disconnect
  $pin connect $test_mode
  incr opened
}

# Tie cells left without a load go with their nets.
dict for {name net} $old_nets {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] || [llength [$net getBTerms]]} {
    continue
  }
  if {[lsearch -not -glob [lmap inst $drivers {[$inst getMaster] getName}] TIE*] >= 0} {
    continue
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set out [open $::env(REPORTS_DIR)/scan_excluded.txt w]
puts $out "# Flops left out of the scan chains: instance, cell, reason"
foreach entry [lsort -index 0 $excluded] {
  puts $out [join $entry "\t"]
}
close $out
puts "Scan swap: $swapped flops to SDFH, [llength $excluded] left out, $opened clock gates on test_mode"
