# ----------------------------------------------------------------------------
# macros.tcl  Macro row along the north edge, in data-flow order
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

# Instances of one master, sorted by name, each name matched against the
# patterns in turn so that the roles come in the order given.
proc macros_of {master patterns} {
  set found [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]]
  set ordered {}
  foreach pattern $patterns {
    foreach name $found {
      if {[string match -nocase $pattern $name] && $name ni $ordered} {
        lappend ordered $name
        break
      }
    }
  }
  foreach name $found {
    if {$name ni $ordered} {
      lappend ordered $name
    }
  }
  return $ordered
}

set line_buffers [macros_of fakeram_256x64 {*y0* *y1* *cb* *cr*}]
set residuals    [macros_of fakeregfile_128x64 {u_resid_a* u_resid_b*}]
set subsampled   [macros_of fakeram7_64x256 {*}]
if {[llength $line_buffers] != 4 || [llength $residuals] != 2 || [llength $subsampled] != 1} {
  utl::error FLW 901 "Expected 4, 2 and 1 macros, found $line_buffers, $residuals, $subsampled."
}

# West to east: Y0, Y1, Cb, Cr, residual A, residual B, subsampled luma.
# Pins sit on a macro's west edge in R0, so each MY macro faces the R0 macro
# east of it across an access channel, and pairs stand back to back.
set row [concat $line_buffers $residuals $subsampled]
set orientations {MY R0 MY R0 MY R0 R0}
set channel $::env(MACRO_CHANNEL)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set back_to_back [expr {2 * $halo_x}]

# ----------------------------------------------------------------------------
# Row width and start
# ----------------------------------------------------------------------------

set width 0.0
set gaps {}
foreach name $row orientation $orientations next [lrange $orientations 1 end] {
  set master [[$block findInst $name] getMaster]
  set width [expr {$width + double([$master getWidth]) / $dbu}]
  if {$next eq ""} {
    lappend gaps 0.0
  } elseif {$orientation eq "MY" || $next eq "R0"} {
    lappend gaps $channel
  } else {
    lappend gaps $back_to_back
  }
}
set width [expr {$width + [tcl::mathop::+ {*}$gaps]}]
set x [expr {($core_lx + $core_ux - $width) / 2.0}]
puts [format "Macro row: %.2f um, from x = %.2f" $width $x]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Vertical track positions of M3 and M5, in database units
proc track_positions {layer_name} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  return [$grid getGridX]
}
set ::m3_tracks [track_positions M3]
set ::m5_tracks [track_positions M5]

# A west-facing pin edge goes on an M5 track with no M3 track inside the pin.
# With a via track inside the 24 nm pin, the via's M4 landing reached the
# macro's supply pins 48 nm in, and the router left shorts along the whole
# edge of residual buffer B.
proc pin_edge_on_track {x pin_width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set start [expr {round($x * $dbu)}]
  set width [expr {round($pin_width * $dbu)}]
  foreach edge $::m5_tracks {
    if {$edge < $start} continue
    set last [lsearch -integer -sorted -bisect $::m3_tracks $edge]
    set next [lindex $::m3_tracks [expr {$last + 1}]]
    if {$next eq "" || $next > $edge + $width} {
      return [expr {double($edge) / $dbu}]
    }
  }
  utl::error FLW 914 "No track position for a macro pin edge east of $x."
}

# Tops are flush with the core's north edge, and each macro keeps its halo.
set m4 [[ord::get_db_tech] findLayer M4]
set track_pitch [expr {double([$m4 getPitch]) / $dbu}]
set pin_width [expr {double([$m4 getWidth]) / $dbu}]
foreach name $row orientation $orientations gap $gaps {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {$orientation eq "R0"} {
    set x [pin_edge_on_track $x $pin_width]
  }
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  # Placement snaps the pins onto M4 tracks, which can lift the top past the
  # core, so the macro steps down a track at a time until it fits.
  set y [expr {$core_uy - $macro_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  while {[[$inst getBBox] yMax] > [$core yMax]} {
    set y [expr {$y - $track_pitch}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
  set halo_dbu [expr {round($halo_x * $dbu)}]
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  set x [expr {$x + $macro_width + $gap}]
}
