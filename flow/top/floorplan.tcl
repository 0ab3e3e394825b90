source flow/top/settings.tcl
source flow/common/platform.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
set build $::env(FLOW_BUILD)

# NETLIST
# Revision B reads revision A's frozen netlist.
read_verilog $build/[dict get {A synth.v B frozen.v} $revision]
link_design $design
read_sdc constraints/$design.sdc
set_dont_use $dont_use_cells

# OUTLINE
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
source flow/top/macros.tcl

# ROWS AND TAPS
# The wide halo beside the slices removes the rows from the channels between them, and row
# pieces under 14 um, which would get no tap, are dropped at the die edges.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_halo -halo_width_y $macro_halo -row_min_width 14

# PINS
source flow/top/pins.tcl

# SCAN FLOPS
swap_scan_flops scan_en $scan_keep_off

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of each clock gate that it infers low. Every clock gate
# takes scan_en instead, so that shift clocks the flops behind it.
# Revision B's netlist, which is revision A's layout's, brings revision A's scan enable tree
# of inverter pairs, which stands for scan_en.
proc from_scan_enable {net scan_enable} {
  set inverted 0
  for {set level 0} {$level < 64} {incr level} {
    if {$net eq $scan_enable} { return [expr {!$inverted}] }
    set next ""
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set master [[[$pin getInst] getMaster] getName]
      if {![regexp {^(INV|BUF)} $master]} continue
      if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
      set next [[[$pin getInst] findITerm A] getNet]
    }
    if {$next eq "" || $next eq "NULL"} { return 0 }
    set net $next
  }
  return 0
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set joined 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set test_enable [$gate findITerm SE]
  set tie [$test_enable getNet]
  if {$tie eq $scan_enable || [from_scan_enable $tie $scan_enable]} continue
  set tied 0
  foreach pin [$tie getITerms] {
    if {[$pin isOutputSignal] && [string match TIELO* [[[$pin getInst] getMaster] getName]]} { set tied 1 }
  }
  if {!$tied} {
    error "clock gates: the test enable of [$gate getName] is neither scan_en nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  remove_dead_drivers $tie
  incr joined
}
puts "clock gates: $joined test enables joined to scan_en"

# REGIONS
# The scan swap makes every flop anew, which drops it from any group, so the regions are
# filled only once the flops are final.
source flow/top/regions.tcl

# RESULTS
write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area
