source flow/slice/settings.tcl
source flow/slice/route_settings.tcl
source flow/common/platform.tcl
source flow/common/constraints.tcl
source flow/common/report.tcl
set build $::env(FLOW_BUILD)
read_db $build/place.odb
read_flow_constraints $design 0
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
buffer_bare_inputs $buffer_cell
detailed_placement

# CLOCK TREE
# The macros' clock pins stay on the clock net, and the tree builder balances them with the
# registers (run slice-cts-1).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_max_diameter $clock_cluster_diameter

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean arrival, so the constraints are read again.
estimate_parasitics -placement
read_flow_constraints $design 1
report_corner_figures tree
report_clock_figures tree
report_macro_clocks $macro_masters $clock_pin
report_port_skew clk

# REPAIR
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
set_dont_use $hold_cells
detailed_placement
check_placement

# RESULTS
estimate_parasitics -placement
write_db $build/cts.odb
write_def $build/cts.def
report_design_area
report_corner_figures cts
report_clock_figures cts
report_macro_clocks $macro_masters $clock_pin
report_port_skew clk
report_clock_slew slow
report_limit_figures cts
report_buffer_tree scan_en
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1 > $build/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 > $build/cts_hold.rpt
