// Context table of 256 codeblocks, 128 bits each over two 64-bit macros.
module harq_context (
  input logic clk,
  input logic read,
  input logic write_low,
  input logic write_high,
  input logic [7:0] addr,
  input logic [127:0] write_data,
  output logic [127:0] read_data     // two cycles after the address
);

  logic [63:0] low_data;
  logic [63:0] high_data;

  harq_sram_256x64 u_low (
    .clk(clk),
    .enable(read || write_low),
    .write(write_low),
    .addr(addr),
    .write_data(write_data[63:0]),
    .read_data(low_data)
  );

  harq_sram_256x64 u_high (
    .clk(clk),
    .enable(read || write_high),
    .write(write_high),
    .addr(addr),
    .write_data(write_data[127:64]),
    .read_data(high_data)
  );

  // The macros' clock-to-Q leaves too little of the cycle for logic, so their data is
  // registered here before any use.
  always_ff @(posedge clk)
    read_data <= {high_data, low_data};

endmodule
