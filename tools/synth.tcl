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

# SOURCES
# Registers keep their source names and are neither joined nor dropped, so that the
# equivalence and register checks pair them one to one with the RTL.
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
# A level that names a gate cell infers clock gates in place of hold multiplexers. Their test
# enable is tied low here and joined to scan_en at the floorplan.
# Registers that a level names in SYNTH_GATE_EXCEPT keep their multiplexers.
set clock_gate $::env(SYNTH_CLOCK_GATE)
if {$clock_gate ne ""} {
  unset_dont_use $clock_gate
  set except {}
  if {$::env(SYNTH_GATE_EXCEPT) ne ""} {
    set except [list -except $::env(SYNTH_GATE_EXCEPT)]
  }
  set_clock_gating -cells $clock_gate {*}$except
}

# SYNTHESIS
# The inner stages guide the equivalence check of the netlist against the RTL; they leave the
# netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages
write_netlist $netlist

# The equivalence check needs the gates' own hints beside the stages.
if {$clock_gate ne ""} {
  write_hints $reports/hints
}

# REPORTS
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
report_estimate > $reports/estimate.txt
