// TX interleave network: places each row's bits of a beat at every Qm-th output bit.
module harq_tx_interleave
  import harq_pkg::*;
  import harq_tx_pkg::*;
#(
  localparam int VIEW_W = 128 + (MAX_ROWS - 1) * 64
) (
  input logic [COMBOS-1:0] combo,         // one-hot
  input logic [VIEW_W-1:0] rows,          // row 0 bits 0-127, then bits 0-63 of rows 1 to 9
  output logic [127:0] beat
);

  // Each row's bits of a 64-bit beat group sit at bits 0-63 of its store (0-127 for row 0 at
  // Qm 1). Combo c is beat m of a group at one Qm, and its first output bit belongs to row
  // o = 128 m mod Qm; output bit j then takes row (o + j) mod Qm at the row's start in the
  // beat plus the count of that row's earlier bits in the beat.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int source(int c, int j);
    int q = harq_tx_qm_of(c);
    int m = harq_tx_beat_of(c);
    int o = (128 * m) % q;
    int r = (o + j) % q;
    int i = (o + j) / q - (r < o ? 1 : 0);
    int bit_index = harq_tx_start_of(c, r) + i;
    return r == 0 ? bit_index : 128 + 64 * (r - 1) + bit_index;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Each output bit's source is a constant of its combo, so the network is built from
  // fixed taps rather than a loop that synthesis unrolls.
  logic [COMBOS-1:0][127:0] pick;

  for (genvar c = 0; c < COMBOS; c++) begin : g_combo
    for (genvar j = 0; j < 128; j++) begin : g_bit
      localparam int SOURCE = source(c, j);
      assign pick[c][j] = combo[c] && rows[SOURCE];
    end
  end

  always_comb begin
    beat = '0;
    for (int c = 0; c < COMBOS; c++)
      beat = beat | pick[c];
  end

endmodule
