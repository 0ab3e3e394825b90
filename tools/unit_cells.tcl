set top       $::env(SYNTH_TOP)
set netlist   $::env(SYNTH_NETLIST)
set reports   $::env(SYNTH_REPORTS)
file mkdir $reports

# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
if {$::env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS) {*}$::env(SYNTH_MACRO_LEFS)

# UNITS
# Each unit is built where it stands, with the times of the whole design, so that its cells
# can be counted apart while the totals stay close to those of the flat build. Without
# units the build is flat, as in the flow.
if {$::env(UNIT_MODULES) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(UNIT_MODULES)
}

# SOURCES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) { lappend blackboxes -blackbox $module }
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)
link_design $top

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# CLOCK GATES
if {[info exists ::env(UNIT_CLOCK_GATE)] && $::env(UNIT_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(UNIT_CLOCK_GATE)
}

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT)
write_netlist $netlist

# REPORTS
report_cell_usage > $reports/cells_by_module.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_wns > $reports/wns.txt
report_estimate > $reports/estimate.txt
