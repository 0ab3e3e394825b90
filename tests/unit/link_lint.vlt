`verilator_config
// Spill responses name their reorder slot in the tag's low bits alone.
lint_off -rule UNUSEDSIGNAL -file "*/harq_link.sv" -match "*sp_rsp_tag*"

// The slices report written-back counts for every request slot, and fills take only their own.
lint_off -rule UNUSEDSIGNAL -file "*/harq_link.sv" -match "*rep_wr*"

// A read's word number gives only its reorder slot, since the row comes from a register of its own.
lint_off -rule UNUSEDSIGNAL -file "*/harq_link.sv" -match "*read_word*"
