# ----------------------------------------------------------------------------
# channels.tcl  Placement blockage in the register files' channel
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Register files, west to east
# ----------------------------------------------------------------------------

set register_files [lmap inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  set inst
}]
set register_files [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $register_files]
if {[llength $register_files] != 2} {
  utl::error FLW 902 "Expected 2 register files, found [llength $register_files]."
}
lassign $register_files west east

# ----------------------------------------------------------------------------
# Soft blockage over the shared channel
# ----------------------------------------------------------------------------

# A register file is 8.4 um wide, so the global placer took the channels on
# both sides of the east one for one neighbourhood, and its nets crossed the
# macro on M6 alone. The blockage keeps the global placer out of the channel
# between the two register files, which then carries their pin wiring. Cells
# that later steps add or legalize may still go there.
set x0 [[$west getBBox] xMax]
set x1 [[$east getBBox] xMin]
set y0 [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
set y1 [$core yMax]
set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$blockage setSoft

puts [format "Channel blockage: x %.2f to %.2f um, y %.2f to %.2f um" \
  [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
  [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
