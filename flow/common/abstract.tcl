set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
set corner $::env(FLOW_CORNER)
set flow_corners [list $corner]
source flow/common/platform.tcl
set build $::env(FLOW_BUILD)
read_db $build/$::env(FLOW_STAGE).odb

# TIMING VIEW
# The view leaves the port driver out, since write_timing_model would count it into every arc.
set ::env(HARQ_NO_DRIVERS) 1
read_sdc constraints/$design.sdc
estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
