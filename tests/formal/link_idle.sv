// Proof that the fill reader never rests in its idle state with the head transfer marked partial.
module link_idle_check (
  input logic clk,
  input logic rst_n,
  input logic [2:0] read_state,
  input logic reading_partial,
  input logic [15:0] incoming_left,
  input logic [15:0] read_left,
  input logic [3:0] fill_write,
  input logic [3:0] fill_read,
  input logic [3:0] fill_commit,
  input logic [7:0] read_slot_onehot,
  input logic [3:0] fill_held,
  input logic fill_push,
  input logic [255:0] fill_data_q,
  input logic [7:0][255:0] fill_buffer
);

  localparam logic [2:0] READ_IDLE = 3'd0;
  localparam logic [2:0] READ_HEADER = 3'd1;
  localparam logic [2:0] READ_LANDING = 3'd4;

  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // PROPERTY
  always_comb
    if (reset_seen)
      idle_clear: assert (read_state != READ_IDLE || !reading_partial);

  // BEAT ROLES
  // Each buffered beat keeps the role that the incoming count gave it: a header with its
  // word count, or a data beat with the words still to come from it on.
  logic [7:0] slot_header;
  logic [7:0][15:0] slot_words;

  always_ff @(posedge clk)
    if (fill_push) begin
      slot_header[fill_write[2:0]] <= incoming_left == 16'd0;
      slot_words[fill_write[2:0]] <= incoming_left == 16'd0 ? fill_data_q[31:16] : incoming_left;
    end

  function automatic logic ends(logic [2:0] slot);
    return slot_header[slot] ? slot_words[slot] == 16'd0 : slot_words[slot] <= 16'd2;
  endfunction

  function automatic logic [15:0] words_after(logic [2:0] slot);
    return slot_header[slot] ? slot_words[slot] : slot_words[slot] - 16'd2;
  endfunction

  // LEMMAS
  // The property alone is not inductive. These hold in every reachable state as well and are
  // proved with it, and together they are.
  logic boundary;                           // the reader waits for a header
  logic [3:0] commit_ahead;
  logic [2:0] head_slot;
  logic [2:0] last_slot;
  logic [7:0] present;                      // by slot
  logic [7:0] present_end;
  logic [7:0] after_commit;

  assign boundary = read_state == READ_IDLE || read_state == READ_HEADER || read_state == READ_LANDING;
  assign commit_ahead = fill_commit - fill_read;
  assign head_slot = fill_read[2:0];
  assign last_slot = fill_write[2:0] - 3'd1;

  for (genvar k = 0; k < 8; k++) begin : g_slot
    logic [2:0] place;                      // places after the head

    assign place = 3'(k) - head_slot;
    assign present[k] = {1'b0, place} < fill_held;
    assign present_end[k] = present[k] && ends(3'(k));
    assign after_commit[k] = {1'b0, place} >= commit_ahead;

    always_comb
      if (reset_seen) begin
        header_stored: assert (!present[k] || !slot_header[k] || fill_buffer[k][31:16] == slot_words[k]);
        roles_follow: assert (!present[k] || !present[(k + 1) % 8] || 3'((k + 1) % 8) == head_slot
                              || (slot_header[(k + 1) % 8] == ends(3'(k))
                                  && (slot_header[(k + 1) % 8] || slot_words[(k + 1) % 8] == words_after(3'(k)))));
        commit_last: assert (reading_partial || !present[k] || !after_commit[k] || !ends(3'(k)));
      end
  end

  always_comb
    if (reset_seen) begin
      state_known: assert (read_state <= READ_LANDING);
      read_onehot: assert (read_slot_onehot == 8'(1) << head_slot);
      held_bound: assert (fill_held <= 4'd8);
      incoming_last: assert (fill_held == 4'd0
                             || ((incoming_left == 16'd0) == ends(last_slot)
                                 && (incoming_left == 16'd0 || incoming_left == words_after(last_slot))));
      reader_role: assert (fill_held == 4'd0
                           || (boundary ? slot_header[head_slot]
                                        : !slot_header[head_slot] && slot_words[head_slot] == read_left));
      reader_waits: assert (fill_held != 4'd0
                            || (boundary ? incoming_left == 16'd0
                                         : incoming_left == read_left && incoming_left != 16'd0));
      partial_meaning: assert (reading_partial == (!boundary && present_end == '0));
      commit_inside: assert (reading_partial || commit_ahead <= fill_held);
      commit_after_end: assert (reading_partial || commit_ahead == 4'd0 || ends(fill_commit[2:0] - 3'd1));
    end

endmodule

bind harq_link link_idle_check u_idle_check (.read_state(read_state), .*);
