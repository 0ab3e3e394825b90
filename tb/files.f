tb/harq_tb_apb.sv
tb/harq_tb_desc.sv
tb/harq_tb_source.sv
tb/harq_tb_sink.sv
tb/harq_tb_spill.sv
tb/harq_tb_fill.sv
tb/harq_tb.sv
