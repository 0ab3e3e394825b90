set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set core_period 689.6
set period [expr {$mode eq "shift" ? 10000.0 : $core_period}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds scan_en high so that only the chains are timed; functional mode holds it low.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The bank macros have a typical view only, so they get twice the cells' derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# ELECTRICAL
# Timing views are written without the port driver, which write_timing_model would count into every arc.
if {![info exists ::env(HARQ_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# REQUEST PORTS
# Every slice input is registered at the south edge, so the band gets 55% of the period.
set port_budget [expr {0.55 * $core_period}]
set request_inputs [get_ports {cmb_valid cmb_addr* cmb_slot* cmb_data* rd_valid rd_addr* rd_tag*
  tr_valid tr_addr* tr_tag* wr_valid wr_op* wr_slot* wr_addr* wr_data* rst_n}]
set credits [get_ports {cmb_credit rd_credit tr_credit wr_credit}]
set_input_delay {*}$outside -max $port_budget $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max $port_budget $credits
set_output_delay {*}$outside -min 0 $credits

# RESPONSE PORTS
set responses [get_ports {rsp0_* rsp1_* done_*}]
set_output_delay {*}$outside -max $port_budget $responses
set_output_delay {*}$outside -min 0 $responses

# SCAN PORTS
set scan_budget 2500
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$mode eq "func"} {
  # The chains carry no function while scan_en is low; shift mode times them against their budget.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
