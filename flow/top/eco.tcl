source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/common/platform.tcl
source flow/common/constraints.tcl
source flow/common/report.tcl
set build $::env(FLOW_BUILD)
read_db $build/route.odb
source_hooks
read_flow_constraints $design 1
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $clock_gate_masters -left $clock_gate_padding -right $clock_gate_padding

# ROUTED FIGURES
file delete $build/eco.stop
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_first.spef
read_spef $build/eco_first.spef
read_flow_constraints $design 1
report_corner_figures eco-first
report_limit_figures eco-first

# SLOW DRIVERS
# The route stage buffers long nets for slew, and the nets routed again after it can come out
# longer than their buffer can drive: a BUFx2 took 345 ps on one wire (run top-route-13). Each
# buffer or inverter that takes longer than this on a failing path, or drives a pin over the
# slew limit, is given the strongest cell of its kind. Nothing else changes, so that few
# nets are routed again.
set slow_stage 120.0
set strong_cells {BUF BUFx12f_ASAP7_75t_L INV INVx13_ASAP7_75t_L}
proc strong_cell {master} {
  if {[regexp {^(BUF|INV)x} $master -> kind]} { return [dict get $::strong_cells $kind] }
  return ""
}

set slow_drivers {}
with_output_to_variable paths {
  report_checks -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -digits 1
}
foreach line [split $paths \n] {
  if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)/Y \((\S+)\)} $line -> delay inst master]} {
    if {$delay > $slow_stage && [strong_cell $master] ne ""} { dict set slow_drivers $inst $master }
  }
}
with_output_to_variable slews { report_check_types -max_slew -violators -digits 1 }
foreach line [split $slews \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
    set inst [get_full_name [get_cells -of_objects $driver]]
    set master [get_property [get_cells $inst] ref_name]
    if {[strong_cell $master] ne ""} { dict set slow_drivers $inst $master }
  }
}

remove_fillers
global_route -start_incremental
dict for {inst master} $slow_drivers {
  if {$master eq [strong_cell $master]} continue
  replace_cell [get_cells $inst] [strong_cell $master]
  puts "eco: $inst $master -> [strong_cell $master]"
}
puts "eco: [dict size $slow_drivers] slow drivers"
detailed_placement
filler_placement -prefix $fill_prefix $route_fill_cells
check_placement
global_route -end_incremental

set violations ""
for {set call 1} {$call <= $route_calls} {incr call} {
  detailed_route -output_drc $build/eco_drc.rpt -or_seed $route_seed -droute_stop_file $build/eco.stop \
    -drc_report_iter_step 8 -verbose 1
  detailed_route -check_only -output_drc $build/eco_drc.rpt
  set file [open $build/eco_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  puts "eco route call $call: $count violations"
  if {$count == 0 || [file exists $build/eco.stop] || ($violations ne "" && $count >= $violations)} {
    set violations $count
    break
  }
  set violations $count
}

# RESULTS
write_db $build/eco.odb
write_def $build/eco.def
report_design_area
puts "eco violations: $violations"
if {$violations > 0} {
  error "eco: $violations violations are left"
}
