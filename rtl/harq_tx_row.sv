// Bit store of one interleaver row: the row's next bits from bit 0, moved down as beats use them.
module harq_tx_row #(
  parameter int WIDTH = 256,
  parameter int VIEW = 64                 // bits the interleave network reads
) (
  input logic clk,

  // LANDING RUN
  input logic write,
  input logic [WIDTH-1:0] mask,           // positions the run covers
  input logic [127:0] data,               // rotated to the positions, modulo 128

  // BEAT GROUP END
  input logic shift,
  input logic shift_word,                 // by 128 bits, else by 64

  output logic [VIEW-1:0] bits
);

  logic [WIDTH-1:0] store;

  // A run lands after the group's bits have moved down, at positions counted from the new bit 0.
  always_ff @(posedge clk) begin
    for (int k = 0; k < WIDTH; k++)
      if (write && mask[k])
        store[k] <= data[k % 128];
      else if (shift && shift_word && k + 128 < WIDTH)
        store[k] <= store[k + 128];
      else if (shift && !shift_word && k + 64 < WIDTH)
        store[k] <= store[k + 64];
  end

  assign bits = store[VIEW-1:0];

endmodule
