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

  logic [WIDTH-1:0] spare_data;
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
  always_ff @(posedge clk) begin
    if (move) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!move && take) begin
      spare_data <= in_data;
    end
  end

endmodule
