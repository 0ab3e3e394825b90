source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/common/platform.tcl
source flow/common/constraints.tcl
source flow/common/report.tcl
set build $::env(FLOW_BUILD)
read_db $build/cts.odb
source_hooks
read_flow_constraints $design 1
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $clock_gate_masters -left $clock_gate_padding -right $clock_gate_padding
foreach {layers adjustment} $route_adjustments { set_global_routing_layer_adjustment $layers $adjustment }

# GLOBAL ROUTE
global_route -congestion_iterations $route_iterations -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
read_flow_constraints $design 1
report_corner_figures grt-first

# REPAIR ON GLOBAL ROUTES
# Hold is left to the repair on extracted wires in the route stage. The global routes price
# the clock wires high and unevenly: the registers' mean clock arrival at the slow corner was
# 672 ps here against 601 ps once extracted, and a hold repair on these figures added 20,045
# hold cells (run top-route-3).
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion.rpt

# FILL
filler_placement -prefix $fill_prefix $route_fill_cells
check_placement

# RESULTS
estimate_parasitics -global_routing
write_db $build/grt.odb
report_design_area
report_corner_figures grt
report_clock_figures grt
report_port_skew clk
report_limit_figures grt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1 > $build/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 > $build/grt_hold.rpt
