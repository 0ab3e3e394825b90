# Revision B fixes the port registers where revision A's final layout has them, in the same
# sizes and orientations.
proc fix_frozen_registers {registers} {
  set block [ord::get_db_block]
  foreach register $registers {
    lassign $register name master x y orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "frozen: no register $name in this netlist" }
    if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  puts "frozen: [llength $registers] port registers fixed at their places in revision A"
}

# Revision B's first places are revision A's. Cells at or above from_y (um) come down by shift
# (um), as the north edge does, and a place outside the core stops the flow.
proc place_as_frozen {places from_y shift} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set placed 0
  foreach place $places {
    lassign $place name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed]} continue
    if {$y >= round($from_y * $units)} { set y [expr {$y - round($shift * $units)}] }
    if {$y < [$core yMin] || $y + [[$inst getMaster] getHeight] > [$core yMax]} {
      error "frozen: $name at y [expr {$y / $units}] um lies outside revision B's core"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr placed
  }
  puts "frozen: $placed cells start at their places in revision A"
}
