# FLOW CONSTRAINTS
# The functional constraints take the scan ports out of timing. Their hold holds in shift mode
# at any period, so the flow also times the hold side of their paths, which the functional
# mode leaves out, and repairs it with the rest. Behind the tree the port budgets count from a
# register that the constraints pick by its arrival when they are read, so they are read again
# whenever the parasitics change much.
proc read_flow_constraints {design tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc constraints/$design.sdc
  if {$tree_built} { set_propagated_clock [all_clocks] }
  unset_path_exceptions -hold -from [get_ports scan_in*]
  unset_path_exceptions -hold -to [get_ports scan_out*]
}

# SCAN ENABLE
# Both modes hold scan_en constant, so the repair leaves its tree alone unless the constant is
# taken off for the time of the repair. The flow runs in functional mode, with scan_en low.
proc repair_design_with_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# PORT BUFFERS
# Every input that meets logic, rather than a buffer or an inverter, gets a buffer of its own.
proc buffer_bare_inputs {buffer} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
      set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} { set bare 1 }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
    incr count
  }
  puts "port buffers: $count inputs buffered"
}
