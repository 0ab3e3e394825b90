source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/common/platform.tcl
source flow/common/constraints.tcl
source flow/common/report.tcl
set build $::env(FLOW_BUILD)
read_db $build/grt.odb
source_hooks
read_flow_constraints $design 1
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $clock_gate_masters -left $clock_gate_padding -right $clock_gate_padding

# DETAILED ROUTE
# A run that stops converging is ended by creating the stop file; the stage then fails on
# the violations that are left, and keeps its database for a look at them.
proc violations_in {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

proc route_while_gaining {build} {
  set left ""
  for {set call 1} {$call <= $::route_calls} {incr call} {
    detailed_route -output_drc $build/route_drc.rpt -or_seed $::route_seed -droute_stop_file $build/route.stop \
      -drc_report_iter_step 8 -verbose 1
    set count [violations_in $build/route_drc.rpt]
    puts "route call $call: $count violations"
    if {$count == 0 || [file exists $build/route.stop] || ($left ne "" && $count >= $left)} { return $count }
    set left $count
  }
  return $count
}

proc stop_on_violations {build count} {
  if {$count == 0} return
  write_db $build/route.odb
  write_def $build/route.def
  error "route: $count violations are left"
}

file delete $build/route.stop
stop_on_violations $build [route_while_gaining $build]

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
# Long nets that the router kept on M2 and M3 in the crowded west can break the slew limit
# once extracted (a BUFx3 driving 142 um at 354 ps against 320 ps in run top-route-4), so
# design repair runs on the extracted wires first. It keeps a margin, because the nets that
# it buffers are routed again after it.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $routed_slew_margin
set_case_analysis 0 [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin {*}$repair_options
set_dont_use $hold_cells
detailed_placement
filler_placement -prefix $fill_prefix $route_fill_cells
check_placement
global_route -end_incremental
route_while_gaining $build

# VIOLATIONS
detailed_route -check_only -output_drc $build/route_drc.rpt
set violations [violations_in $build/route_drc.rpt]

# RESULTS
write_db $build/route.odb
write_def $build/route.def
report_design_area
puts "route violations: $violations"
if {$violations > 0} {
  error "route: $violations violations are left"
}
