// Bits per interleaver row, E / Qm, one quotient bit a cycle.
module harq_tx_divide
  import harq_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic [E_W-1:0] dividend,
  input logic [QM_W-1:0] divisor,
  output logic done,
  output logic [E_W-1:0] quotient
);

  logic [$clog2(E_W+1)-1:0] steps;
  logic [QM_W-1:0] remainder;
  logic [QM_W:0] trial;
  logic [QM_W-1:0] held_divisor;

  assign trial = {remainder, quotient[E_W-1]} - {1'b0, held_divisor};
  assign done = steps == '0;

  // Dividend bits shift out of the top of the quotient register as quotient bits
  // shift in at the bottom.
  always_ff @(posedge clk) begin
    if (start) begin
      quotient <= dividend;
      remainder <= '0;
      held_divisor <= divisor;
    end else if (!done) begin
      if (trial[QM_W]) begin
        remainder <= {remainder[QM_W-2:0], quotient[E_W-1]};
        quotient <= {quotient[E_W-2:0], 1'b0};
      end else begin
        remainder <= trial[QM_W-1:0];
        quotient <= {quotient[E_W-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      steps <= '0;
    else if (start)
      steps <= ($clog2(E_W+1))'(E_W);
    else if (!done)
      steps <= steps - 1'b1;
  end

endmodule
