// Spill sender and fill receiver of the two credit links to the memory subsystem.
module harq_link
  import harq_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // JOBS
  input link_job_t link_job,
  input logic link_job_valid,
  output logic link_job_ready,
  output logic link_done,
  output logic link_done_fill,
  output logic link_fill_ok,
  output logic [LEN_W-1:0] link_fill_len,
  output logic link_fill_cut,

  // SPILL READS
  output logic [SLICES-1:0] sp_valid,
  input logic [SLICES-1:0] sp_ready,
  output logic [SLICES-1:0][ADDR_W-1:0] sp_addr,
  output logic [SLICES-1:0][TAG_W-2:0] sp_tag,
  input logic [SLICES-1:0] sp_rsp_valid,
  input logic [SLICES-1:0][TAG_W-2:0] sp_rsp_tag,
  input logic [SLICES-1:0][WORD_W-1:0] sp_rsp_data,

  // FILL WRITES
  output logic [SLICES-1:0] fw_valid,
  input logic [SLICES-1:0] fw_ready,
  output logic [SLICES-1:0][ADDR_W-1:0] fw_addr,
  output logic [SLICES-1:0][1:0] fw_slot,
  output logic [SLICES-1:0][WORD_W-1:0] fw_data,
  input logic [SLICES-1:0][SLOTS*COUNT_W-1:0] rep_wr,

  // LINKS
  output logic [2*WORD_W-1:0] spill_data,
  output logic spill_valid,
  input logic spill_credit,
  output logic spill_up,
  input logic spill_peer_up,
  input logic [2*WORD_W-1:0] fill_data,
  input logic fill_valid,
  output logic fill_credit,
  output logic fill_up,
  input logic fill_peer_up,

  // REGISTERS
  input logic [3:0] fill_depth,
  output logic spill_link_up,
  output logic fill_link_up,
  output logic err_fill_hdr,
  output logic err_fill_cut,
  output logic [CB_W-1:0] err_code_cb
);

  localparam int BEAT_W = 2 * WORD_W;
  localparam int SPILL_SLOTS = 8;           // reorder buffer words, a multiple of the slices
  localparam int SPILL_SLOT_W = $clog2(SPILL_SLOTS);
  localparam int FILL_SLOTS = 8;            // fill buffer beats, the largest FILL_DEPTH
  localparam int FILL_PTR_W = $clog2(FILL_SLOTS) + 1;
  localparam int CURSOR_W = RXWORDS_W - 2;
  localparam int UP_DELAY = 4;
  localparam logic [1:0] FILL_SLOT = 2'd2;  // a FILL ends only after its writes land, so one slot serves

  // LOCAL UP
  logic [2:0] up_count;
  logic local_up;

  always_ff @(posedge clk)
    if (!rst_n)
      up_count <= '0;
    else if (up_count != 3'(UP_DELAY))
      up_count <= up_count + 1'b1;

  always_ff @(posedge clk)
    if (!rst_n)
      local_up <= 1'b0;
    else
      local_up <= up_count == 3'(UP_DELAY);

  logic spill_link;

  // PORT REGISTERS
  // Each link pin has its own register in the rows above the slices. Each fill net down to
  // the band runs between that register and a second one in the band, so fill beats, spill
  // credits and up levels pass the same two stages. Spill beats pass a third, a plain
  // register between the band's beat register and the north rows, so that neither wire
  // runs the whole way from the reorder buffer to the pins.
  // The flops have an inverted output only, so the plain stages of the beats hold the
  // complement of the stage before them and need no inverters.
  logic spill_credit_port;
  logic spill_peer_up_port;
  logic fill_valid_port;
  logic fill_peer_up_port;
  logic [BEAT_W-1:0] fill_data_port;
  logic spill_credit_q;
  logic spill_peer_up_q;
  logic fill_valid_q;
  logic fill_peer_up_q;
  logic [BEAT_W-1:0] fill_data_inverted;
  logic [BEAT_W-1:0] fill_data_q;
  logic spill_beat_valid;
  logic [BEAT_W-1:0] spill_beat_inverted;
  logic spill_valid_q;
  logic [BEAT_W-1:0] spill_data_q;
  logic [BEAT_W-1:0] spill_data_inverted;
  logic fill_credit_q;

  always_ff @(posedge clk) begin
    spill_credit_port <= spill_credit;
    spill_peer_up_port <= spill_peer_up;
    fill_valid_port <= fill_valid;
    fill_peer_up_port <= fill_peer_up;
    fill_data_port <= fill_data;
    fill_data_inverted <= ~fill_data_port;
    spill_data_q <= ~spill_beat_inverted;
    spill_data_inverted <= ~spill_data_q;
  end

  assign fill_data_q = ~fill_data_inverted;
  assign spill_data = ~spill_data_inverted;

  // A beat still in the band when the link is seen down is dropped there, so that the last
  // beat of a cut transfer leaves the pins no later than with two stages.
  always_ff @(posedge clk)
    if (!rst_n) begin
      spill_credit_q <= 1'b0;
      spill_peer_up_q <= 1'b0;
      fill_valid_q <= 1'b0;
      fill_peer_up_q <= 1'b0;
      spill_valid_q <= 1'b0;
      spill_valid <= 1'b0;
      spill_up <= 1'b0;
      fill_credit <= 1'b0;
      fill_up <= 1'b0;
    end else begin
      spill_credit_q <= spill_credit_port;
      spill_peer_up_q <= spill_peer_up_port;
      fill_valid_q <= fill_valid_port;
      fill_peer_up_q <= fill_peer_up_port;
      spill_valid_q <= spill_beat_valid && spill_link;
      spill_valid <= spill_valid_q;
      spill_up <= local_up;
      fill_credit <= fill_credit_q;
      fill_up <= local_up;
    end

  logic fill_link;
  logic fill_link_was;
  logic fill_link_fall;

  assign spill_link = local_up && spill_peer_up_q;
  assign fill_link = local_up && fill_peer_up_q;
  assign spill_link_up = spill_link;
  assign fill_link_up = fill_link;

  always_ff @(posedge clk)
    if (!rst_n)
      fill_link_was <= 1'b0;
    else
      fill_link_was <= fill_link;

  assign fill_link_fall = fill_link_was && !fill_link;

  // JOB INTAKE
  link_job_t job;
  logic job_waiting;
  logic spill_busy;
  logic fill_busy;
  logic spill_start;
  logic fill_start;

  assign link_job_ready = !job_waiting;
  assign spill_start = job_waiting && !job.fill && !spill_busy;
  assign fill_start = job_waiting && job.fill && !fill_busy;

  always_ff @(posedge clk)
    if (link_job_valid && link_job_ready)
      job <= link_job;

  always_ff @(posedge clk)
    if (!rst_n)
      job_waiting <= 1'b0;
    else if (link_job_valid && link_job_ready)
      job_waiting <= 1'b1;
    else if (spill_start || fill_start)
      job_waiting <= 1'b0;

  // ==========================================================================================
  // SPILL
  // ==========================================================================================

  logic [CB_W-1:0] spill_cb;
  logic spill_dir;
  logic [ROW_W-1:0] spill_base;
  logic [RXWORDS_W-1:0] spill_words;
  logic [LEN_W-1:0] spill_len;
  logic spill_header_sent;
  logic spill_sent_all;                    // last beat sent, credits still out
  logic spill_draining;
  logic [RXWORDS_W-1:0] spill_next;        // next word to send, always even
  logic [RXWORDS_W:0] spill_left;          // words still to send
  logic [7:0] spill_credits;
  logic [7:0] spill_depth;                 // the memory's depth, learnt at link-up
  logic spill_ramped;                      // the link-up run of credits has ended
  logic [SPILL_SLOTS-1:0] slot_pending;
  logic [SPILL_SLOTS-1:0] slot_full;
  logic [SPILL_SLOTS-1:0][WORD_W-1:0] reorder;
  logic [SLICES-1:0][CURSOR_W-1:0] read_cursor;
  logic [SLICES-1:0][RXWORDS_W-1:0] read_word;
  logic [SLICES-1:0][SPILL_SLOT_W-1:0] read_slot;
  logic [SLICES-1:0][ROW_W-1:0] read_row;   // base + cursor / 8, kept so the address comes from registers
  logic [SLICES-1:0] read_more;             // the slice still has words to read
  logic [SLICES-1:0] read_take;
  logic spill_restart;
  logic spill_rewind;
  logic spill_send_header;
  logic spill_send_data;
  logic spill_finish;
  logic [SPILL_SLOT_W-2:0] send_pair;
  logic high_present;
  logic beat_ready;
  logic last_beat;

  // SPILL JOB
  always_ff @(posedge clk)
    if (spill_start) begin
      spill_cb <= job.cb;
      spill_dir <= job.dir;
      spill_base <= job.base;
      spill_words <= job.words;
      spill_len <= job.deliver_len;
    end

  // A cut after the header makes the partner drop the transfer, so the words are read again
  // from the first. Reads in flight are waited for before the buffer is cleared.
  assign spill_restart = spill_busy && spill_header_sent && !spill_link;
  assign spill_rewind = spill_draining && slot_pending == '0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      spill_busy <= 1'b0;
      spill_header_sent <= 1'b0;
      spill_sent_all <= 1'b0;
      spill_draining <= 1'b0;
      spill_next <= '0;
      spill_left <= '0;
    end else begin
      if (spill_start)
        spill_busy <= 1'b1;
      else if (spill_finish)
        spill_busy <= 1'b0;

      if (spill_restart || spill_finish || spill_start)
        spill_header_sent <= 1'b0;
      else if (spill_send_header)
        spill_header_sent <= 1'b1;

      if (spill_restart || spill_finish || spill_start)
        spill_sent_all <= 1'b0;
      else if ((spill_send_data && last_beat) || (spill_send_header && spill_words == 0))
        spill_sent_all <= 1'b1;

      if (spill_restart)
        spill_draining <= 1'b1;
      else if (slot_pending == '0)
        spill_draining <= 1'b0;

      if (spill_restart || spill_start)
        spill_next <= '0;
      else if (spill_send_data)
        spill_next <= spill_next + RXWORDS_W'(2);

      if (spill_start)
        spill_left <= (RXWORDS_W+1)'(job.words);
      else if (spill_restart)
        spill_left <= (RXWORDS_W+1)'(spill_words);
      else if (spill_send_data)
        spill_left <= spill_left - (RXWORDS_W+1)'(2);
    end

  // SPILL READS
  // Word i lies in slice i[1:0], so each slice reads every fourth word with its own cursor.
  // A word's buffer entry is i mod SPILL_SLOTS, which only that slice writes, and which is
  // free again once the word before it in that entry has been sent.
  // The slice's words left to read count down from its share of the transfer, so that the
  // flag of further words compares a register with 1 rather than the next word with W.
  for (genvar s = 0; s < SLICES; s++) begin : g_spill_read
    logic [CURSOR_W-1:0] read_left;
    logic [ROW_W-1:0] row_next;
    logic [ADDR_W-1:0] read_address;
    logic [RXWORDS_W-1:0] start_sum;          // W is at most 792, so no carry out
    logic [RXWORDS_W-1:0] rewind_sum;

    assign start_sum = job.words + RXWORDS_W'(SLICES - 1 - s);
    assign rewind_sum = spill_words + RXWORDS_W'(SLICES - 1 - s);
    assign read_word[s] = {read_cursor[s], 2'(s)};
    assign read_slot[s] = read_word[s][SPILL_SLOT_W-1:0];
    assign sp_valid[s] = read_more[s] && !spill_draining && !spill_restart
                         && !slot_pending[read_slot[s]] && !slot_full[read_slot[s]];
    assign read_take[s] = sp_valid[s] && sp_ready[s];
    assign sp_addr[s] = read_address;
    assign sp_tag[s] = (TAG_W-1)'({read_address[0], 2'(s)});

    always_ff @(posedge clk)
      if (!rst_n || spill_start || spill_rewind)
        read_cursor[s] <= '0;
      else if (read_take[s])
        read_cursor[s] <= read_cursor[s] + 1'b1;

    always_ff @(posedge clk)
      if (!rst_n || spill_finish)
        read_more[s] <= 1'b0;
      else if (spill_start)
        read_more[s] <= RXWORDS_W'(s) < job.words;
      else if (spill_rewind)
        read_more[s] <= RXWORDS_W'(s) < spill_words;
      else if (read_take[s])
        read_more[s] <= read_left != CURSOR_W'(1);

    always_ff @(posedge clk)
      if (spill_start)
        read_left <= CURSOR_W'(start_sum >> 2);
      else if (spill_rewind)
        read_left <= CURSOR_W'(rewind_sum >> 2);
      else if (read_take[s])
        read_left <= read_left - 1'b1;

    // The address and tag for the slice port come from a copy of the row and the cursor's
    // bank bits, so that the row and cursor registers, which the step reads, stay by the
    // read logic while the copy stands on the way to the slice.
    assign row_next = read_cursor[s][BANK_W-1:0] == '1 ? read_row[s] + 1'b1 : read_row[s];

    always_ff @(posedge clk)
      if (spill_start) begin
        read_row[s] <= job.base;
        read_address <= {job.base, BANK_W'(0)};
      end else if (spill_rewind) begin
        read_row[s] <= spill_base;
        read_address <= {spill_base, BANK_W'(0)};
      end else if (read_take[s]) begin
        read_row[s] <= row_next;
        read_address <= {row_next, read_cursor[s][BANK_W-1:0] + 1'b1};
      end
  end

  // REORDER BUFFER
  // Each entry is written whole, so it takes one clock gate. The test enables are tied low
  // here and joined to scan_en at the floorplan, as for the clock gates that synthesis infers.
  for (genvar k = 0; k < SPILL_SLOTS; k++) begin : g_reorder
    localparam int SLICE = k % SLICES;
    logic response;
    logic entry_clk;
    logic [WORD_W-1:0] entry_held;

    assign response = sp_rsp_valid[SLICE] && sp_rsp_tag[SLICE][SPILL_SLOT_W-1:0] == SPILL_SLOT_W'(k);

    harq_clock_gate u_gate (
      .clk,
      .enable(response),
      .scan_en(1'b0),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_held <= sp_rsp_data[SLICE];

    assign reorder[k] = entry_held;

    always_ff @(posedge clk)
      if (!rst_n) begin
        slot_pending[k] <= 1'b0;
        slot_full[k] <= 1'b0;
      end else begin
        if (read_take[SLICE] && read_slot[SLICE] == SPILL_SLOT_W'(k))
          slot_pending[k] <= 1'b1;
        else if (response)
          slot_pending[k] <= 1'b0;

        if (spill_rewind)
          slot_full[k] <= 1'b0;
        else if (response)
          slot_full[k] <= 1'b1;
        else if (spill_send_data && send_pair == (SPILL_SLOT_W-1)'(k / 2))
          slot_full[k] <= 1'b0;
      end
  end

  // SPILL SENDER
  // A beat takes an even and the next odd entry, so each half of it is chosen among half of
  // the entries.
  logic [SPILL_SLOTS/2-1:0][WORD_W-1:0] reorder_low;
  logic [SPILL_SLOTS/2-1:0][WORD_W-1:0] reorder_high;
  logic [SPILL_SLOTS/2-1:0] full_low;
  logic [SPILL_SLOTS/2-1:0] full_high;

  for (genvar p = 0; p < SPILL_SLOTS / 2; p++) begin : g_pair
    assign reorder_low[p] = reorder[2*p];
    assign reorder_high[p] = reorder[2*p+1];
    assign full_low[p] = slot_full[2*p];
    assign full_high[p] = slot_full[2*p+1];
  end

  assign send_pair = spill_next[SPILL_SLOT_W-1:1];
  assign high_present = spill_left > (RXWORDS_W+1)'(1);
  assign beat_ready = full_low[send_pair] && (full_high[send_pair] || !high_present);
  assign last_beat = spill_left <= (RXWORDS_W+1)'(2);

  assign spill_send_header = spill_busy && !spill_header_sent && !spill_draining && spill_link
                             && spill_ramped && spill_credits != 0;
  assign spill_send_data = spill_busy && spill_header_sent && !spill_sent_all && spill_link
                           && spill_credits != 0 && beat_ready;

  // The memory may still lose beats it holds in its buffer, so a SPILL ends only when every
  // credit is back, and a link-down before that sends it again. A credit counts as back in
  // the cycle it reaches the band's input register, the cycle in which the memory saw the
  // link up as it sent it.
  assign spill_finish = spill_busy && spill_sent_all && spill_link
                        && spill_credits + 8'(spill_credit_q) == spill_depth;

  always_ff @(posedge clk)
    if (!spill_link)
      spill_credits <= '0;
    else
      spill_credits <= spill_credits + 8'(spill_credit_q) - 8'(spill_send_header || spill_send_data);

  // SPILL DEPTH
  // The memory grants its depth one credit a cycle at link-up. Nothing is sent until that
  // run ends, so its length is the depth.
  always_ff @(posedge clk)
    if (!rst_n || !spill_link)
      spill_ramped <= 1'b0;
    else if (spill_credits != 0 && !spill_credit_q)
      spill_ramped <= 1'b1;

  always_ff @(posedge clk)
    if (!spill_ramped)
      spill_depth <= spill_credits;

  // The beat register in the band loads every cycle, and its contents count only with
  // spill_beat_valid.
  always_ff @(posedge clk)
    if (!rst_n)
      spill_beat_valid <= 1'b0;
    else
      spill_beat_valid <= spill_send_header || spill_send_data;

  always_ff @(posedge clk)
    if (spill_send_header)
      spill_beat_inverted <= ~{(BEAT_W-48)'(0), spill_len, (16-RXWORDS_W)'(0), spill_words, 7'd0, spill_dir, spill_cb};
    else
      spill_beat_inverted <= ~{high_present ? reorder_high[send_pair] : WORD_W'(0), reorder_low[send_pair]};

  // ==========================================================================================
  // FILL
  // ==========================================================================================

  // FILL BUFFER
  // Pointers carry a wrap bit. The receiver keeps the end of the last complete transfer, so a
  // cut drops only the partial transfer behind it.
  logic [FILL_SLOTS-1:0][BEAT_W-1:0] fill_buffer;
  logic [FILL_PTR_W-1:0] fill_write;
  logic [FILL_PTR_W-1:0] fill_read;
  logic [FILL_PTR_W-1:0] fill_commit;
  logic [FILL_PTR_W-1:0] fill_held;
  logic [15:0] incoming_left;               // words still to come in this transfer
  logic fill_push;
  logic fill_pop;
  logic incoming_end;

  assign fill_push = fill_valid_q && fill_link;
  assign fill_held = fill_write - fill_read;
  // Counting words rather than beats keeps an adder off the header's path.
  assign incoming_end = fill_push && (incoming_left == 0 ? fill_data_q[31:16] == 16'd0 : incoming_left <= 16'd2);

  for (genvar k = 0; k < FILL_SLOTS; k++) begin : g_fill_entry
    logic entry_clk;
    logic [BEAT_W-1:0] entry_held;

    harq_clock_gate u_gate (
      .clk,
      .enable(fill_push && fill_write[FILL_PTR_W-2:0] == (FILL_PTR_W-1)'(k)),
      .scan_en(1'b0),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_held <= fill_data_q;

    assign fill_buffer[k] = entry_held;
  end

  // FILL CREDITS
  logic [3:0] depth;
  logic [FILL_PTR_W-1:0] outstanding;       // credits granted and not yet used
  logic grant;

  always_ff @(posedge clk)
    if (fill_link && !fill_link_was)
      depth <= fill_depth;

  assign grant = fill_link && fill_link_was && 5'(fill_held) + 5'(outstanding) < 5'(depth);

  always_ff @(posedge clk)
    if (!rst_n || !fill_link)
      outstanding <= '0;
    else
      outstanding <= outstanding + FILL_PTR_W'(grant) - FILL_PTR_W'(fill_push);

  always_ff @(posedge clk)
    if (!rst_n)
      fill_credit_q <= 1'b0;
    else
      fill_credit_q <= grant;

  // FILL READER
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_HEADER,
    READ_DATA,
    READ_DISCARD,
    READ_LANDING
  } read_state_t;

  read_state_t read_state;
  logic [CB_W-1:0] fill_cb;
  logic fill_dir;
  logic [ROW_W-1:0] fill_base;
  logic [RXWORDS_W-1:0] fill_words;
  logic [LEN_W-1:0] fill_len;
  logic [15:0] read_left;                   // words still to take from the buffer
  logic [RXWORDS_W-1:0] fill_word;          // first word of the beat at the buffer head
  logic [ROW_W-1:0] fill_row;               // base + fill_word / 32
  logic reading_partial;                    // the head transfer has not been received whole
  logic fill_cut;
  logic low_sent;
  logic high_sent;
  logic [BEAT_W-1:0] head;
  logic head_present;
  logic header_match;
  logic header_take;
  logic write_high;
  logic [SLICES-1:0] write_take;
  logic low_done;
  logic high_done;
  logic beat_written;
  logic cut_now;
  logic [SLICES-1:0][7:0] unlanded;         // writes taken by the slice and not yet landed
  logic all_landed;
  logic fill_finish;
  logic [1:0] low_slice;
  logic [1:0] high_slice;

  // BUFFER HEAD
  // The slice writes take the head beat straight from the buffer and register it at the
  // slice ports. The read pointer is also kept one-hot, so that the head is an AND-OR of the
  // entries rather than a multiplexer on the binary pointer.
  logic [FILL_SLOTS-1:0] read_slot_onehot;

  always_ff @(posedge clk)
    if (!rst_n)
      read_slot_onehot <= FILL_SLOTS'(1);
    else if (fill_pop)
      read_slot_onehot <= {read_slot_onehot[FILL_SLOTS-2:0], read_slot_onehot[FILL_SLOTS-1]};

  always_comb begin
    head = '0;
    for (int k = 0; k < FILL_SLOTS; k++)
      head = head | (fill_buffer[k] & {BEAT_W{read_slot_onehot[k]}});
  end

  assign head_present = fill_write != fill_read;
  assign header_match = head[CB_W-1:0] == fill_cb && head[8] == fill_dir && head[31:16] == 16'(fill_words);
  assign header_take = read_state == READ_HEADER && head_present && !cut_now;

  // A cut ends the FILL when the transfer at the buffer head was still coming in, or when
  // the FILL still waits for a header and no complete transfer is buffered.
  assign cut_now = fill_link_fall && ((read_state == READ_DATA && reading_partial)
                                      || (read_state == READ_HEADER && fill_commit == fill_read));

  // BEAT WRITES
  assign low_slice = {fill_word[1], 1'b0};
  assign high_slice = {fill_word[1], 1'b1};
  assign write_high = read_left > 16'd1;

  for (genvar s = 0; s < SLICES; s++) begin : g_fill_write
    assign fw_valid[s] = read_state == READ_DATA && head_present && !cut_now
                         && ((2'(s) == low_slice && !low_sent) || (2'(s) == high_slice && write_high && !high_sent));
    assign fw_addr[s] = {fill_row, fill_word[4:2]};
    assign fw_slot[s] = FILL_SLOT;
    assign fw_data[s] = s % 2 == 0 ? head[WORD_W-1:0] : head[BEAT_W-1:WORD_W];
    assign write_take[s] = fw_valid[s] && fw_ready[s];

    always_ff @(posedge clk)
      if (!rst_n || fill_start)
        unlanded[s] <= '0;
      else
        unlanded[s] <= unlanded[s] + 8'(write_take[s]) - 8'(rep_wr[s][4*FILL_SLOT +: COUNT_W]);
  end

  assign low_done = low_sent || write_take[low_slice];
  assign high_done = high_sent || write_take[high_slice] || !write_high;
  assign beat_written = read_state == READ_DATA && head_present && !cut_now && low_done && high_done;
  assign all_landed = unlanded == '0;

  assign fill_pop = header_take || beat_written || (read_state == READ_DISCARD && head_present);
  assign fill_finish = (header_take && !header_match) || (read_state == READ_LANDING && all_landed);

  always_ff @(posedge clk)
    if (fill_start) begin
      fill_cb <= job.cb;
      fill_dir <= job.dir;
      fill_base <= job.base;
      fill_words <= job.words;
    end

  always_ff @(posedge clk)
    if (header_take)
      fill_len <= head[47:32];

  always_ff @(posedge clk)
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_left <= '0;
      fill_row <= '0;
      fill_word <= '0;
      low_sent <= 1'b0;
      high_sent <= 1'b0;
      fill_cut <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE:
          if (fill_start) begin
            read_state <= READ_HEADER;
            fill_cut <= 1'b0;
          end
        READ_HEADER:
          if (cut_now) begin
            read_state <= READ_LANDING;
            fill_cut <= 1'b1;
          end else if (header_take) begin
            read_left <= head[31:16];
            fill_word <= '0;
            fill_row <= fill_base;
            if (!header_match)
              read_state <= head[31:16] == 0 ? READ_IDLE : READ_DISCARD;
            else
              read_state <= head[31:16] == 0 ? READ_LANDING : READ_DATA;
          end
        READ_DATA:
          if (cut_now) begin
            read_state <= READ_LANDING;
            fill_cut <= 1'b1;
          end else if (beat_written) begin
            read_left <= read_left - 16'd2;
            fill_word <= fill_word + RXWORDS_W'(2);
            if (fill_word[4:1] == '1)
              fill_row <= fill_row + 1'b1;
            if (read_left <= 16'd2)
              read_state <= READ_LANDING;
          end
        READ_DISCARD:
          if (fill_link_fall && reading_partial)
            read_state <= READ_IDLE;
          else if (head_present) begin
            read_left <= read_left - 16'd2;
            if (read_left <= 16'd2)
              read_state <= READ_IDLE;
          end
        READ_LANDING:
          if (all_landed)
            read_state <= READ_IDLE;
        default:
          read_state <= READ_IDLE;
      endcase

      if (beat_written || cut_now) begin
        low_sent <= 1'b0;
        high_sent <= 1'b0;
      end else begin
        if (write_take[low_slice])
          low_sent <= 1'b1;
        if (write_take[high_slice])
          high_sent <= 1'b1;
      end
    end

  // A discarded transfer is still dropped beat by beat after the FILL has ended, and a
  // later FILL waits for the reader.
  assign fill_busy = read_state != READ_IDLE;

  // TRANSFER BOUNDARIES
  always_ff @(posedge clk)
    if (!rst_n) begin
      fill_write <= '0;
      fill_read <= '0;
      fill_commit <= '0;
      incoming_left <= '0;
      reading_partial <= 1'b0;
    end else begin
      if (fill_link_fall && reading_partial) begin
        fill_write <= fill_read + FILL_PTR_W'(fill_pop);
        fill_commit <= fill_read + FILL_PTR_W'(fill_pop);
      end else if (fill_link_fall) begin
        fill_write <= fill_commit;
      end else if (fill_push) begin
        fill_write <= fill_write + 1'b1;
        if (incoming_end)
          fill_commit <= fill_write + 1'b1;
      end

      if (fill_pop)
        fill_read <= fill_read + 1'b1;

      if (fill_link_fall || incoming_end)
        incoming_left <= '0;
      else if (fill_push)
        incoming_left <= incoming_left == 0 ? fill_data_q[31:16] : incoming_left - 16'd2;

      if (fill_link_fall || incoming_end || read_state == READ_IDLE)
        reading_partial <= 1'b0;
      else if (header_take && fill_commit == fill_read)
        reading_partial <= 1'b1;
    end

  // ==========================================================================================
  // DONE AND ERRORS
  // ==========================================================================================

  // A spill and a fill may end in the same cycle. The fill is reported first and the spill
  // in the next cycle, since a fill cannot end twice in a row.
  logic spill_owed;

  always_ff @(posedge clk)
    if (!rst_n) begin
      link_done <= 1'b0;
      link_done_fill <= 1'b0;
      spill_owed <= 1'b0;
      err_fill_hdr <= 1'b0;
      err_fill_cut <= 1'b0;
    end else begin
      link_done <= fill_finish || spill_finish || spill_owed;
      link_done_fill <= fill_finish;
      spill_owed <= fill_finish && (spill_finish || spill_owed);
      err_fill_hdr <= header_take && !header_match;
      err_fill_cut <= cut_now;
    end

  always_ff @(posedge clk)
    if (fill_finish) begin
      link_fill_ok <= read_state == READ_LANDING && !fill_cut;
      link_fill_cut <= fill_cut;
    end

  always_ff @(posedge clk)
    if (header_take || cut_now)
      err_code_cb <= fill_cb;

  assign link_fill_len = fill_len;

  // CHECKS
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!fill_push || fill_held < FILL_PTR_W'(FILL_SLOTS));
      assert (!(read_state == READ_DATA && head_present) || read_left == 16'(fill_words) - 16'(fill_word));
      assert (spill_credits != 8'hff || !spill_credit_q);
      assert (!spill_ramped || spill_credits <= spill_depth);
    end

endmodule
