// Reset synchronizer: asserts at once, releases on the second edge of its own clock.
module harq_reset_sync (
  input logic clk,
  input logic async_rst_n,
  output logic sync_rst_n
);

  harq_sync #(
    .STAGES(2),
    .CLEAR(1'b1)
  ) u_sync (
    .clk(clk),
    .clear_n(async_rst_n),
    .d(1'b1),
    .q(sync_rst_n)
  );

endmodule
