// Next word of a delivery: the words before the fillers, then from the word of fe on.
module harq_rx_walk
  import harq_pkg::*;
(
  input  logic [POS_W-1:0] fs,
  input  logic [POS_W-1:0] fe,
  input  logic [LEN_W-1:0] deliver_len,
  input  logic [RXWORDS_W-1:0] word,
  input  logic post,                          // the word's positions from fe on
  output logic last,
  output logic [RXWORDS_W-1:0] next_word,
  output logic next_post
);

  logic [LEN_W-1:0] pre_end;
  logic [RXWORDS_W-1:0] pre_last;
  logic [RXWORDS_W-1:0] post_last;
  logic has_post;

  always_comb begin
    pre_end = (deliver_len < LEN_W'(fs)) ? deliver_len : LEN_W'(fs);
    pre_last = RXWORDS_W'((pre_end - 1'b1) >> 5);
    post_last = RXWORDS_W'((deliver_len - 1'b1) >> 5);
    has_post = deliver_len > LEN_W'(fe);
    if (!post) begin
      last = (word == pre_last) && !has_post;
      next_word = (word == pre_last) ? fe[POS_W-1:5] : word + 1'b1;
      next_post = word == pre_last;
    end else begin
      last = word == post_last;
      next_word = word + 1'b1;
      next_post = 1'b1;
    end
  end

endmodule
