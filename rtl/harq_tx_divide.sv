// Bits per interleaver row, E / Qm, three quotient bits a cycle.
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

  // Three steps a cycle cover E in six cycles, so a job that reaches an idle rate matcher
  // waits 7 cycles rather than 19. Each step is a five-bit subtract on the last remainder.
  localparam int STEPS = 3;
  localparam int CYCLES = E_W / STEPS;

  logic [$clog2(CYCLES+1)-1:0] cycles_left;
  logic [QM_W-1:0] remainder;
  logic [QM_W-1:0] held_divisor;
  logic [QM_W-1:0] remainder_next;
  logic [E_W-1:0] quotient_next;

  assign done = cycles_left == '0;

  // Dividend bits shift out of the top of the quotient register as quotient bits
  // shift in at the bottom.
  always_comb begin
    logic [QM_W:0] trial;
    remainder_next = remainder;
    quotient_next = quotient;
    for (int s = 0; s < STEPS; s++) begin
      trial = {remainder_next, quotient_next[E_W-1]} - {1'b0, held_divisor};
      if (trial[QM_W]) begin
        remainder_next = {remainder_next[QM_W-2:0], quotient_next[E_W-1]};
        quotient_next = {quotient_next[E_W-2:0], 1'b0};
      end else begin
        remainder_next = trial[QM_W-1:0];
        quotient_next = {quotient_next[E_W-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      quotient <= dividend;
      remainder <= '0;
      held_divisor <= divisor;
    end else if (!done) begin
      quotient <= quotient_next;
      remainder <= remainder_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cycles_left <= '0;
    else if (start)
      cycles_left <= ($clog2(CYCLES+1))'(CYCLES);
    else if (!done)
      cycles_left <= cycles_left - 1'b1;
  end

endmodule
