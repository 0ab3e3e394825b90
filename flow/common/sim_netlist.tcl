set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
source flow/common/platform.tcl
set build $::env(FLOW_BUILD)
read_db $build/$::env(FLOW_STAGE).odb

# NETLIST
# The gate-level checks simulate the stitched chains, so the scan ports stay. Taps and end
# caps have no function.
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(FLOW_NETLIST)
