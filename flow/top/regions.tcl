# SLICE PORT REGIONS
# Each slice's port registers and merge logic stay in a strip right under its south edge, so
# that the slice's pins see short wires and the band's longer runs start from registers.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach slice [instances_of $slice_master] {
  lassign $slice index name inst
  set box [$inst getBBox]
  set region [odb::dbRegion_create $block slice_port_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {[$box yMin] - round($port_strip_height * $units)}] \
    [$box xMax] [expr {[$box yMin] - round($row_height * $units)}]
  set group [odb::dbGroup_create $region slice_port_$index]
  set members 0
  foreach cell [$block getInsts] {
    if {$cell eq $inst || ![regexp [format $slice_port_pattern $index] [$cell getName]]} continue
    $group addInst $cell
    incr members
  }
  puts "regions: $members cells of slice port $index under [$inst getName]"
}

# LINK PORT REGISTERS
# The registers right behind the spill and fill pins, and the inverters or buffers between,
# stand in the rows above the slices, so that only register-to-register paths cross them.
proc port_cells {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set level 0} {$level < 2 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[$cell findITerm CLK] ne "NULL"} {
          lappend found $cell
        } elseif {[regexp {^(INV|BUF)} $master]} {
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
foreach cell [dict keys $members] { $group addInst $cell }
puts "regions: [dict size $members] cells of the link ports above the slices"
