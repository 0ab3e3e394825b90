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
  input logic load_ends,                  // load_pos is in the last word of its segment
  input logic [7:0] load_word_len,        // bits from load_pos to the end of its word or segment
  input logic [E_W-1:0] load_bits,
  input logic [POS_W-1:0] fe,
  input logic [POS_W-8:0] fs_last_word,  // word of fs - 1
  input logic [POS_W-8:0] ncb_last_word, // word of Ncb - 1
  input logic [7:0] fs_tail,              // bits of the word of fs - 1 below fs
  input logic [7:0] ncb_tail,             // bits of the word of Ncb - 1 below Ncb
  input logic jump_ends,                  // fe is in the last word of the buffer
  input logic [7:0] jump_len,             // bits from fe to the end of its word or the buffer
  input logic wrap_ends,                  // the fillers start in word 0

  // RUN
  input logic grant,
  input logic [1:0] lead_drop,            // the smallest lead of the active rows, taken off every lead
  output logic active,
  output logic [1:0] lead,                // half-words of the row issued ahead of the slowest row
  output logic [7:0] word,
  output logic [6:0] lo,
  output logic [6:0] issued,              // row bits issued before this run, modulo 128
  output logic [7:0] len,
  output logic final_run
);

  logic [POS_W-1:0] pos;
  logic low;                              // in the segment below the fillers
  logic [E_W-1:0] left;
  logic [5:0] issued_low;                 // row bits issued, modulo 64
  logic issued_high;                      // and the next bit up

  logic [POS_W-8:0] segment_last_word;
  logic ends_in_word;                     // the segment ends in the current word
  logic [7:0] word_len;                   // bits from pos to the end of its word or segment
  logic step_ends;
  logic [7:0] issued_end;                 // at most 63 + 128

  // RUN AT THE CURRENT POSITION
  assign segment_last_word = low ? fs_last_word : ncb_last_word;
  assign len = final_run ? left[7:0] : word_len;
  assign word = pos[14:7];
  assign lo = pos[6:0];
  assign issued = {issued_high, issued_low};
  // Both lengths are summed ahead, and the final run empties the row.
  logic [7:0] issued_word_end;
  logic [7:0] issued_left_end;
  logic [E_W-1:0] left_after_word;

  assign issued_word_end = {2'b0, issued_low} + word_len;
  assign issued_left_end = {2'b0, issued_low} + left[7:0];
  assign issued_end = final_run ? issued_left_end : issued_word_end;
  assign left_after_word = left - E_W'(word_len);

  // The segment's end and the word's length are worked out ahead for each next position,
  // so that the run's length and whether it is the row's last come from registers.
  assign step_ends = segment_last_word == pos[POS_W-1:7] + 8'd1;

  logic [7:0] ends_len;                   // word_len after the segment's last word
  logic [7:0] tail_len;                   // word_len of the segment's last word
  logic [7:0] step_word_len;              // word_len after a run that is not the final one

  assign ends_len = low ? jump_len : wrap_ends ? fs_tail : 8'd128;
  assign tail_len = low ? fs_tail : ncb_tail;
  assign step_word_len = ends_in_word ? ends_len : step_ends ? tail_len : 8'd128;

  // The next final-run flag compares the bits left with each candidate length at once,
  // so that the compare does not wait for the segment-end decode of the next position.
  // A run is at most 128 bits, so the high part of the bits left falls by at most one, and
  // that only when the low byte borrows; it is then decoded from registers.
  logic left_high_zero;
  logic [7:0] left_low_after;
  logic within_ends;
  logic within_tail;
  logic within_word;
  logic step_final;

  assign left_low_after = left[7:0] - word_len;
  assign left_high_zero = left[E_W-1:8] == '0 || (left[E_W-1:8] == (E_W-8)'(1) && left[7:0] < word_len);
  assign within_ends = left_low_after <= ends_len;
  assign within_tail = left_low_after <= tail_len;
  assign within_word = left_low_after <= 8'd128;
  assign step_final = left_high_zero && (ends_in_word ? within_ends : step_ends ? within_tail : within_word);

  always_ff @(posedge clk) begin
    if (load) begin
      pos <= load_pos;
      low <= load_low;
      ends_in_word <= load_ends;
      word_len <= load_word_len;
    end else if (grant && ends_in_word && low) begin
      pos <= fe;
      low <= 1'b0;
      ends_in_word <= jump_ends;
      word_len <= step_word_len;
    end else if (grant && ends_in_word) begin
      pos <= '0;
      low <= 1'b1;
      ends_in_word <= wrap_ends;
      word_len <= step_word_len;
    end else if (grant) begin
      pos <= {pos[POS_W-1:7] + 8'd1, 7'd0};
      ends_in_word <= step_ends;
      word_len <= step_word_len;
    end
  end

  // The final-run flag is a register of its own, so that the job's load decision, which
  // enables the cursors' registers, does not wait for the compare.
  always_ff @(posedge clk) begin
    if (load)
      final_run <= load_bits[E_W-1:8] == '0 && load_bits[7:0] <= load_word_len;
    else if (grant)
      final_run <= step_final;
  end

  // Rows issue in the order of the half-word of the row that their next run starts in, so
  // the lead counts whole half-words; it never passes 2 because only a row with the
  // smallest lead issues and one run covers at most two half-words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      left <= '0;
      issued_low <= '0;
      issued_high <= 1'b0;
      lead <= '0;
    end else if (load) begin
      active <= load_bits != '0;
      left <= load_bits;
      issued_low <= '0;
      issued_high <= 1'b0;
      lead <= '0;
    end else begin
      if (grant) begin
        active <= !final_run;
        left <= final_run ? '0 : left_after_word;
        issued_low <= issued_end[5:0];
        issued_high <= issued_high ^ issued_end[6];
      end
      lead <= lead + (grant ? issued_end[7:6] : 2'd0) - lead_drop;
    end
  end

endmodule
