source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/common/platform.tcl
source flow/common/constraints.tcl
source flow/common/report.tcl
set build $::env(FLOW_BUILD)
read_db $build/place.odb
source_hooks
read_flow_constraints $design 0
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $clock_gate_masters -left $clock_gate_padding -right $clock_gate_padding
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# REGIONS
# The placement's regions keep other cells out of their rows, and with them the tree's
# buffers. Their cells are placed by now, so the regions go.
set regions [llength [$block getRegions]]
set link_port_cells [[$block findGroup link_ports] getInsts]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
puts "cts: $regions placement regions removed"

# PORT BUFFERS
# Sign-off wants a buffer between logic and every port, outputs included.
buffer_bare_inputs $buffer_cell
buffer_ports -outputs -buffer_cell $buffer_cell
detailed_placement

# CONTEXT MACROS OFF THE CLOCK NET
set context_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $context_master} continue
  set pin [$inst findITerm $context_clock_pin]
  lappend context_pins $pin
  $pin disconnect
}
puts "cts: [llength $context_pins] context macros taken off the clock net"

# NORTH BRANCH
# Nothing can be placed over the slices, so a leaf buffer of the link's registers above them
# would be legalized into the band and drive 200 um of wire (slews over 600 ps in a first
# tree). One buffer in the north rows takes those registers, and the tree builds on from it.
set north_pins {}
set north_x 0.0
set north_y 0.0
foreach inst $link_port_cells {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getName] ne $clock_pin} continue
  lappend north_pins [$inst getName]/CLK
  set box [$inst getBBox]
  set north_x [expr {$north_x + [$box xMin]}]
  set north_y [expr {$north_y + [$box yMin]}]
}
set north_count [llength $north_pins]
set north_location [list [expr {$north_x / $north_count / $units}] [expr {$north_y / $north_count / $units}]]
insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $north_pins] -location $north_location \
  -buffer_name north_clock -net_name north_clock
# The repairs would otherwise copy the buffer onto the band's leaves for its fanout, and the
# link registers would take their clock from 200 um away (runs top-route-11 and top-route-12).
set_dont_touch [get_cells north_clock*]
detailed_placement
puts [format "cts: %d link registers above the slices on one buffer at (%.1f, %.1f) um" $north_count {*}$north_location]

# BAND BRANCH
# The slices' views put about 310 ps of insertion delay behind their clock pins, and the tree
# builder pads every register to that. With all sinks on one net it reached the slices' pins
# through seven levels (226 ps at the slow corner) and padded the registers to 15 to 20 levels.
# Every sink but the slices hangs on one buffer at the clock entry, so that the slices' pins
# get a branch of their own and the registers need that much less padding.
set clock_port [$block findBTerm $clock_pin]
set entry [[lindex [$clock_port getBPins] 0] getBBox]
set band_pins {}
foreach pin [[$clock_port getNet] getITerms] {
  if {![$pin isInputSignal] || [[[$pin getInst] getMaster] getName] eq $slice_master} continue
  lappend band_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
}
set band_location [list [expr {([$entry xMin] + [$entry xMax]) / 2.0 / $units}] [expr {[$entry yMax] / double($units) + 2.0}]]
unset_dont_touch [get_cells north_clock*]
insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $band_pins] -location $band_location \
  -buffer_name band_clock -net_name band_clock
set_dont_touch [get_cells {north_clock* band_clock*}]
detailed_placement
foreach pin [[$clock_port getNet] getITerms] {
  if {[[[$pin getInst] getMaster] getName] ne $slice_master} { set band_net [[[[$pin getInst] findITerm Y] getNet] getName] }
}
puts [format "cts: %d sinks behind the band buffer at (%.1f, %.1f) um" [llength $band_pins] {*}$band_location]

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr $clock_spacing_levels

# CONTEXT MACROS ON THE REGISTER TREE
# Each macro's clock pin joins the ungated leaf net of the band's register nearest to it.
foreach pin $context_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![regexp "^clknet_leaf_\\d+_$band_net\$" [[$clock getNet] getName]]} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $clock
    }
  }
  $pin connect [$best getNet]
  puts [format "cts: %s/%s on leaf net %s, %.1f um from its register" [[$pin getInst] getName] \
    $context_clock_pin [[$best getNet] getName] [expr {$best_distance / double($units)}]]
}

# CONSTRAINTS WITH THE TREE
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
