proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / 1e6}
}

# Share of the band's free rows that its cells take: the band is every row below the slices,
# its free rows are those beside taps and end caps, and its cells are all movable ones but
# those of the link ports above the slices.
proc band_fill {} {
  set block [ord::get_db_block]
  set band_top ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} continue
    set edge [[$inst getBBox] yMin]
    if {$band_top eq "" || $edge < $band_top} { set band_top $edge }
  }

  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_top} continue
    set rows [expr {$rows + [$box dx] * double([$box dy]) / 1e6}]
  }

  set fixed 0.0
  set cells 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] eq "link_ports"} continue
    if {[$inst isFixed]} {
      if {[[$inst getBBox] yMax] <= $band_top} { set fixed [expr {$fixed + [cell_area $inst]}] }
    } else {
      set cells [expr {$cells + [cell_area $inst]}]
    }
  }
  set free [expr {$rows - $fixed}]
  return [list [expr {$cells / $free}] $cells $free]
}
