source flow/top/settings.tcl
source flow/common/platform.tcl
set build $::env(FLOW_BUILD)
read_db $build/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the band; the slices' obstructions keep those layers off them.
# M7 straps and the M8/M9 mesh cover the whole die, and the M9 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
# NORTH ROWS OF REVISION B
# Revision B's die ends 19 rows lower. With revision A's M6 offset, the one VSS strap on M6 in
# the rows above the slices lies under the north pins, where no M7 strap can reach it, and the
# link registers there drew VSS along the rails from beyond the pins' span (4.76% drop in run
# top-revb-signoff-1). Revision B's M6 pairs move up so that one lies over the lower half of
# those rows, 0.6 um above the slices, and none under the pins.
if {$revision eq "B"} {
  dict set m6_strap offset [expr {[dict get $m6_strap offset] + 0.8}]
}
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_boundary
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.800 -offset 5.000 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default arrays between these layers break the via spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice's M6 straps are its supply pins; the top's M7 straps drop onto them. The band's
# M5 and M6 straps end a macro halo below the slices, where the rows end, so that the router
# can step round a strap that lies under one of the slices' M5 pins (run top-route-3).
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -halo [list 0 $macro_halo 0 0]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# CONTEXT MACROS
define_pdn_grid -name contexts -macro -cells $context_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid contexts -layers {M4 M5}

pdngen

# RESULTS
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb
write_def $build/pdn.def
