source flow/top/settings.tcl
source flow/common/platform.tcl
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
set out $::env(FLOW_FLAT)
read_db $build/$stage.odb

# NETLIST
# Fillers, decaps and taps have no function, so the netlist leaves them out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { dict set physical [$master getName] 1 }
}
write_verilog -remove_cells [dict keys $physical] $out/top_$stage.v

# ESTIMATED PARASITICS
# Before the global route the wires are estimated from the placement, after it from the routes.
set source [expr {$stage eq "grt" ? "-global_routing" : "-placement"}]
estimate_parasitics $source -spef_file $out/top_$stage.spef
if {![file exists $out/top_$stage.spef]} { error "flat estimate: no SPEF written for stage $stage" }
puts "flat estimate: top netlist and $source parasitics of stage $stage written"
