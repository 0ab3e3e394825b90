source flow/top/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/top/band.tcl
set build $::env(FLOW_BUILD)
read_db $build/pdn.odb
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }
read_sdc constraints/$design.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# NEW CELLS IN REGIONS
# Cells that placement and repair add join no group. A cluster of new cells, joined by nets,
# whose every other neighbour stands in one region (a cell of its group, its slice or a link
# pin) joins that region's group, so that buffers between a port's registers, or between the
# link registers and their pins, stay with them.
set block [ord::get_db_block]
set netlist_cells {}
foreach inst [$block getInsts] { dict set netlist_cells [$inst getName] 1 }

proc is_new {inst} {
  expr {![dict exists $::netlist_cells [$inst getName]] && [$inst getGroup] eq "NULL" && ![$inst isFixed]}
}

proc region_of {inst} {
  if {[[$inst getMaster] getName] eq $::slice_master && [regexp {\[(\d+)} [$inst getName] -> index]} {
    return slice_port_$index
  }
  if {[$inst getGroup] ne "NULL"} { return [[$inst getGroup] getName] }
  return outside
}

proc join_new_cells {} {
  set block [ord::get_db_block]
  set seen {}
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $seen $inst] || ![is_new $inst]} continue
    set cluster [list $inst]
    dict set seen $inst 1
    set regions {}
    for {set next 0} {$next < [llength $cluster]} {incr next} {
      foreach pin [[lindex $cluster $next] getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL"} continue
        foreach port [$net getBTerms] {
          dict set regions [expr {[regexp $::link_port_pattern [$port getName]] ? "link_ports" : "outside"}] 1
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[dict exists $seen $cell]} continue
          if {[is_new $cell]} {
            dict set seen $cell 1
            lappend cluster $cell
          } else {
            dict set regions [region_of $cell] 1
          }
        }
      }
    }
    set names [dict keys $regions]
    if {[llength $names] != 1 || $names eq "outside"} continue
    set group [$block findGroup $names]
    if {$group eq "NULL"} continue
    foreach cell $cluster { $group addInst $cell }
    incr joined [llength $cluster]
  }
  puts "regions: $joined new cells joined their region"
}

# DENSITY
lassign [band_fill] fill cells free
set place_density [format %.2f [expr {min(1.0, $fill + $place_density_margin)}]]
puts [format "place: the band's cells take %.0f of %.0f um2 of free rows (%.1f%%), density %s" \
  $cells $free [expr {100 * $fill}] $place_density]

# FIRST PLACEMENT
# Revision B starts every cell where revision A's placement has it. Those of the rows above
# the slices come down with the north edge, by the height that the slices lose.
if {$revision eq "B"} {
  source flow/common/revision.tcl
  source $build/frozen.tcl
  set units [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} { set slice_top [expr {[[$inst getBBox] yMax] / $units}] }
  }
  set cut [expr {$revision_b_cut_rows * $row_height}]
  place_as_frozen $frozen_places [expr {$slice_top + $cut}] $cut
} else {
  global_placement -timing_driven -density $place_density -random_seed 1
}
join_new_cells

# SCAN CHAINS
# The band's chains keep to one clock each: eight on clk, one through the APB registers on pclk.
# Revision B's netlist comes with revision A's chains.
if {$revision eq "A"} {
  set apb_flops [clock_members pclk]
  set core_flops [clock_members clk]
  stitch_scan_chains $scan_core_chains $scan_core_first scan_in scan_out $core_flops
  stitch_scan_chains 1 $scan_apb_chain scan_in scan_out $apb_flops
}

# RELAYS
if {$revision eq "A"} {
  source flow/top/relays.tcl
  hold_relays_between_ends $relay_strip_width $relay_fill
}

# PLACEMENT AND REPAIR
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 {*}$repair_options
join_new_cells
set_placement_padding -masters $clock_gate_masters -left $clock_gate_padding -right $clock_gate_padding
detailed_placement

# REPAIR AFTER LEGALIZATION
# Legalizing cost the paths that cross the slices about 300 ps (repair ended at -498 ps and the
# legal placement stood at -801 ps in run top-place-6). A second repair on the legal placement
# wins back part of that.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 {*}$repair_options
join_new_cells
detailed_placement
optimize_mirroring
check_placement

# RESULTS
estimate_parasitics -placement
write_db $build/place.odb
write_def $build/place.def
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place_hold.rpt
