// Round-robin read permit for one bank a cycle, so that responses of one kind never meet.
module harq_slice_permit #(
  parameter int BANKS = 8
) (
  input logic clk,
  input logic rst_n,
  input logic [BANKS-1:0] want1,     // bank has a read for the cycle after next
  input logic [BANKS-1:0] want2,     // and a second one behind it
  output logic [BANKS-1:0] permit    // for the next cycle, registered in the banks
);

  logic [BANKS-1:0] last;            // permit in use this cycle
  logic [BANKS-1:0] above;           // banks after the last winner
  logic [BANKS-1:0] eligible;
  logic [BANKS-1:0] eligible_above;

  // A bank that holds a permit this cycle spends one read with it, so it needs a second
  // read to be eligible again.
  assign eligible = (last & want2) | (~last & want1);
  assign eligible_above = eligible & above;

  // ROUND ROBIN
  always_comb begin
    if (eligible_above != '0)
      permit = eligible_above & (~eligible_above + 1'b1);
    else
      permit = eligible & (~eligible + 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
      above <= '0;
    end else begin
      last <= permit;
      if (permit != '0)
        above <= ~((permit << 1) - 1'b1);
    end
  end

endmodule
