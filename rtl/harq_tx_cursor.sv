// Read cursor of one interleaver row: the next run of non-filler bits within one word.
module harq_tx_cursor
  import harq_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // JOB
  input logic load,
  input logic [POS_W-1:0] load_pos,      // a non-filler position
  input logic load_low,                   // load_pos is below the fillers
  input logic [E_W-1:0] load_bits,
  input logic [POS_W-1:0] fe,
  input logic [POS_W-1:0] fs_last,       // fs - 1
  input logic [POS_W-1:0] ncb_last,      // Ncb - 1

  // CHUNK
  input logic grant,
  output logic active,
  output logic [7:0] word,
  output logic [6:0] lo,
  output logic [7:0] len,
  output logic final_chunk
);

  logic [POS_W-1:0] pos;
  logic low;                              // in the segment below the fillers
  logic [E_W-1:0] left;

  logic [POS_W-1:0] segment_last;
  logic ends_in_word;
  logic [7:0] word_len;

  // CHUNK OF THE CURRENT POSITION
  assign segment_last = low ? fs_last : ncb_last;
  assign ends_in_word = segment_last[POS_W-1:7] == pos[POS_W-1:7];
  assign word_len = ends_in_word ? {1'b0, segment_last[6:0]} - {1'b0, pos[6:0]} + 8'd1
                                 : 8'd128 - {1'b0, pos[6:0]};
  assign final_chunk = left[E_W-1:8] == '0 && left[7:0] <= word_len;
  assign len = final_chunk ? left[7:0] : word_len;
  assign word = pos[14:7];
  assign lo = pos[6:0];
  assign active = left != '0;

  always_ff @(posedge clk) begin
    if (load) begin
      pos <= load_pos;
      low <= load_low;
    end else if (grant && ends_in_word) begin
      pos <= low ? fe : '0;
      low <= !low;
    end else if (grant) begin
      pos <= {pos[POS_W-1:7] + 8'd1, 7'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      left <= '0;
    else if (load)
      left <= load_bits;
    else if (grant)
      left <= left - E_W'(len);
  end

endmodule
