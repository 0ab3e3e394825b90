set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
source flow/common/platform.tcl
source flow/common/report.tcl
set build $::env(FLOW_BUILD)
read_db $build/$::env(FLOW_STAGE).odb
read_sdc constraints/$design.sdc
set block [ord::get_db_block]
set out [open $::env(FLOW_FROZEN) w]

# PORT REGISTERS
# The slice's port registers keep their places, orientations and sizes in revision B.
set registers {}
if {$level eq "slice"} {
  foreach name [lsort [port_registers]] {
    set inst [$block findInst $name]
    lappend registers [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
puts $out [list set frozen_port_registers $registers]
puts "frozen: [llength $registers] port registers"

# PLACES
# Every cell's place, where revision B's placement starts. Taps, fill and macros are the
# floorplan's.
set physical {}
set places {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    dict set physical [$master getName] 1
    continue
  }
  if {[$master isBlock]} continue
  lappend places [list [$inst getName] {*}[$inst getLocation]]
}
puts $out [list set frozen_places $places]
puts "frozen: [llength $places] cell places"
close $out

# NETLIST
# The frozen logic is the layout's: synthesis, the scan chains and the logic that repair
# rebuilt. Buffers, the clock tree among them, are taken out, since revision B places and
# repairs again. Buffers held from the repairs, such as the top's north clock buffer, would
# stay, so they are released first.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
remove_buffers
write_verilog -remove_cells [dict keys $physical] $::env(FLOW_NETLIST)
puts "frozen: [llength [$block getInsts]] cells in the netlist with buffers removed, taps and fill included"
