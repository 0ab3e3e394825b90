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

# NORTH BRANCH DELAY
# The link registers above the slices hang on one buffer, which the tree builder takes for a
# sink. On extracted wires they came 92 ps ahead of the mean arrival at the slow corner (run
# top-route-5), where the estimates of the tree stage had them within 6 ps, and the link's
# port budgets count from that mean. Buffers ahead of the north buffer bring them back, and
# stop short of a buffer that would overshoot by more than half its delay.
proc mean_pin_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "north branch: no rising arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  expr {$sum / [llength $pins]}
}

# The registers' clock pins behind the north buffer, through the tree's buffers and gates.
# Buffer and net names carry the numbers that insert_buffer appended to them.
proc north_sinks {buffer} {
  set sinks {}
  set nets [list [[$buffer findITerm Y] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach pin [$net getITerms] {
        if {[$pin getIoType] ne "INPUT"} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^ICG} $master]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } else {
          lappend sinks [get_pins [$inst getName]/[[$pin getMTerm] getName]]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

set north_buffer ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^north_clock\d*$} [$inst getName]]} { set north_buffer $inst }
}
if {$north_buffer eq ""} { error "north branch: no north buffer" }
set north_pins [north_sinks $north_buffer]
set north_box [$north_buffer getBBox]
set north_location [list [expr {[$north_box xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
  [expr {[$north_box yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
set north_gap [expr {[mean_clock_arrival clk slow] - [mean_pin_arrival $north_pins slow]}]
set north_delays 0
set north_step 0.0
puts [format "route: north branch of %d registers %.1f ps ahead of the mean arrival" [llength $north_pins] $north_gap]
# The clock tree stage holds the north buffer from the repairs, which would also refuse the
# delay buffers ahead of it, so it is released for them and held again.
unset_dont_touch [get_cells [$north_buffer getName]]
while {$north_gap > max($north_delay_least, $north_step / 2) && $north_delays < $north_delay_most} {
  insert_buffer -buffer_cell $north_delay_buffer -load_pins [get_pins [$north_buffer getName]/A] -location $north_location \
    -buffer_name north_delay_$north_delays -net_name north_delay_$north_delays
  incr north_delays
  set north_before $north_gap
  set north_gap [expr {[mean_clock_arrival clk slow] - [mean_pin_arrival $north_pins slow]}]
  set north_step [expr {$north_before - $north_gap}]
  puts [format "route: north branch %.1f ps ahead after %d delay buffers" $north_gap $north_delays]
}
set_dont_touch [get_cells [$north_buffer getName]]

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
