// Rate matcher: reads a stored transmit codeblock row by row and sends the interleaved bits.
module harq_tx_match
  import harq_pkg::*;
  import harq_tx_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // JOBS
  input tx_job_t tx_job,
  input logic tx_job_valid,
  output logic tx_job_ready,

  // SLICE READS
  output logic [SLICES-1:0] tr_valid,
  input logic [SLICES-1:0] tr_ready,
  output logic [SLICES-1:0][ADDR_W-1:0] tr_addr,
  output logic [SLICES-1:0][TAG_W-1:0] tr_tag,
  input logic [SLICES-1:0] tr_rsp_valid,
  input logic [SLICES-1:0][TAG_W-1:0] tr_rsp_tag,
  input logic [SLICES-1:0][WORD_W-1:0] tr_rsp_data,

  // MODULATOR STREAM
  output logic [WORD_W-1:0] mod_tdata,
  output logic mod_tvalid,
  input logic mod_tready,
  output logic mod_tlast,
  output logic [USER_W-1:0] mod_tuser,
  output logic tx_done
);

  localparam int ROW_COUNT = MAX_ROWS;
  localparam int ROW_INDEX_W = $clog2(ROW_COUNT);
  localparam int POOL_ENTRIES = 22;       // one read a cycle over a 19-cycle round trip and 3 own cycles
  localparam int POOL_INDEX_W = $clog2(POOL_ENTRIES);
  localparam int TOKENS = 3;              // beats between the fire decision and the modulator
  localparam int BEATS_W = E_W - 7 + 1;
  localparam int SPACE_W = 11;            // signed free space of a row store
  localparam int VIEW_W = 128 + (ROW_COUNT - 1) * 64;
  localparam int RUN_W = ADDR_W + 2 + ROW_INDEX_W + 7 + 8 + 1;
  localparam int META_W = ROW_INDEX_W + 7 + 8 + 1;

  // Each row store holds two words, so that a row takes its next word at any time while it
  // gives its current one to the beats; one word and a group would give the rows only half
  // of that time, and at Qm 4 to 10 the one landing port could not keep up.
  localparam int STORE_W = 256;

  // SETUP
  tx_job_t setup_job;
  logic setup_valid;
  logic divide_done;
  logic [E_W-1:0] row_bits;
  logic take_job;
  logic fetch_busy;
  logic send_full;

  assign tx_job_ready = !setup_valid;
  assign take_job = setup_valid && divide_done && !fetch_busy && !send_full;

  // The next job's cursors load in the cycle in which the last one issues its final
  // run, so that a single cursor at Qm 1 issues a read every cycle across jobs.

  // Registers written whole have a clock gate of their own. Its test enable is tied low here
  // and joined to scan_en at the floorplan, as for the clock gates that synthesis infers.
  logic setup_clk;

  harq_clock_gate u_setup_gate (
    .clk,
    .enable(tx_job_valid && tx_job_ready),
    .scan_en(1'b0),
    .gated_clk(setup_clk)
  );

  always_ff @(posedge setup_clk)
    setup_job <= tx_job;

  always_ff @(posedge clk) begin
    if (!rst_n)
      setup_valid <= 1'b0;
    else if (tx_job_valid && tx_job_ready)
      setup_valid <= 1'b1;
    else if (take_job)
      setup_valid <= 1'b0;
  end

  harq_tx_divide u_divide (
    .clk,
    .rst_n,
    .start(tx_job_valid && tx_job_ready),
    .dividend(tx_job.e),
    .divisor(tx_job.qm),
    .done(divide_done),
    .quotient(row_bits)
  );

  // FETCH JOB
  logic load_rows;
  logic [ROW_W-1:0] fetch_base;
  logic [POS_W-1:0] fetch_fe;
  logic [POS_W-8:0] fetch_fs_last_word;
  logic [POS_W-8:0] fetch_ncb_last_word;
  logic [7:0] fetch_fs_tail;
  logic [7:0] fetch_ncb_tail;
  logic fetch_jump_ends;
  logic [7:0] fetch_jump_len;
  logic fetch_wrap_ends;
  logic [POS_W-1:0] fs_last;
  logic [POS_W-1:0] ncb_last;
  logic first_run;

  assign load_rows = take_job && !setup_job.discard;

  // Row 0 loads with the job and rows 1 to 9 a cycle later, from the same setup registers,
  // to halve the load's fanout. Row 0 issues first in any case, so the order is unchanged.
  logic load_rest;

  always_ff @(posedge clk) begin
    if (!rst_n)
      load_rest <= 1'b0;
    else
      load_rest <= load_rows;
  end

  // The segment ends of the job, shared by the cursors
  assign fs_last = setup_job.fs - POS_W'(1);
  assign ncb_last = setup_job.ncb - POS_W'(1);

  always_ff @(posedge clk) begin
    if (load_rows) begin
      fetch_base <= setup_job.base;
      fetch_fe <= setup_job.fe;
      fetch_fs_last_word <= fs_last[POS_W-1:7];
      fetch_ncb_last_word <= ncb_last[POS_W-1:7];
      fetch_fs_tail <= {1'b0, fs_last[6:0]} + 8'd1;
      fetch_ncb_tail <= {1'b0, ncb_last[6:0]} + 8'd1;
      fetch_jump_ends <= ncb_last[POS_W-1:7] == setup_job.fe[POS_W-1:7];
      fetch_jump_len <= ncb_last[POS_W-1:7] == setup_job.fe[POS_W-1:7]
                        ? {1'b0, ncb_last[6:0]} - {1'b0, setup_job.fe[6:0]} + 8'd1
                        : 8'd128 - {1'b0, setup_job.fe[6:0]};
      fetch_wrap_ends <= fs_last[POS_W-1:7] == '0;
    end
  end

  // CURSORS
  logic [ROW_COUNT-1:0] active;
  logic [ROW_COUNT-1:0][1:0] lead;
  logic [ROW_COUNT-1:0][7:0] cursor_word;
  logic [ROW_COUNT-1:0][6:0] cursor_lo;
  logic [ROW_COUNT-1:0][7:0] cursor_len;
  logic [ROW_COUNT-1:0] cursor_final;
  logic [ROW_COUNT-1:0] grant;
  logic [1:0] lead_drop;

  // ROW STARTS
  // Each row start's segment and word length are worked out for two rows a cycle, in two
  // steps over the six cycles after the job reaches the setup registers. The division keeps
  // the job there for as long, so every row's values are ready when it loads.
  localparam int PAIRS = ROW_COUNT / 2;

  logic [PAIRS-1:0] first_pair;           // rows in the first step, one-hot
  logic [PAIRS-1:0] second_pair;
  logic [ROW_COUNT-1:0][POS_W-1:0] row_starts;
  logic [ROW_COUNT-1:0] row_fillers;      // the start is among the fillers
  logic [ROW_COUNT-1:0] row_low;
  logic [ROW_COUNT-1:0] row_ends;
  logic [ROW_COUNT-1:0][7:0] row_word_len;
  logic [ROW_COUNT-1:0][POS_W-1:0] row_first;

  assign row_starts = setup_job.row_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pair <= '0;
      second_pair <= '0;
    end else begin
      first_pair <= tx_job_valid && tx_job_ready ? PAIRS'(1) : first_pair << 1;
      second_pair <= first_pair;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_start
    logic [POS_W-1:0] first_start;
    logic [POS_W-1:0] pair_start;         // the row's start between the steps
    logic pair_fillers;
    logic pair_low;
    logic [POS_W-1:0] start;
    logic [POS_W-1:0] segment_last;

    always_comb begin
      first_start = '0;
      for (int p = 0; p < PAIRS; p++)
        if (first_pair[p])
          first_start = first_start | row_starts[2 * p + h];
    end

    always_ff @(posedge clk) begin
      pair_start <= first_start;
      pair_fillers <= first_start >= setup_job.fs && first_start < setup_job.fe;
      pair_low <= first_start < setup_job.fs;
    end

    assign start = pair_fillers ? setup_job.fe : pair_start;
    assign segment_last = pair_low ? fs_last : ncb_last;

    always_ff @(posedge clk) begin
      for (int p = 0; p < PAIRS; p++)
        if (second_pair[p]) begin
          row_fillers[2 * p + h] <= pair_fillers;
          row_low[2 * p + h] <= pair_low;
          row_ends[2 * p + h] <= segment_last[POS_W-1:7] == start[POS_W-1:7];
          row_word_len[2 * p + h] <= segment_last[POS_W-1:7] == start[POS_W-1:7]
                                     ? {1'b0, segment_last[6:0]} - {1'b0, start[6:0]} + 8'd1
                                     : 8'd128 - {1'b0, start[6:0]};
        end
    end
  end

  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_cursor
    assign row_first[r] = row_fillers[r] ? setup_job.fe : row_starts[r];

    harq_tx_cursor u_cursor (
      .clk,
      .rst_n,
      .load(r == 0 ? load_rows : load_rest),
      .load_pos(row_first[r]),
      .load_low(row_low[r]),
      .load_ends(row_ends[r]),
      .load_word_len(row_word_len[r]),
      .load_bits(QM_W'(r) < setup_job.qm ? row_bits : '0),
      .fe(fetch_fe),
      .fs_last_word(fetch_fs_last_word),
      .ncb_last_word(fetch_ncb_last_word),
      .fs_tail(fetch_fs_tail),
      .ncb_tail(fetch_ncb_tail),
      .jump_ends(fetch_jump_ends),
      .jump_len(fetch_jump_len),
      .wrap_ends(fetch_wrap_ends),
      .grant(grant[r]),
      .lead_drop,
      .active(active[r]),
      .lead(lead[r]),
      .word(cursor_word[r]),
      .lo(cursor_lo[r]),
      .len(cursor_len[r]),
      .final_run(cursor_final[r])
    );
  end

  // With two rows or more active, one stays active after this cycle's run; a single row is
  // always the one picked, so the job ends when it advances with its final run.
  logic single_active;

  always_comb begin
    single_active = 1'b0;
    for (int r = 0; r < ROW_COUNT; r++)
      if (active == ROW_COUNT'(1) << r)
        single_active = 1'b1;
  end

  logic advance;

  assign fetch_busy = load_rest || (|active && !(single_active && advance && |(active & cursor_final)));

  // RUN ORDER
  // The active row with the smallest lead goes next, the lowest row first, so that no row
  // runs more than a half-word ahead of another; every run then finds room in its row store.
  logic [ROW_COUNT-1:0] at_zero;
  logic [ROW_COUNT-1:0] at_one;
  logic [ROW_COUNT-1:0] eligible;
  logic [ROW_COUNT-1:0] pick;
  logic runs_full;
  logic [RUN_W-1:0] run_in;

  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_lead
    assign at_zero[r] = active[r] && lead[r] == 2'd0;
    assign at_one[r] = active[r] && lead[r] == 2'd1;
  end

  assign lead_drop = |at_zero ? 2'd0 : |at_one ? 2'd1 : |active ? 2'd2 : 2'd0;
  assign eligible = |at_zero ? at_zero : |at_one ? at_one : active;

  assign pick = eligible & ~(eligible - ROW_COUNT'(1));
  assign advance = |active && !runs_full;
  assign grant = advance ? pick : '0;

  always_comb begin
    run_in = '0;
    for (int r = 0; r < ROW_COUNT; r++)
      if (pick[r])
        run_in = {fetch_base + ROW_W'(cursor_word[r][7:5]), cursor_word[r][4:2], cursor_word[r][1:0],
                  ROW_INDEX_W'(r), cursor_lo[r], cursor_len[r], first_run};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_run <= 1'b0;
    else if (load_rows)
      first_run <= 1'b1;
    else if (advance)
      first_run <= 1'b0;
  end

  // RUN QUEUE
  logic run_valid;
  logic [RUN_W-1:0] run;
  logic [ADDR_W-1:0] run_addr;
  logic [1:0] run_slice;
  logic [META_W-1:0] run_meta;
  logic issue;

  harq_tx_queue #(
    .WIDTH(RUN_W),
    .DEPTH(2)
  ) u_runs (
    .clk,
    .rst_n,
    .push(advance),
    .push_data(run_in),
    .pop(issue),
    .head_valid(run_valid),
    .head(run),
    .full(runs_full)
  );

  assign {run_addr, run_slice, run_meta} = run;

  // READ ISSUE
  logic pool_space;
  logic [POOL_INDEX_W-1:0] pool_tail;

  assign issue = run_valid && pool_space && (!tr_valid[run_slice] || tr_ready[run_slice]);

  for (genvar s = 0; s < SLICES; s++) begin : g_issue
    logic issue_here;

    assign issue_here = issue && run_slice == 2'(s);

    always_ff @(posedge clk) begin
      if (!rst_n)
        tr_valid[s] <= 1'b0;
      else if (issue_here)
        tr_valid[s] <= 1'b1;
      else if (tr_ready[s])
        tr_valid[s] <= 1'b0;
    end

    logic request_clk;
    logic [ADDR_W-1:0] addr_held;
    logic [TAG_W-1:0] tag_held;

    harq_clock_gate u_gate (
      .clk,
      .enable(issue_here),
      .scan_en(1'b0),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      addr_held <= run_addr;
      tag_held <= TAG_W'(pool_tail);
    end

    assign tr_addr[s] = addr_held;
    assign tr_tag[s] = tag_held;
  end

  // POOL
  logic extract;
  logic head_valid;
  logic head_filled;
  logic [META_W-1:0] head_meta;
  logic [WORD_W-1:0] head_data;
  logic [ROW_INDEX_W-1:0] head_row;
  logic [6:0] head_lo;
  logic [7:0] head_len;
  logic head_first;

  harq_tx_pool #(
    .ENTRIES(POOL_ENTRIES),
    .META_W(META_W)
  ) u_pool (
    .clk,
    .rst_n,
    .allocate(issue),
    .allocate_meta(run_meta),
    .space(pool_space),
    .tail(pool_tail),
    .rsp_valid(tr_rsp_valid),
    .rsp_tag(tr_rsp_tag),
    .rsp_data(tr_rsp_data),
    .release_head(extract),
    .head_valid,
    .head_filled,
    .head_meta,
    .head_data
  );

  assign {head_row, head_lo, head_len, head_first} = head_meta;

  // SEND QUEUE
  typedef struct packed {
    logic [CB_W-1:0] cb;
    logic discard;
    logic [QM_W-1:0] qm;
    logic [E_W-1:0] bits;
    logic bits_small;                     // bits below 128
    logic [BEATS_W-1:0] beats;
    logic [6:0] tail_bits;                // bits in the last beat, 0 for a full one
  } send_t;

  send_t [3:0] send_store;
  logic [1:0] send_head;
  logic [2:0] send_count;
  send_t head_job;
  send_t next_job;
  logic send_pop;

  assign send_full = send_count == 3'd4;
  assign head_job = send_store[send_head];
  assign next_job = send_store[send_head + 2'd1];

  send_t send_in;
  logic [1:0] send_tail;

  assign send_tail = send_head + send_count[1:0];
  assign send_in = '{
    cb: setup_job.cb,
    discard: setup_job.discard,
    qm: setup_job.qm,
    bits: row_bits,
    bits_small: row_bits < E_W'(128),
    beats: BEATS_W'(setup_job.e[E_W-1:7]) + BEATS_W'(setup_job.e[6:0] != '0),
    tail_bits: setup_job.e[6:0]
  };

  for (genvar k = 0; k < 4; k++) begin : g_send
    logic entry_clk;

    harq_clock_gate u_gate (
      .clk,
      .enable(take_job && send_tail == 2'(k)),
      .scan_en(1'b0),
      .gated_clk(entry_clk)
    );

    send_t held;

    always_ff @(posedge entry_clk)
      held <= send_in;

    assign send_store[k] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_head <= '0;
      send_count <= '0;
    end else begin
      send_head <= send_head + 2'(send_pop);
      send_count <= send_count + 3'(take_job) - 3'(send_pop);
    end
  end

  // JOB PADDING
  // A job's rows begin at a group boundary, so every row store skips the bits that take a
  // job's last group up to its full size.
  logic [6:0] pad_in;
  logic pad_valid;
  logic [6:0] pad_next;
  logic [6:0] pad_current;
  logic pad_full;

  assign pad_in = setup_job.qm == 4'd1 ? 7'd0 - row_bits[6:0] : {1'b0, 6'd0 - row_bits[5:0]};

  harq_tx_queue #(
    .WIDTH(7),
    .DEPTH(4)
  ) u_pads (
    .clk,
    .rst_n,
    .push(load_rows),
    .push_data(pad_in),
    .pop(extract && head_first),
    .head_valid(pad_valid),
    .head(pad_next),
    .full(pad_full)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      pad_current <= '0;
    else if (extract && head_first)
      pad_current <= pad_next;
  end

  // BEAT CONTROL
  logic loaded;
  logic [CB_W-1:0] beat_cb;
  logic [COMBO_W-1:0] beat_first_combo;
  logic [2:0] beat_group;                 // beats in a group, minus one
  logic [2:0] beat_index;
  logic beat_word;                        // a group is 128 bits (Qm 1)
  logic [ROW_COUNT-1:0] beat_rows;
  logic [BEATS_W-1:0] beats_left;
  logic beat_first;
  logic [6:0] beat_tail_bits;
  logic [E_W-1:0] group_left;             // bits of each row from the group start to the job end
  logic [ROW_COUNT-1:0][8:0] need_room;   // the most space a row may have for the next beat
  logic [$clog2(TOKENS+1)-1:0] tokens;
  logic fire;
  logic last_beat;
  logic group_end;
  logic shift;
  logic discard_done;
  logic accept;
  /* verilator lint_off UNUSEDSIGNAL */
  send_t candidate;                       // its first need comes from head_job and next_job
  /* verilator lint_on UNUSEDSIGNAL */
  logic candidate_valid;
  logic load_beat;
  logic [SPACE_W-1:0] space [ROW_COUNT];  // free bits of each row store from its frame
  logic [ROW_COUNT-1:0] enough;

  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_enough
    assign enough[r] = $signed(space[r]) <= $signed({2'b0, need_room[r]}) || !beat_rows[r];
  end

  assign fire = loaded && tokens < ($clog2(TOKENS+1))'(TOKENS) && &enough;
  assign last_beat = beats_left == BEATS_W'(1);
  assign group_end = beat_index == beat_group || last_beat;
  assign shift = fire && group_end;
  assign discard_done = !loaded && send_count != '0 && head_job.discard && tokens == '0;
  assign send_pop = (fire && last_beat) || discard_done;
  assign candidate = (fire && last_beat) ? next_job : head_job;
  assign candidate_valid = (fire && last_beat) ? send_count >= 3'd2 : (!loaded && send_count != '0);
  assign load_beat = candidate_valid && !candidate.discard;

  // The room of each row for the next beat is the store less its need: the group's bits up
  // to and including that beat, or all that is left of the row in the job's last group.
  // Both the job's next beat and a new job's first beat are worked out ahead, so that the
  // fire decision only chooses.
  typedef logic [ROW_COUNT-1:0][8:0] room_t;

  function automatic logic [COMBO_W-1:0] first_combo(logic [QM_W-1:0] qm);
    case (qm)
      4'd1: return COMBO_W'(harq_tx_first_of(1));
      4'd2: return COMBO_W'(harq_tx_first_of(2));
      4'd4: return COMBO_W'(harq_tx_first_of(4));
      4'd6: return COMBO_W'(harq_tx_first_of(6));
      4'd8: return COMBO_W'(harq_tx_first_of(8));
      default: return COMBO_W'(harq_tx_first_of(10));
    endcase
  endfunction

  // Bits of each row through each combo's beat, as constants.
  logic [COMBOS-1:0][ROW_COUNT-1:0][8:0] through_table;

  for (genvar c = 0; c < COMBOS; c++) begin : g_through_combo
    for (genvar r = 0; r < ROW_COUNT; r++) begin : g_through_row
      localparam int THROUGH = harq_tx_through_of(c, r);
      assign through_table[c][r] = 9'(THROUGH);
    end
  end

  // The combo picks each row's constant first, so that a row needs one compare.
  function automatic room_t room_of(logic [COMBO_W-1:0] combo, logic [E_W-1:0] left,
                                    logic [COMBOS-1:0][ROW_COUNT-1:0][8:0] through);
    room_t result;
    logic [ROW_COUNT-1:0][8:0] picked;
    logic [8:0] left_room;
    left_room = 9'(STORE_W) - {1'b0, left[7:0]};
    picked = through[combo];
    for (int r = 0; r < ROW_COUNT; r++)
      result[r] = left < E_W'(picked[r]) ? left_room : 9'(STORE_W) - picked[r];
    return result;
  endfunction

  // A job's first beat needs each used row's share of beat 0, or all the row's bits if fewer.
  function automatic room_t first_room_of(logic [QM_W-1:0] qm, logic below_128, logic [7:0] bits);
    room_t result = '0;
    logic [8:0] bits_room;
    bits_room = 9'(STORE_W) - {1'b0, bits};
    for (int q = 1; q <= 10; q++)
      if (q == 1 || q == 2 || q == 4 || q == 6 || q == 8 || q == 10)
        if (qm == QM_W'(q))
          for (int r = 0; r < q; r++)
            result[r] = below_128 && bits < 8'(harq_tx_share_of(q, 0, r)) ? bits_room
                                                                         : 9'(STORE_W - harq_tx_share_of(q, 0, r));
    return result;
  endfunction

  logic [2:0] step_index;
  logic [E_W-1:0] step_left;
  room_t step_room;
  room_t head_room;
  room_t next_room;

  assign step_index = group_end ? 3'd0 : beat_index + 3'd1;
  assign step_left = group_end ? group_left - (beat_word ? E_W'(128) : E_W'(64)) : group_left;
  assign step_room = room_of(beat_first_combo + COMBO_W'(step_index), step_left, through_table);
  assign head_room = first_room_of(head_job.qm, head_job.bits_small, head_job.bits[7:0]);
  assign next_room = first_room_of(next_job.qm, next_job.bits_small, next_job.bits[7:0]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      loaded <= 1'b0;
    else if (load_beat)
      loaded <= 1'b1;
    else if (fire && last_beat)
      loaded <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      beat_cb <= candidate.cb;
      beat_first_combo <= first_combo(candidate.qm);
      beat_group <= candidate.qm == 4'd4 ? 3'd1 : candidate.qm == 4'd6 ? 3'd2 : candidate.qm == 4'd8 ? 3'd3 :
                    candidate.qm == 4'd10 ? 3'd4 : 3'd0;
      beat_word <= candidate.qm == 4'd1;
      for (int r = 0; r < ROW_COUNT; r++)
        beat_rows[r] <= QM_W'(r) < candidate.qm;
      beats_left <= candidate.beats;
      beat_first <= 1'b1;
      beat_tail_bits <= candidate.tail_bits;
      beat_index <= '0;
      group_left <= candidate.bits;
      need_room <= fire ? next_room : head_room;
    end else if (fire) begin
      beats_left <= beats_left - BEATS_W'(1);
      beat_first <= 1'b0;
      beat_index <= step_index;
      group_left <= step_left;
      need_room <= step_room;
    end
  end

  // EXTRACTION
  // A run and a beat both reach the row stores one cycle after the cycle that decides them,
  // so the free space below counts every decided run and group shift, and a run decided in
  // the cycle of a shift lands at positions counted after that shift. Each row keeps its
  // free space rather than its fill, so the room check is a compare of registers.
  logic [SPACE_W-1:0] group_bits;
  logic [SPACE_W-1:0] job_space;           // row space at the start of the head run's job
  logic [SPACE_W-1:0] job_claim;           // the head run and its job's padding
  logic [SPACE_W-1:0] shifted_claim;       // the head run, less a group shifted out now
  logic [ROW_COUNT-1:0][SPACE_W-1:0] row_less;
  logic [SPACE_W-1:0] job_less;
  logic [ROW_COUNT-1:0] row_kept;
  logic [ROW_COUNT-1:0] row_shifted;
  logic job_kept;
  logic job_shifted;
  logic room_kept;                        // room for the run without a group shift
  logic room_shifted;                     // and with one in this cycle
  logic extract_kept;
  logic extract_shifted;
  logic [7:0] run_base;                   // the run's start from the frame, at most 255
  logic [6:0] rotation;

  // Rows that no job uses gain space with every group, so they stop at 384; row 0 gains at
  // most one group above the full store, after a job's last beat.
  function automatic logic [SPACE_W-1:0] ceiling(logic [SPACE_W-1:0] value);
    return $signed(value) > 384 ? SPACE_W'(384) : value;
  endfunction

  function automatic logic covers(logic [SPACE_W-1:0] free, logic [SPACE_W-1:0] claim);
    return $signed(free) >= $signed(claim);
  endfunction

  assign group_bits = beat_word ? SPACE_W'(128) : SPACE_W'(64);
  assign job_space = space[0] - SPACE_W'(pad_current);
  assign job_claim = SPACE_W'(head_len) + SPACE_W'(pad_current);
  assign shifted_claim = SPACE_W'(head_len) - group_bits;
  assign job_less = space[0] - job_claim;
  assign job_kept = covers(space[0], job_claim);
  assign job_shifted = covers(space[0], job_claim - group_bits);

  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_room
    assign row_less[r] = space[r] - SPACE_W'(head_len);
    assign row_kept[r] = covers(space[r], SPACE_W'(head_len));
    assign row_shifted[r] = covers(space[r], shifted_claim);
  end

  assign room_kept = head_first ? job_kept : row_kept[head_row];
  assign room_shifted = head_first ? job_shifted : row_shifted[head_row];
  assign extract_kept = head_valid && head_filled && room_kept;
  assign extract_shifted = head_valid && head_filled && room_shifted;
  assign extract = shift ? extract_shifted : extract_kept;

  // Bit lo of the word goes to the ring position of the run's start, modulo 128.
  assign run_base = 8'd0 - (head_first ? job_space[7:0] : space[head_row][7:0]);

  logic [1:0] frame;

  assign rotation = {frame[0], 6'd0} + run_base[6:0] - head_lo;

  // The four outcomes of shift and run are worked out ahead, and the fire decision chooses.
  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_space
    logic [SPACE_W-1:0] with_run;
    logic [SPACE_W-1:0] shifted;
    logic [SPACE_W-1:0] shifted_run;

    assign with_run = head_row == ROW_INDEX_W'(r) ? (head_first ? job_less : row_less[r])
                                                  : (head_first ? job_space : space[r]);
    assign shifted = ceiling(space[r] + group_bits);
    assign shifted_run = ceiling(with_run + group_bits);

    always_ff @(posedge clk) begin
      if (!rst_n)
        space[r] <= SPACE_W'(STORE_W);
      else if (shift)
        space[r] <= extract_shifted ? shifted_run : shifted;
      else if (extract_kept)
        space[r] <= with_run;
    end
  end

  // LANDING
  // The rows are rings of 256 bits, and a beat group starts at a quarter of the ring, so
  // a group end only moves the frame; a run's ring position is the frame before the shift
  // of its cycle plus its fill, whatever that shift.
  logic land_valid;
  logic [7:0] land_pos;
  logic [WORD_W-1:0] land_data;
  logic [6:0] land_rotation;
  logic [255:0] land_doubled;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] land_rotated;             // the high half is the rotated word
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] land_end;
  logic [7:0] run_position;               // ring position of the run's first bit
  logic [255:0] land_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      frame <= '0;
    end else begin
      land_valid <= extract;
      if (shift)
        frame <= frame + (beat_word ? 2'd2 : 2'd1);
    end
  end

  assign run_position = {frame, 6'd0} + run_base;

  // Landing registers load every cycle; land_valid says whether they hold a run.
  always_ff @(posedge clk) begin
    land_pos <= run_position;
    land_end <= {1'b0, run_position} + {1'b0, head_len};
    land_data <= head_data;
    land_rotation <= rotation;
  end

  // The word is rotated in the landing cycle, from registers, to keep the pool's read mux
  // and the rotator apart.
  assign land_doubled = {land_data, land_data};
  assign land_rotated = land_doubled << land_rotation;

  // The run may wrap from position 255 to 0. The bounds are decoded by their high and low
  // halves, so that each position's compare is two gates deep.
  logic [15:0] from_high;                 // position's high half above the start's
  logic [15:0] at_high;
  logic [15:0] from_low;                  // position's low half at or above the start's
  logic [15:0] below_high;
  logic [15:0] end_high;
  logic [15:0] below_low;
  logic [255:0] from_start;
  logic [255:0] below_end;

  always_comb
    for (int h = 0; h < 16; h++) begin
      from_high[h] = 4'(h) > land_pos[7:4];
      at_high[h] = 4'(h) == land_pos[7:4];
      from_low[h] = 4'(h) >= land_pos[3:0];
      below_high[h] = 4'(h) < land_end[7:4];
      end_high[h] = 4'(h) == land_end[7:4];
      below_low[h] = 4'(h) < land_end[3:0];
    end

  always_comb
    for (int k = 0; k < 256; k++) begin
      from_start[k] = from_high[k / 16] || (at_high[k / 16] && from_low[k % 16]);
      below_end[k] = below_high[k / 16] || (end_high[k / 16] && below_low[k % 16]);
      land_mask[k] = land_end[8] ? from_start[k] || below_end[k] : from_start[k] && below_end[k];
    end

  // ROW STORES
  // The landing row's ring is read back and the run merged into it here, once for all rows,
  // so that a row's only write enable is its landing and its bits need no input mux of their own.
  logic [ROW_COUNT-1:0][3:0] place_frame; // one-hot, a copy for each row
  logic [VIEW_W-1:0] view;
  logic [ROW_COUNT-1:0][255:0] rings;
  logic [ROW_COUNT-1:0] land_rows;        // landing row, one-hot
  logic [255:0] land_ring;
  logic [255:0] land_merged;

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROW_COUNT; r++)
      land_rows[r] <= head_row == ROW_INDEX_W'(r);
  end

  always_comb begin
    land_ring = '0;
    for (int r = 0; r < ROW_COUNT; r++)
      land_ring = land_ring | (land_rows[r] ? rings[r] : '0);
  end

  always_comb
    for (int k = 0; k < 256; k++)
      land_merged[k] = land_mask[k] ? land_rotated[128 + k % 128] : land_ring[k];

  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_row
    localparam int VIEW = r == 0 ? 128 : 64;
    localparam int BASE = r == 0 ? 0 : 128 + 64 * (r - 1);

    harq_tx_row #(
      .VIEW(VIEW)
    ) u_row (
      .clk,
      .write(land_valid && land_rows[r]),
      .data(land_merged),
      .ring(rings[r]),
      .frame(place_frame[r]),
      .bits(view[BASE +: VIEW])
    );
  end

  // BEAT PIPELINE
  logic place_valid;
  logic place_last;
  logic [USER_W-1:0] place_user;
  logic [COMBOS-1:0] place_combo;         // one-hot
  logic [6:0] place_tail_bits;
  logic [WORD_W-1:0] placed;
  logic [WORD_W-1:0] beat_mask;

  always_ff @(posedge clk) begin
    if (!rst_n)
      place_valid <= 1'b0;
    else
      place_valid <= fire;
  end

  // Place registers load every cycle; place_valid says whether they hold a beat.
  always_ff @(posedge clk) begin
    place_last <= last_beat;
    place_user <= {beat_cb, beat_first};
    place_combo <= COMBOS'(1) << (beat_first_combo + COMBO_W'(beat_index));
    for (int r = 0; r < ROW_COUNT; r++)
      place_frame[r] <= 4'(1) << frame;
    place_tail_bits <= last_beat ? beat_tail_bits : '0;
  end

  harq_tx_interleave u_interleave (
    .combo(place_combo),
    .rows(view),
    .beat(placed)
  );

  // Bits past E in the last beat are 0.
  always_comb
    for (int j = 0; j < 128; j++)
      beat_mask[j] = place_tail_bits == '0 || 7'(j) < place_tail_bits;

  // OUTPUT
  // Every placed beat is written into a two-entry buffer, and the output register takes the
  // oldest beat not yet sent, from the buffer or straight from the push. The choice rests on
  // registers, so the modulator's ready reaches the output register as its load enable only.
  localparam int OUT_W = 1 + USER_W + WORD_W;

  logic [1:0][OUT_W-1:0] out_store;
  logic out_write;                        // buffer entry of the next push
  logic out_read;                         // buffer entry of the oldest beat behind the output
  logic [1:0] out_count;                  // beats in the buffer behind the output
  logic out_load;
  logic [OUT_W-1:0] out_push;
  logic [OUT_W-1:0] out_next;
  logic out_next_valid;

  assign out_push = {place_last, place_user, placed & beat_mask};
  assign out_next_valid = out_count != '0 || place_valid;
  assign out_next = out_count != '0 ? out_store[out_read] : out_push;
  assign out_load = !mod_tvalid || mod_tready;

  for (genvar k = 0; k < 2; k++) begin : g_out
    logic entry_clk;

    harq_clock_gate u_gate (
      .clk,
      .enable(place_valid && out_write == 1'(k)),
      .scan_en(1'b0),
      .gated_clk(entry_clk)
    );

    logic [OUT_W-1:0] held;

    always_ff @(posedge entry_clk)
      held <= out_push;

    assign out_store[k] = held;
  end

  logic mod_clk;

  harq_clock_gate u_mod_gate (
    .clk,
    .enable(out_load && out_next_valid),
    .scan_en(1'b0),
    .gated_clk(mod_clk)
  );

  always_ff @(posedge mod_clk)
    {mod_tlast, mod_tuser, mod_tdata} <= out_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mod_tvalid <= 1'b0;
      out_write <= 1'b0;
      out_read <= 1'b0;
      out_count <= '0;
    end else begin
      if (out_load)
        mod_tvalid <= out_next_valid;
      if (place_valid)
        out_write <= !out_write;
      if (out_load && out_next_valid)
        out_read <= !out_read;
      out_count <= out_count + 2'(place_valid) - 2'(out_load && out_next_valid);
    end
  end

  assign accept = mod_tvalid && mod_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= '0;
      tx_done <= 1'b0;
    end else begin
      tokens <= tokens + ($clog2(TOKENS+1))'(fire) - ($clog2(TOKENS+1))'(accept);
      tx_done <= (accept && mod_tlast) || discard_done;
    end
  end

  // Tokens bound the buffer; a push into a full buffer would lose a beat.
  assert property (@(posedge clk) disable iff (!rst_n) !(place_valid && out_count == 2'd2));

  // The pad queue holds one entry a job in the send queue, so it never fills.
  assert property (@(posedge clk) disable iff (!rst_n) !(load_rows && pad_full));

  // No job loads before its rows' starts are worked out.
  assert property (@(posedge clk) disable iff (!rst_n) !(take_job && (|first_pair || |second_pair)));

  // A job's first run finds its padding queued.
  assert property (@(posedge clk) disable iff (!rst_n) !(extract && head_first && !pad_valid));

endmodule
