rtl/harq_pkg.sv
rtl/harq_tx_pkg.sv
rtl/harq_sync.sv
rtl/harq_clock_gate.sv
rtl/harq_sram_256x128.sv
rtl/harq_sram_256x64.sv
rtl/harq_reset_sync.sv
rtl/harq_combine.sv
rtl/harq_slice_fifo.sv
rtl/harq_slice_permit.sv
rtl/harq_slice_steer.sv
rtl/harq_bank.sv
rtl/harq_slice.sv
rtl/harq_context.sv
rtl/harq_desc_order.sv
rtl/harq_desc_calc.sv
rtl/harq_desc.sv
rtl/harq_slice_port.sv
rtl/harq_rx_skid.sv
rtl/harq_rx_rotate.sv
rtl/harq_rx_queue.sv
rtl/harq_rx_dematch.sv
rtl/harq_rx_deliver.sv
rtl/harq_tx_write.sv
rtl/harq_tx_queue.sv
rtl/harq_tx_cursor.sv
rtl/harq_tx_divide.sv
rtl/harq_tx_pool.sv
rtl/harq_tx_row.sv
rtl/harq_tx_interleave.sv
rtl/harq_tx_match.sv
rtl/harq_link.sv
rtl/harq_apb.sv
rtl/harq_top.sv
