source flow/top/band.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}
}

# Logic that serves the members alone: cells whose every load is a member or a boundary
# instance, traced back from the inputs of both to the first flop, port or macro, so many
# levels deep. Clock gates join like logic, since their loads are the members' clock pins.
# With hold_only, a cell other than a clock gate joins only if it also reads a member, as a
# hold multiplexer does.
proc serving_logic {members boundary depth {hold_only 0}} {
  set frontier [concat [dict keys $members] [dict keys $boundary]]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set net [$input getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        foreach pin [$net getITerms] {
          if {![$pin isOutputSignal]} continue
          set driver [$pin getInst]
          if {[dict exists $members $driver] || [dict exists $boundary $driver]} continue
          if {[is_flop $driver] || [[$driver getMaster] isBlock]} continue
          if {[serves_alone $driver $members $boundary] && (!$hold_only || [$driver findITerm GCLK] ne "NULL" ||
              [reads_member $driver $members])} {
            dict set members $driver 1
            lappend next $driver
          }
        }
      }
    }
    set frontier $next
  }
  return $members
}

proc serves_alone {inst members boundary} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [$load getInst]] && ![dict exists $boundary [$load getInst]]} {
        return 0
      }
    }
  }
  return 1
}

proc reads_member {inst members} {
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    foreach pin [[$input getNet] getITerms] {
      if {[$pin isOutputSignal] && [dict exists $members [$pin getInst]]} { return 1 }
    }
  }
  return 0
}

# Registers whose paths reach one of the instance's pins through logic alone: those that
# drive its inputs and those that its outputs drive.
proc registers_at_pins {inst} {
  set found {}
  set seen [dict create $inst 1]
  set work {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$pin getSigType] ne "SIGNAL"} continue
    lappend work [list $net [expr {[$pin isInputSignal] ? "back" : "forth"}]]
  }
  while {[llength $work]} {
    lassign [lindex $work end] net way
    set work [lrange $work 0 end-1]
    foreach pin [$net getITerms] {
      if {$way eq "back" ? ![$pin isOutputSignal] : ![$pin isInputSignal]} continue
      set cell [$pin getInst]
      if {[dict exists $seen $cell]} continue
      dict set seen $cell 1
      if {[is_flop $cell]} {
        dict set found $cell 1
        continue
      }
      if {[[$cell getMaster] isBlock]} continue
      foreach next [$cell getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [llength [$next_net getBTerms]]} continue
        if {$way eq "back" ? [$next isInputSignal] : [$next isOutputSignal]} { lappend work [list $next_net $way] }
      }
    }
  }
  return $found
}

proc members_area {members} {
  set area 0.0
  foreach inst [dict keys $members] { set area [expr {$area + [cell_area $inst]}] }
  return $area
}

# LINK PORT REGISTERS
# The registers right behind the spill and fill pins, the inverters or buffers between, their
# clock gates and hold multiplexers stand in the rows above the slices, so that only
# register-to-register paths cross them. The handshake outputs pass the reset gate's AND on
# their way out, which synthesis may build as any two-input gate, so the search goes through
# those too and takes the gate's flop.
proc port_cells {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[$cell findITerm CLK] ne "NULL"} {
          lappend found $cell
        } elseif {[regexp {^(INV|BUF|AND2|NAND2|OR2|NOR2)} $master]} {
          lappend found $cell
          foreach pin [$cell getITerms] {
            if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [$pin getSigType] eq "SIGNAL"} { lappend next [$pin getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set top_slice [lindex [instances_of $slice_master] 0 2]
set region [odb::dbRegion_create $block link_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {[[$top_slice getBBox] yMax] + round($macro_halo * $units)}] \
  [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region link_ports]
set members {}
foreach pin [$block getBTerms] {
  if {![regexp $link_port_pattern [$pin getName]]} continue
  foreach cell [port_cells [$pin getName]] { dict set members $cell 1 }
}
set registers [dict size $members]
set members [serving_logic $members {} 1 1]
foreach cell [dict keys $members] { $group addInst $cell }
puts [format "regions: %d cells of the link ports above the slices, %d of them clock gates or hold logic, %.1f um2" \
  [dict size $members] [expr {[dict size $members] - $registers}] [members_area $members]]

# SLICE PORT REGIONS
# The port registers that meet a slice's pins through logic alone, with the logic and clock
# gates that serve them or the slice alone, stay in a strip right under the slice's south
# edge, so that the slice's pins see short wires and the band's longer runs start from
# registers. The port's other registers, such as the credit counts that the band's units
# read, are left to the placer, which puts them nearer those units. The strip spans the slice
# and takes as many rows as its cells need at the band's fill, since its rows are closed to
# other cells.
lassign [band_fill] fill cells free
puts [format "regions: the band's cells take %.0f of its %.0f um2 of free rows (%.1f%%)" $cells $free [expr {100 * $fill}]]
set row_dbu [expr {round($row_height * $units)}]
foreach slice [instances_of $slice_master] {
  lassign $slice index name inst
  set members {}
  foreach cell [dict keys [registers_at_pins $inst]] {
    if {[regexp [format $slice_port_pattern $index] [$cell getName]]} { dict set members $cell 1 }
  }
  set registers [dict size $members]
  set members [serving_logic $members [dict create $inst 1] $port_logic_depth]
  set area [members_area $members]

  set box [$inst getBBox]
  set rows [expr {int(ceil($area / $fill / ([$box dx] / $units) / $row_height))}]
  set y1 [expr {[$core yMin] + ([$box yMin] - round($macro_halo * $units) - [$core yMin]) / $row_dbu * $row_dbu}]
  set y0 [expr {$y1 - $rows * $row_dbu}]
  set region [odb::dbRegion_create $block slice_port_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region slice_port_$index]
  foreach cell [dict keys $members] { $group addInst $cell }
  puts [format "regions: slice port %d, %d registers and %d cells of logic (%.1f um2) in %d rows under %s" \
    $index $registers [expr {[dict size $members] - $registers}] $area $rows $name]
}
