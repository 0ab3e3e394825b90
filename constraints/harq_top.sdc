set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set core_period 689.6
set apb_period 10000.0
set period [expr {$mode eq "shift" ? 10000.0 : $core_period}]
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Shift mode holds scan_en high so that only the chains are timed; functional mode holds it low.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The context macros have a typical view only, so they get twice the cells' derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# ELECTRICAL
# Timing views are written without the port driver, which write_timing_model would count into every arc.
if {![info exists ::env(HARQ_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# CLOCK CROSSING
# The APB crossing is a four-phase handshake through synchronizers, so each path between the
# clocks is held to one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# Both resets are asserted asynchronously and released through their synchronizers, so they
# are held to one core period and have no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# STREAM AND LINK PORTS
proc interface_budget {outside budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}
interface_budget $core_outside 310 [get_ports {dm_tdata* dm_tvalid dm_tlast dm_tuser*}] [get_ports dm_tready]
interface_budget $core_outside 275 [get_ports dec_tready] [get_ports {dec_tdata* dec_tvalid dec_tlast dec_tuser*}]
interface_budget $core_outside 245 [get_ports {enc_tdata* enc_tvalid enc_tlast enc_tuser*}] [get_ports enc_tready]
interface_budget $core_outside 310 [get_ports mod_tready] [get_ports {mod_tdata* mod_tvalid mod_tlast mod_tuser*}]
interface_budget $core_outside 245 [get_ports {desc_data* desc_valid}] [get_ports desc_ready]
interface_budget $core_outside 345 [get_ports {spill_credit spill_peer_up}] [get_ports {spill_data* spill_valid spill_up}]
interface_budget $core_outside 345 [get_ports {fill_data* fill_valid fill_peer_up}] [get_ports {fill_credit fill_up}]

# APB PORTS
interface_budget $apb_outside 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] \
  [get_ports {apb_prdata* apb_pready apb_pslverr}]

# SCAN PORTS
# Chains 0 to 39 shift on clk; chain 40 holds the APB registers and shifts on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
interface_budget $core_outside 2500 [get_ports $core_scan_in] [get_ports $core_scan_out]
interface_budget $apb_outside 2500 [get_ports {scan_in[40]}] [get_ports {scan_out[40]}]
if {$mode eq "func"} {
  # The chains carry no function while scan_en is low; shift mode times them against their budget.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
