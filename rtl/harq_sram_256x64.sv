// Context table macro, 256 words of 64 bits, read data one cycle after the address.
module harq_sram_256x64 (
  input logic clk,
  input logic enable,
  input logic write,
  input logic [7:0] addr,
  input logic [63:0] write_data,
  output logic [63:0] read_data   // holds while enable is low
);

  fakeram_256x64 u_macro (
    .rd_out(read_data),
    .addr_in(addr),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
