# RELAY STAGES
# The slice ports' relay registers carry requests and responses across the band, one plain
# register a stage. Left to itself, the placer puts a chain's relays next to one of its ends,
# so that a single hop runs 450 to 700 um (run top-route-5). After the first placement each
# relay is held to a strip at its share of the way between the cells before and after its
# chain, so that every hop is about as long as the others. Relays whose strips meet share a
# region.
proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}
}

proc relay_driver {inst} {
  set input [$inst findITerm D]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  foreach pin [[$input getNet] getITerms] {
    if {![$pin isOutputSignal]} continue
    set driver [$pin getInst]
    if {[is_flop $driver]} { return $driver }
    if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} { return "" }
    set through [$driver findITerm A]
    if {$through eq "NULL" || [$through getNet] eq "NULL"} { return "" }
    foreach source [[$through getNet] getITerms] {
      if {[$source isOutputSignal] && [is_flop [$source getInst]]} { return [$source getInst] }
    }
  }
  return ""
}

proc center_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# The loads of a register's output, through inverters and buffers, other than the given ones.
proc load_x {inst skip} {
  set sum 0.0
  set count 0
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
  }
  for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set load [$pin getInst]
        if {[dict exists $skip $load]} continue
        if {![is_flop $load] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
          continue
        }
        set sum [expr {$sum + [center_x $load]}]
        incr count
      }
    }
    set nets $next
  }
  if {$count == 0} { return "" }
  expr {$sum / $count}
}

proc hold_relays_between_ends {strip_width fill} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # The strips end below the slice port regions.
  set strip_top [$core yMax]
  foreach region [$block getRegions] {
    if {![string match slice_port_* [$region getName]]} continue
    foreach box [$region getBoundaries] { set strip_top [expr {min($strip_top, [$box yMin])}] }
  }

  # Relays: port registers outside every region that a register drives, directly or through
  # an inverter or a buffer.
  set previous {}
  set following {}
  foreach inst [$block getInsts] {
    if {![regexp {^g_slice\\?\[\d+\\?\]\.u_port\.} [$inst getName]] || ![is_flop $inst]} continue
    if {[$inst getGroup] ne "NULL"} continue
    set driver [relay_driver $inst]
    if {$driver eq ""} continue
    dict set previous $inst $driver
    dict lappend following $driver $inst
  }

  # Chains: runs of relays, each with one relay after it at most.
  set bins {}
  set held 0
  foreach first [dict keys $previous] {
    set before [dict get $previous $first]
    if {[dict exists $previous $before]} continue
    set chain [list $first]
    while {[dict exists $following [lindex $chain end]]} {
      set next [dict get $following [lindex $chain end]]
      if {[llength $next] != 1 || ![dict exists $previous $next]} break
      lappend chain $next
    }
    set skip {}
    foreach relay $chain { dict set skip $relay 1 }
    set end_x [load_x [lindex $chain end] $skip]
    if {$end_x eq ""} continue
    set start_x [center_x $before]
    set hops [expr {[llength $chain] + 1}]
    set step 0
    foreach relay $chain {
      incr step
      set x [expr {$start_x + ($end_x - $start_x) * $step / double($hops)}]
      set bin [expr {int($x / ($strip_width * $units))}]
      dict lappend bins $bin $relay
      incr held
    }
  }

  # Regions are closed to other cells, so each holds a box just large enough for its relays at
  # the given fill, around their mean height after the first placement.
  set row [expr {round($::row_height * $units)}]
  foreach bin [dict keys $bins] {
    set relays [dict get $bins $bin]
    set area 0.0
    set y 0.0
    foreach relay $relays {
      set area [expr {$area + [cell_area $relay]}]
      set y [expr {$y + ([[$relay getBBox] yMin] + [[$relay getBBox] yMax]) / 2.0}]
    }
    set x0 [expr {max([$core xMin], $bin * round($strip_width * $units))}]
    set x1 [expr {min([$core xMax], ($bin + 1) * round($strip_width * $units))}]
    set rows [expr {int(ceil($area / $fill / (($x1 - $x0) / double($units)) / $::row_height))}]
    set y0 [expr {round($y / [llength $relays]) - $rows * $row / 2}]
    set y0 [expr {[$core yMin] + max(0, ($y0 - [$core yMin]) / $row) * $row}]
    set y0 [expr {min($y0, [$core yMin] + ($strip_top - [$core yMin]) / $row * $row - $rows * $row)}]
    set region [odb::dbRegion_create $block relays_$bin]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 [expr {$y0 + $rows * $row}]
    set group [odb::dbGroup_create $region relays_$bin]
    foreach relay $relays { $group addInst $relay }
  }
  puts [format "relays: %d relay registers held in %d strips of %.0f um" $held [dict size $bins] $strip_width]
}
