# BAND, NORTH AND SOUTH PINS
# West and east pins stay within the band. M5 pins on the south edge keep clear of the band's
# M5 straps.
set strap_spans {}
set strap_width [dict get $m5_strap width]
set strap_step [expr {$strap_width + [dict get $m5_strap spacing]}]
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
for {set x [expr {$core_x0 + [dict get $m5_strap offset]}]} {$x < $die_width} {set x [expr {$x + [dict get $m5_strap pitch]}]} {
  lappend strap_spans [list [expr {$x - $strap_width / 2 - 0.1}] [expr {$x + $strap_step + $strap_width / 2 + 0.1}]]
}
place_ordered_pins $pin_file [dict create west $band_pin_span east $band_pin_span \
  north $north_pin_span south $south_pin_span] $pin_depth [dict create M5 $strap_spans]
