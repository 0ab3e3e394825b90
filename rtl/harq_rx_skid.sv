// Two-entry skid buffer whose ready output comes from a register.
module harq_rx_skid #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [WIDTH-1:0] in_data,
  input  logic in_valid,
  output logic in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic out_valid,
  input  logic out_ready
);

  logic spare_valid;
  logic take;
  logic move;
  logic spare_valid_next;

  assign take = in_valid && in_ready;
  assign move = !out_valid || out_ready;
  assign spare_valid_next = move ? 1'b0 : (spare_valid || take);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (move) begin
        out_valid <= spare_valid || take;
      end
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next;
    end
  end

  // DATA
  // The output register is held inverted, so that its consumers take the flops' inverted
  // outputs, and it takes the spare's inverted output in the same way.
  logic [WIDTH-1:0] out_data_n;
  logic [WIDTH-1:0] spare_data;

  logic out_clk;
  logic spare_clk;

  harq_clock_gate u_out_gate (
    .clk,
    .enable(move),
    .scan_en(1'b0),
    .gated_clk(out_clk)
  );

  // The spare takes the input whenever it is free and the output holds, so that its gate
  // waits on no input port. Data taken without a beat is never marked valid.
  harq_clock_gate u_spare_gate (
    .clk,
    .enable(!move && in_ready),
    .scan_en(1'b0),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_n <= ~(spare_valid ? spare_data : in_data);
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_data = ~out_data_n;

endmodule
