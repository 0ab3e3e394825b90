source flow/slice/settings.tcl
source flow/slice/route_settings.tcl
source flow/common/platform.tcl
source flow/common/constraints.tcl
source flow/common/report.tcl
set build $::env(FLOW_BUILD)
read_db $build/grt.odb
read_flow_constraints $design 1
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# A run that stops converging is ended by creating the stop file; the stage then fails on
# the violations that are left.
file delete $build/route.stop
detailed_route -output_drc $build/route_drc.rpt -or_seed $route_seed -droute_stop_file $build/route.stop \
  -drc_report_iter_step 8 -verbose 1

# REPAIR ON ROUTED WIRES
# Hold moves by up to 12 ps between global and detailed routes, so the routed design is
# extracted and repaired once, and the touched nets are routed again. Fillers make way for
# the new cells and come back before the router runs.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route_first.spef
read_spef $build/route_first.spef
read_flow_constraints $design 1
report_corner_figures route-first
remove_fillers
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin {*}$repair_options
set_dont_use $hold_cells
detailed_placement
filler_placement -prefix $fill_prefix $route_fill_cells
check_placement
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -or_seed $route_seed -droute_stop_file $build/route.stop -verbose 1

# VIOLATIONS
detailed_route -check_only -output_drc $build/route_drc.rpt
set report [open $build/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report

# RESULTS
write_db $build/route.odb
write_def $build/route.def
report_design_area
puts "route violations: $violations"
if {$violations > 0} {
  error "route: $violations violations are left"
}
