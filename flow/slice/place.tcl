source flow/slice/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
set build $::env(FLOW_BUILD)
read_db $build/pdn.odb
read_sdc constraints/$design.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# Revision B starts every cell where revision A's final layout has it, all of which lies
# inside revision B's core.
if {$revision eq "B"} {
  source flow/common/revision.tcl
  source $build/frozen.tcl
  place_as_frozen $frozen_places 0 0
} else {
  global_placement -timing_driven -density $place_density -random_seed 1
}

# SCAN CHAINS
# Chains are stitched on the cells' first places, so each runs through one column of the slice.
# Revision B's netlist comes with revision A's chains.
if {$revision eq "A"} {
  stitch_scan_chains $scan_chains 0 scan_in scan_out
}

# PLACEMENT AND REPAIR
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 {*}$repair_options
detailed_placement
optimize_mirroring
check_placement

# RESULTS
estimate_parasitics -placement
write_db $build/place.odb
write_def $build/place.def
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place_hold.rpt
