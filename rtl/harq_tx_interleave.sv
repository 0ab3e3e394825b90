// TX interleave network: places each row's bits of a beat at every Qm-th output bit.
module harq_tx_interleave #(
  parameter int ROWS = 10,
  parameter int FLAT_W = 358,
  parameter int COMBOS = 12,
  parameter int QM_OF [COMBOS] = '{1, 2, 4, 6, 6, 6, 8, 10, 10, 10, 10, 10},
  parameter int OFFSET_OF [COMBOS] = '{0, 0, 0, 0, 2, 4, 0, 0, 2, 4, 6, 8},
  parameter int ROW_BASE [ROWS] = '{0, 128, 192, 224, 256, 278, 300, 316, 332, 345}
) (
  input logic [$clog2(COMBOS)-1:0] combo,
  input logic [FLAT_W-1:0] rows,
  output logic [127:0] beat
);

  // Output bit j of a beat whose first bit is row o goes to row (o + j) mod Qm, and it is
  // that row's i-th bit of the beat, counted from the row's first bit in the beat.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int source(int c, int j);
    int q = QM_OF[c];
    int o = OFFSET_OF[c];
    int r = (o + j) % q;
    int i = (o + j) / q - (r < o ? 1 : 0);
    return ROW_BASE[r] + i;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    beat = '0;
    for (int c = 0; c < COMBOS; c++)
      if (combo == ($clog2(COMBOS))'(c))
        for (int j = 0; j < 128; j++)
          beat[j] = rows[source(c, j)];
  end

endmodule
