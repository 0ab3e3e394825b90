set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
set flow_corners {slow fast}
source flow/common/platform.tcl
source flow/common/constraints.tcl
source flow/common/report.tcl
set build $::env(FLOW_BUILD)
# The top's last routed database is its ECO stage's.
set routed [expr {[info exists ::env(FLOW_ROUTED)] ? $::env(FLOW_ROUTED) : "route"}]
read_db $build/$routed.odb

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# TIMING
read_flow_constraints $design 1
report_corner_figures final
report_clock_figures final
report_port_skew clk
report_clock_slew slow
report_limit_figures final
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1 > $build/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 > $build/final_hold.rpt

# DESIGN
# Fillers, decaps and taps have no function, so the netlist leaves them out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { dict set physical [$master getName] 1 }
}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [dict keys $physical] $build/final.v
report_design_area
