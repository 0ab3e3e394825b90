`verilator_config
// A division step reads its difference's borrow and low bits. The bit between them is 0
// whenever the step fits, since the shifted remainder is below twice the divisor.
lint_off -rule UNUSEDSIGNAL -file "*/harq_desc_calc.sv" -match "*partial_less*"

// The descriptor register takes bits 67:0 of the port, and no op reads bits 67:60.
lint_off -rule UNUSEDSIGNAL -file "*/harq_desc.sv" -match "*: desc"

// The context entry's low half keeps its top byte spare, and the fetch register holds the
// macro's whole word.
lint_off -rule UNUSEDSIGNAL -file "*/harq_desc.sv" -match "*fetch_low*"

// The cursor is signed only to mark a position below 0 between the two passes of a wrap.
// Word numbers are taken from its position bits, within the 10-bit word range.
lint_off -rule UNUSEDSIGNAL -file "*/harq_rx_dematch.sv" -match "*word_base*"

// Cursor sums read only the bits that give the words carried, the group and the reach.
lint_off -rule UNUSEDSIGNAL -file "*/harq_rx_dematch.sv" -match "*lane_sum*"
lint_off -rule UNUSEDSIGNAL -file "*/harq_rx_dematch.sv" -match "*wrap_end*"
lint_off -rule UNUSEDSIGNAL -file "*/harq_rx_dematch.sv" -match "*wrap_sum*"

// The queues' routes are worked out twice: with the job's Qm for the valid bits, which come
// early, and with registered copies for the entries and slices, which go to many loads.
lint_off -rule UNUSEDSIGNAL -file "*/harq_rx_dematch.sv" -match "*offered*"
lint_off -rule UNUSEDSIGNAL -file "*/harq_rx_dematch.sv" -match "*steered*"

// The carry-save counters keep the bits of their width, and the top carry and the second
// stage's unused sum and carry bits fall off the end.
lint_off -rule UNUSEDSIGNAL -file "*/harq_rx_deliver.sv" -match "*majority*"
lint_off -rule UNUSEDSIGNAL -file "*/harq_rx_deliver.sv" -match "*second*"
