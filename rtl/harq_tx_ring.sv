// Bit ring of one interleaver row: chunks land at the write position, beats take from the read position.
module harq_tx_ring #(
  parameter int LINES = 2,                // 128-bit lines, a power of two
  parameter int TAKE = 128,               // most bits one beat takes
  localparam int POS_W = 7 + $clog2(LINES)
) (
  input logic clk,

  // LANDING CHUNK
  input logic write,
  input logic [POS_W-8:0] write_line,     // line of the chunk's first bit
  input logic [127:0] first_mask,         // offsets written in that line
  input logic [127:0] second_mask,        // offsets written in the line after it
  input logic [127:0] write_data,         // already rotated to the line offsets

  // BEAT
  input logic read,
  input logic [POS_W-1:0] read_pos,
  input logic [7:0] read_take,
  output logic [TAKE-1:0] bits
);

  localparam int LINE_W = POS_W - 7;

  logic [LINES-1:0][127:0] lines;

  // WRITE
  logic [LINE_W-1:0] write_next;

  assign write_next = write_line + LINE_W'(1);

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++)
      for (int k = 0; k < 128; k++)
        if (write && ((LINE_W'(l) == write_line && first_mask[k]) || (LINE_W'(l) == write_next && second_mask[k])))
          lines[l][k] <= write_data[k];
  end

  // READ
  logic [POS_W-1:0] held_pos;
  logic [7:0] held_take;
  logic [LINE_W-1:0] read_line;
  logic [255:0] window;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] shifted;                  // bits above TAKE fall away
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TAKE-1:0] mask;

  always_ff @(posedge clk) begin
    if (read) begin
      held_pos <= read_pos;
      held_take <= read_take;
    end
  end

  assign read_line = held_pos[7 +: LINE_W];
  assign window = {lines[read_line + LINE_W'(1)], lines[read_line]};
  assign shifted = window >> held_pos[6:0];

  always_comb
    for (int k = 0; k < TAKE; k++)
      mask[k] = 8'(k) < held_take;

  always_ff @(posedge clk)
    bits <= shifted[TAKE-1:0] & mask;

endmodule
