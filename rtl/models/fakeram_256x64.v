// Simulation model of the 256x64 context table macro with a plain write.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] mem [0:255];

  // Read data is the word before the write, registered one cycle after the address, and holds
  // while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
