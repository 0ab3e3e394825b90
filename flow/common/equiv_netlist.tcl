set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
source flow/common/platform.tcl
set build $::env(FLOW_BUILD)
read_db $build/$::env(FLOW_STAGE).odb

# SCAN OUTPUTS
# The RTL ties the scan outputs low and the layout stitches the chains to them, so the copy
# of the netlist for the equivalence check leaves them out, as the reference does.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match "scan_out*" [$port getName]]} {
    $port disconnect
    odb::dbBTerm_destroy $port
  }
}

# NETLIST
# Taps and end caps have no function and no timing view.
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(FLOW_NETLIST)
