// Saturating add of 32 five-bit addends to a word of 32 four-bit soft values.
module harq_combine
  import harq_pkg::*;
(
  input logic [WORD_W-1:0] stored,
  input logic [CMB_W-1:0] addends,
  output logic [WORD_W-1:0] sum
);

  for (genvar m = 0; m < LANES; m++) begin : g_lane
    logic signed [ADDEND_W:0] total;

    assign total = ADDEND_W'(signed'(stored[SOFT_W*m +: SOFT_W])) + signed'(addends[ADDEND_W*m +: ADDEND_W]);

    // SATURATE
    always_comb begin
      if (total > 7)
        sum[SOFT_W*m +: SOFT_W] = 4'sd7;
      else if (total < -8)
        sum[SOFT_W*m +: SOFT_W] = -4'sd8;
      else
        sum[SOFT_W*m +: SOFT_W] = total[SOFT_W-1:0];
    end
  end

endmodule
