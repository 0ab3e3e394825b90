source flow/slice/settings.tcl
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
source flow/slice/macros.tcl

# ROWS AND TAPS
# Taps every 25 um keep every cell within the kit's 30 um along both wells.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source flow/slice/pins.tcl

# SCAN FLOPS
swap_scan_flops scan_en $scan_keep_off

# REVISION B PORT REGISTERS
if {$revision eq "B"} {
  source flow/common/revision.tcl
  source $build/frozen.tcl
  fix_frozen_registers $frozen_port_registers
}

# RESULTS
write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area
