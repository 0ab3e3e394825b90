source flow/slice/settings.tcl
source flow/common/platform.tcl
set build $::env(FLOW_BUILD)
read_db $build/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, straps on M5 and M6 over the whole slice. The M6
# straps are the slice's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset] -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANK MACROS
# The macros carry their supply on M4 bars across their whole width; the core's M5 straps
# run over them and drop onto every bar.
define_pdn_grid -name banks -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# RESULTS
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb
write_def $build/pdn.def
