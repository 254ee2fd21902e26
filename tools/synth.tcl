# ----------------------------------------------------------------------------
# synth.tcl  Lane synthesis at the slow corner
# ----------------------------------------------------------------------------

lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out
set_thread_count 8

# Libraries, standard cells first and macros last
set libs $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $libs/$macro.lib
}

# Cells
# DFFHQx4 is barred because it has no scan twin, and every flop is swapped for SDFH in the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
unset_dont_use {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers
# Keeping equal registers holds the stall copies of u_ctrl, one per floorplan region.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Synchronizers stay modules, so that layout can keep their stages out of
# the scan chains.
set_keep_hierarchy {thebe_sync* thebe_reset_sync*}

# The area of each unit is measured on a netlist whose cells are grouped by
# module after optimization across the borders, and never used for layout.
if {[info exists env(SYNTH_BY_MODULE)]} {
  set_keep_hierarchy -all -across
}

# Design and constraints
read_rtl -top $top -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates
# An instantiated gate whose enable folds to a constant is only kept under dont_touch.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Inferred gates take the place of enable multiplexers. Their test enable is
# left tied low here and moved to test_mode in the layout's floorplan step.
# The gate and its bank size follow the area per register: ICGx5 on 10 to 32
# registers took 524 um2 off the lane against ICGx1 on banks of six.
#
# The output register and skid buffer stay on the free-running clock, with
# enable multiplexers. Their enables come from res_ready, whose 360 ps input
# delay left 15 gate enables 16.8 ps short at 800 ps, since a gate's enable
# is checked against the gate's own earlier clock.
set_clock_gating -except {u_out.*}

# Build, with the stages and hints of the equivalence check
synthesize -stages $out/stages
write_hints $out/hints
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
if {[info exists env(SYNTH_BY_MODULE)]} {
  report_cell_usage > $out/cells_by_module.txt
}
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# Netlist and constraints
write_netlist $out/$top.v

set in [open $out/$top.v]
set names {}
foreach line [split [read $in] \n] {
  if {[regexp {^\s*thebe_(?:reset_)?sync\S*\s+\\?(\S+)\s*\(} $line -> name]} {
    lappend names $name
  }
}
close $in
set list_out [open $out/synchronizers.txt w]
puts -nonewline $list_out [join [lsort -unique $names] \n]
close $list_out
set in [open $sdc]
set text [read $in]
close $in
set sdc_out [open $out/$top.sdc w]
puts -nonewline $sdc_out [netlist_names $text]
close $sdc_out
