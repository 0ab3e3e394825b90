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
