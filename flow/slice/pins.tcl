# SOUTH EDGE PINS
# M5 straps of the power grid rise from the core's south edge, so M5 pins keep 0.1 um clear
# of each pair of straps, whose offset gives the first strap's centre, and the router
# reaches each pin straight from the north.
set strap_spans {}
set strap_width [dict get $m5_strap width]
set strap_step [expr {$strap_width + [dict get $m5_strap spacing]}]
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
for {set x [expr {$core_x0 + [dict get $m5_strap offset]}]} {$x < $die_width} {set x [expr {$x + [dict get $m5_strap pitch]}]} {
  lappend strap_spans [list [expr {$x - $strap_width / 2 - 0.1}] [expr {$x + $strap_step + $strap_width / 2 + 0.1}]]
}
set pin_margin 2.0
place_ordered_pins $pin_file [dict create south [list $pin_margin [expr {$die_width - $pin_margin}]]] \
  $pin_depth [dict create M5 $strap_spans]
