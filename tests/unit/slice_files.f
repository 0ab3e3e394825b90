rtl/harq_pkg.sv
rtl/harq_clock_gate.sv
rtl/harq_sram_256x128.sv
rtl/harq_combine.sv
rtl/harq_slice_fifo.sv
rtl/harq_slice_permit.sv
rtl/harq_slice_steer.sv
rtl/harq_bank.sv
rtl/harq_slice.sv
rtl/models/fakeram_256x128.v
rtl/models/ICGx1_ASAP7_75t_R.sv
