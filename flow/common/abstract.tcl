set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
set corner $::env(FLOW_CORNER)
set flow_corners [list $corner]
source flow/common/platform.tcl
set build $::env(FLOW_BUILD)
read_db $build/$::env(FLOW_STAGE).odb

# TIMING VIEW
# The view leaves the port driver out, since write_timing_model would count it into every arc.
# A routed source brings its tree and its extracted parasitics, a placed one estimates wires.
set ::env(HARQ_NO_DRIVERS) 1
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/$design.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc constraints/$design.sdc
  estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
