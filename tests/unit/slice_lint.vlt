`verilator_config
// The shared package holds constants of every unit.
lint_off -rule UNUSEDPARAM -file "*/harq_pkg.sv"

// Scan chains are stitched in the layout, so the slice leaves scan_in open.
lint_off -rule UNUSEDSIGNAL -file "*/harq_slice.sv" -match "*scan_in*"

// A clear takes only its rows from the head of the write queue.
lint_off -rule UNUSEDSIGNAL -file "*/harq_slice.sv" -match "*wr_head_*"

// The combine and read ports leave the queue head and hand-off of their steering unit open.
lint_off -rule PINCONNECTEMPTY -file "*/harq_slice.sv"
