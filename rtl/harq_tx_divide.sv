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

  // Qm is 1, 2, 4, 6, 8 or 10, so E / Qm is E shifted right by the power of two in Qm and
  // then divided by its odd part of 1, 3 or 5. Each step then works on a remainder below 5,
  // a few gates deep. Three steps a cycle cover E in six cycles, so a job that reaches an
  // idle rate matcher waits 7 cycles rather than 19.
  localparam int STEPS = 3;
  localparam int CYCLES = E_W / STEPS;

  logic [$clog2(CYCLES+1)-1:0] cycles_left;
  logic [2:0] remainder;
  logic by_three;
  logic by_five;
  logic [2:0] remainder_next;
  logic [E_W-1:0] quotient_next;
  logic [E_W-1:0] shifted;

  assign done = cycles_left == '0;

  always_comb
    case (divisor)
      4'd2, 4'd6, 4'd10: shifted = dividend >> 1;
      4'd4: shifted = dividend >> 2;
      4'd8: shifted = dividend >> 3;
      default: shifted = dividend;
    endcase

  // Dividend bits shift out of the top of the quotient register as quotient bits
  // shift in at the bottom.
  always_comb begin
    logic [3:0] trial;
    logic take;
    remainder_next = remainder;
    quotient_next = quotient;
    for (int s = 0; s < STEPS; s++) begin
      trial = {remainder_next, quotient_next[E_W-1]};
      take = trial >= (by_five ? 4'd5 : by_three ? 4'd3 : 4'd1);
      if (take)
        trial = trial - (by_five ? 4'd5 : by_three ? 4'd3 : 4'd1);
      remainder_next = trial[2:0];
      quotient_next = {quotient_next[E_W-2:0], take};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      quotient <= shifted;
      remainder <= '0;
      by_three <= divisor == 4'd6;
      by_five <= divisor == 4'd10;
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
