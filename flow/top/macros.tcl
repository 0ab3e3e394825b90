set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / $units}]
set core_y1 [expr {[$core yMax] / $units}]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    regexp {\[(\d+)} [$inst getName] -> index
    lappend found [list [expr {[info exists index] ? $index : 0}] [$inst getName] $inst]
    unset -nocomplain index
  }
  return [lsort -integer -index 0 [lsort -index 1 $found]]
}

# SLICES
# Slices stand in index order along the north edge, their south pins over their own port
# registers in the band. Their origins sit on the 0.144 um grid that the M3 and M5 tracks of
# both levels share, so the slices' pins lie on the top's tracks.
set slices [instances_of $slice_master]
if {[llength $slices] != $slice_count} {
  error "macros: found [llength $slices] slices, the floorplan has places for $slice_count"
}
set master [[lindex $slices 0 2] getMaster]
set slice_width [expr {[$master getWidth] / $units}]
set slice_height [expr {[$master getHeight] / $units}]
set channel [expr {($die_width - $slice_count * $slice_width) / ($slice_count + 1)}]
set slice_y [expr {floor(($core_y1 - $north_strip_rows * $row_height - $slice_height) / $row_height) * $row_height}]
set track_grid 0.144
foreach slice $slices {
  set x [expr {$channel + [lindex $slice 0] * ($slice_width + $channel)}]
  set x [expr {round($x / $track_grid) * $track_grid}]
  place_macro -macro_name [lindex $slice 1] -location [list $x $slice_y] -orientation R0 -exact
  [lindex $slice 2] setPlacementStatus FIRM
}
puts [format "macros: slices at y %.2f um with channels of %.2f um" $slice_y $channel]

# CONTEXT MACROS
# The two halves of the context table face each other across a channel near the east end of
# the band, so that the descriptor unit reads both over short wires. They block M2 to M4 over
# two thirds of the band's height, and in the middle of the band, where the slices' buses
# cross, the global route overflowed beside them (run top-route-1). The east end carries the
# fewest of those buses.
set contexts [instances_of $context_master]
if {[llength $contexts] != 2} {
  error "macros: found [llength $contexts] context macros, the floorplan has places for 2"
}
set master [[lindex $contexts 0 2] getMaster]
set context_width [expr {[$master getWidth] / $units}]
set middle [expr {$die_width - $context_from_east}]
set places [list [list [expr {$middle - $context_channel / 2 - $context_width}] MY] \
  [list [expr {$middle + $context_channel / 2}] R0]]
foreach context $contexts place $places {
  lassign $place x orientation
  set x [expr {round($x / $track_grid) * $track_grid}]
  place_macro -macro_name [lindex $context 1] -location [list $x $context_y] -orientation $orientation -exact
  [lindex $context 2] setPlacementStatus FIRM
}
