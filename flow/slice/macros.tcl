# BANK MACROS
# Two rows of four, in two facing pairs a row with the pairs back to back. The macro's pins
# are on its west edge in R0, so the orientations turn every pin edge to its pair's channel,
# and the north row is flipped so that address and control pins face the slice's middle.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $units}]
set core_y0 [expr {[$core yMin] / $units}]
set core_x1 [expr {[$core xMax] / $units}]
set core_y1 [expr {[$core yMax] / $units}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $macro_masters 0]} continue
  regexp {\[(\d+)} [$inst getName] -> index
  lappend banks [list $index [$inst getName] $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  error "macros: found [llength $banks] bank macros, the floorplan has places for 8"
}

set master [[lindex $banks 0 2] getMaster]
set macro_width [expr {[$master getWidth] / $units}]
set macro_height [expr {[$master getHeight] / $units}]
set channel [expr {($core_x1 - $core_x0 - 4 * $macro_width) / 2}]
set columns [list $core_x0 [expr {$core_x0 + $macro_width + $channel}] \
  [expr {$core_x0 + 2 * $macro_width + $channel}] [expr {$core_x1 - $macro_width}]]
set south_y [expr {$core_y0 + $south_strip_rows * $row_height}]
set north_y [expr {$south_y + $macro_height}]
# The north row and its halo must end under revision B's last row.
set north_limit [expr {$core_y0 + $revision_b_rows * $row_height - $macro_halo}]
if {$north_y + $macro_height > $north_limit + 1e-6} {
  error "macros: north row reaches [expr {$north_y + $macro_height}] um, above the keep-out at $north_limit um"
}

# M4 TRACKS
# The macro's pins are M4 stubs on its pin edge, which the router reaches only along an M4
# track, so each row is lowered to the nearest place that puts its pins on the tracks. Rows
# that no longer abut must then stand apart by the spacing of wide M4, since the macros' M4
# obstructions face each other. The south row comes down by a track and a half; the flipped
# north row is on the tracks already.
set m4 [[$block getTech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set pin_y ""
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} { set pin_y [expr {([$box yMin] + [$box yMax]) / 2}] }
    }
  }
  if {$pin_y ne ""} break
}
if {$pin_y eq ""} { error "macros: [$master getName] has no signal pin on M4" }
proc on_tracks {y pin_offset} {
  global units track_origin track_step
  set y_units [expr {round($y * $units)}]
  set off [expr {($y_units + $pin_offset - $track_origin) % $track_step}]
  expr {($y_units - $off) / $units}
}
set south_y [on_tracks $south_y $pin_y]
set north_y [on_tracks $north_y [expr {[$master getHeight] - $pin_y}]]
set wide_spacing [expr {[$m4 getSpacing [$master getWidth] [$master getHeight]] / $units}]
while {1} {
  set gap [expr {$north_y - $south_y - $macro_height}]
  if {$gap < 1e-6 || $gap > $wide_spacing - 1e-6} break
  set south_y [expr {$south_y - $track_step / $units}]
}
puts [format "macros: channels %.2f um, rows at %.3f and %.3f um, keep-out above %.2f um" \
  $channel $south_y $north_y $north_limit]

set places {}
foreach column $columns orientation {MY R0 MY R0} { lappend places [list $column $south_y $orientation] }
foreach column $columns orientation {R180 MX R180 MX} { lappend places [list $column $north_y $orientation] }
foreach bank $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name [lindex $bank 1] -location [list $x $y] -orientation $orientation -exact
  [lindex $bank 2] setPlacementStatus FIRM
}
