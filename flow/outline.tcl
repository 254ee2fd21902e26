# ----------------------------------------------------------------------------
# outline.tcl  Die and core from the synthesized cell area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Flops are costed as the SDFH cells that replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $::env(START_UTILIZATION)}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {$core_height * $::env(CORE_ASPECT)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# The margin holds the pins and whole rows and sites.
set margin_x [expr {40 * $site_width}]
set margin_y [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.1f um2 (%d flops as SDFH), macros %.1f um2" $cell_area $flops $macro_area]
puts [format "Outline: core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height]
