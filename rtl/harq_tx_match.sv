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
  localparam int SPACE_W = 9;             // free space of a row store, 0 to 384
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
  logic [ROW_COUNT-1:0][6:0] cursor_issued;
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

    // The start is compared with the filler bounds by word and by bit in the first step, and
    // the halves are joined in the second.
    logic [1:0] word_above;               // the start's word above that of fs, of fe
    logic [1:0] word_equal;
    logic [1:0] bit_at;                   // the start's bit at or above that of fs, of fe

    always_ff @(posedge clk) begin
      pair_start <= first_start;
      word_above <= {first_start[POS_W-1:7] > setup_job.fe[POS_W-1:7], first_start[POS_W-1:7] > setup_job.fs[POS_W-1:7]};
      word_equal <= {first_start[POS_W-1:7] == setup_job.fe[POS_W-1:7], first_start[POS_W-1:7] == setup_job.fs[POS_W-1:7]};
      bit_at <= {first_start[6:0] >= setup_job.fe[6:0], first_start[6:0] >= setup_job.fs[6:0]};
    end

    assign pair_low = !(word_above[0] || word_equal[0] && bit_at[0]);
    assign pair_fillers = !pair_low && !(word_above[1] || word_equal[1] && bit_at[1]);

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
      .issued(cursor_issued[r]),
      .len(cursor_len[r]),
      .final_run(cursor_final[r])
    );
  end

  // The job ends when every row still active issues its final run in this cycle, so that a
  // single cursor at Qm 1 issues a read every cycle across jobs.
  logic advance;
  logic [ROW_COUNT-1:0] pick;

  assign fetch_busy = load_rest || (|active && !(advance && (active & ~(pick & cursor_final)) == '0));

  // RUN ORDER
  // The active rows with the smallest lead go next, the lowest even and the lowest odd row
  // together, so that no row runs more than a half-word ahead of another; every run then finds
  // room in its row store. Even and odd rows land on separate paths, so a pair lands at once.
  localparam logic [ROW_COUNT-1:0] EVEN_ROWS = ROW_COUNT'({(ROW_COUNT + 1) / 2{2'b01}});

  logic [ROW_COUNT-1:0] at_zero;
  logic [ROW_COUNT-1:0] at_one;
  logic [ROW_COUNT-1:0] eligible;
  logic [ROW_COUNT-1:0] even_eligible;
  logic [ROW_COUNT-1:0] odd_eligible;
  logic [ROW_COUNT-1:0] pick_even;
  logic [ROW_COUNT-1:0] pick_odd;
  logic runs_full;
  logic [RUN_W-1:0] even_run;
  logic [RUN_W-1:0] odd_run;
  logic even_final;
  logic odd_final;
  logic [6:0] even_issued;
  logic [6:0] odd_issued;

  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_lead
    assign at_zero[r] = active[r] && lead[r] == 2'd0;
    assign at_one[r] = active[r] && lead[r] == 2'd1;
  end

  assign lead_drop = |at_zero ? 2'd0 : |at_one ? 2'd1 : |active ? 2'd2 : 2'd0;
  assign eligible = |at_zero ? at_zero : |at_one ? at_one : active;
  assign even_eligible = eligible & EVEN_ROWS;
  assign odd_eligible = eligible & ~EVEN_ROWS;

  always_comb begin
    logic even_found;
    logic odd_found;
    even_found = 1'b0;
    odd_found = 1'b0;
    pick_even = '0;
    pick_odd = '0;
    for (int r = 0; r < ROW_COUNT; r += 2) begin
      pick_even[r] = even_eligible[r] && !even_found;
      even_found = even_found || even_eligible[r];
      if (r + 1 < ROW_COUNT) begin
        pick_odd[r + 1] = odd_eligible[r + 1] && !odd_found;
        odd_found = odd_found || odd_eligible[r + 1];
      end
    end
  end

  assign pick = pick_even | pick_odd;
  assign advance = |active && !runs_full;
  assign grant = advance ? pick : '0;

  // Row 0 is the lowest even row at a job's start, so the first run of a job is always the
  // even one.
  always_comb begin
    even_run = '0;
    odd_run = '0;
    even_final = 1'b0;
    odd_final = 1'b0;
    even_issued = '0;
    odd_issued = '0;
    for (int r = 0; r < ROW_COUNT; r++) begin
      if (pick_even[r]) begin
        even_run = {fetch_base + ROW_W'(cursor_word[r][7:5]), cursor_word[r][4:2], cursor_word[r][1:0],
                    ROW_INDEX_W'(r), cursor_lo[r], cursor_len[r], first_run};
        even_final = cursor_final[r];
        even_issued = cursor_issued[r];
      end
      if (pick_odd[r]) begin
        odd_run = {fetch_base + ROW_W'(cursor_word[r][7:5]), cursor_word[r][4:2], cursor_word[r][1:0],
                   ROW_INDEX_W'(r), cursor_lo[r], cursor_len[r], 1'b0};
        odd_final = cursor_final[r];
        odd_issued = cursor_issued[r];
      end
    end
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
  // An entry holds the even run, then the odd run, each with its valid and final-run flags
  // and the row bits issued before it, and the job's padding and ring start.
  localparam int ENTRY_W = 8 + 2 * (RUN_W + 9);

  logic run_valid;
  logic [ENTRY_W-1:0] run;
  logic run_ring_start;
  logic [6:0] run_pad;
  logic [6:0] run_even_issued;
  logic [6:0] run_odd_issued;
  logic run_even_valid;
  logic run_odd_valid;
  logic run_even_final;
  logic run_odd_final;
  logic [RUN_W-1:0] run_even;
  logic [RUN_W-1:0] run_odd;
  logic issue;

  harq_tx_queue #(
    .WIDTH(ENTRY_W),
    .DEPTH(2)
  ) u_runs (
    .clk,
    .rst_n,
    .push(advance),
    .push_data({fetch_ring_start, fetch_pad, |pick_odd, odd_final, odd_issued, odd_run, |pick_even, even_final,
                even_issued, even_run}),
    .pop(issue),
    .head_valid(run_valid),
    .head(run),
    .full(runs_full)
  );

  assign {run_ring_start, run_pad, run_odd_valid, run_odd_final, run_odd_issued, run_odd, run_even_valid,
          run_even_final, run_even_issued, run_even} = run;

  // READ ISSUE
  // The even run issues first and the odd run behind it, in the same cycle where their slices
  // differ and both are free. Each slice takes one request a cycle.
  logic [ADDR_W-1:0] first_addr;
  logic [1:0] first_slice;
  logic [META_W-1:0] first_meta;
  logic [ADDR_W-1:0] second_addr;
  logic [1:0] second_slice;
  logic [META_W-1:0] second_meta;
  logic [1:0] pool_space;
  logic [POOL_INDEX_W-1:0] pool_tail;
  logic [POOL_INDEX_W-1:0] pool_tail_next;
  logic [SLICES-1:0] slice_free;
  logic even_sent;                        // the head entry's even run is already issued
  logic want_first;
  logic want_second;
  logic issue_first;
  logic issue_second;

  // A record in the pool holds the run's claim on its row store, which is its length, and on
  // a final run the job's padding too, and the rotation that takes bit lo of its word to its
  // ring position. A job's rows all start at the ring position where row 0 ended the job
  // before, 0 or 64 modulo 128, and a run's position is that start plus the bits issued
  // before it, so the rotation is known here, long before the run lands.
  logic [META_W-1:0] even_meta;
  logic [META_W-1:0] odd_meta;

  function automatic logic [META_W-1:0] record_of(logic [META_W-1:0] run_meta, logic final_run,
                                                 logic [6:0] issued, logic ring_start, logic [6:0] pad);
    logic [ROW_INDEX_W-1:0] row;
    logic [6:0] lo;
    logic [7:0] len;
    logic first;
    {row, lo, len, first} = run_meta;
    return {row, {issued[6] ^ ring_start, issued[5:0]} - lo, len + (final_run ? {1'b0, pad} : 8'd0), first};
  endfunction

  assign {first_addr, first_slice, even_meta} = run_even;
  assign {second_addr, second_slice, odd_meta} = run_odd;
  assign first_meta = record_of(even_meta, run_even_final, run_even_issued, run_ring_start, run_pad);
  assign second_meta = record_of(odd_meta, run_odd_final, run_odd_issued, run_ring_start, run_pad);

  for (genvar s = 0; s < SLICES; s++) begin : g_free
    assign slice_free[s] = !tr_valid[s] || tr_ready[s];
  end

  assign want_first = run_valid && run_even_valid && !even_sent;
  assign want_second = run_valid && run_odd_valid;
  assign issue_first = want_first && pool_space[0] && slice_free[first_slice];
  assign issue_second = want_second && slice_free[second_slice]
                        && (want_first ? pool_space[1] && slice_free[first_slice] && first_slice != second_slice
                                       : pool_space[0]);
  assign issue = run_valid && (!want_first || issue_first) && (!want_second || issue_second);

  always_ff @(posedge clk) begin
    if (!rst_n)
      even_sent <= 1'b0;
    else if (issue)
      even_sent <= 1'b0;
    else if (issue_first)
      even_sent <= 1'b1;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_issue
    logic first_here;
    logic second_here;

    assign first_here = issue_first && first_slice == 2'(s);
    assign second_here = issue_second && second_slice == 2'(s);

    always_ff @(posedge clk) begin
      if (!rst_n)
        tr_valid[s] <= 1'b0;
      else if (first_here || second_here)
        tr_valid[s] <= 1'b1;
      else if (tr_ready[s])
        tr_valid[s] <= 1'b0;
    end

    logic request_clk;
    logic [ADDR_W-1:0] addr_held;
    logic [TAG_W-1:0] tag_held;

    harq_clock_gate u_gate (
      .clk,
      .enable(first_here || second_here),
      .scan_en(1'b0),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      addr_held <= first_here ? first_addr : second_addr;
      tag_held <= TAG_W'(first_here || !issue_first ? pool_tail : pool_tail_next);
    end

    assign tr_addr[s] = addr_held;
    assign tr_tag[s] = tag_held;
  end

  // POOL
  logic [1:0] extract_count;
  logic [1:0] head_valid;
  logic [1:0] head_filled;
  logic [1:0][META_W-1:0] head_meta;
  logic [3:0][META_W-1:0] pool_line;
  logic head_odd;
  logic [1:0][WORD_W-1:0] bank_data;
  logic [ROW_INDEX_W-1:0] head_row;
  logic [6:0] head_rotation;
  logic [7:0] head_claim;
  logic head_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_INDEX_W-1:0] next_row;       // its parity only, the row itself is decoded
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] next_rotation;
  logic [7:0] next_claim;
  logic next_first;

  harq_tx_pool #(
    .ENTRIES(POOL_ENTRIES),
    .META_W(META_W)
  ) u_pool (
    .clk,
    .rst_n,
    .allocate({issue_first && issue_second, issue_first != issue_second}),
    .allocate_meta({second_meta, issue_first ? first_meta : second_meta}),
    .space(pool_space),
    .tail(pool_tail),
    .tail_next(pool_tail_next),
    .rsp_valid(tr_rsp_valid),
    .rsp_tag(tr_rsp_tag),
    .rsp_data(tr_rsp_data),
    .release_count(extract_count),
    .head_valid,
    .head_filled,
    .head_meta,
    .line(pool_line),
    .head_odd,
    .bank_data
  );

  assign {head_row, head_rotation, head_claim, head_first} = head_meta[0];
  assign {next_row, next_rotation, next_claim, next_first} = head_meta[1];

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

  // The queue shifts towards entry 0 as a job leaves, so the oldest two jobs are registers
  // that the beat control reads without a mux.
  send_t [3:0] send_store;
  logic [2:0] send_count;
  send_t head_job;
  send_t next_job;
  logic send_pop;

  assign send_full = send_count == 3'd4;
  assign head_job = send_store[0];
  assign next_job = send_store[1];

  send_t send_in;
  logic [2:0] send_tail;                  // the entry that a new job takes

  assign send_tail = send_count - 3'(send_pop);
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
    logic write_here;
    send_t held;

    assign write_here = take_job && send_tail == 3'(k);

    harq_clock_gate u_gate (
      .clk,
      .enable(write_here || (send_pop && 3'(k) < send_count)),
      .scan_en(1'b0),
      .gated_clk(entry_clk)
    );

    if (k == 3) begin : g_last
      always_ff @(posedge entry_clk)
        held <= send_in;
    end else begin : g_shift
      always_ff @(posedge entry_clk)
        held <= write_here ? send_in : send_store[k + 1];
    end

    assign send_store[k] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      send_count <= '0;
    else
      send_count <= send_count + 3'(take_job) - 3'(send_pop);
  end

  // JOB PADDING
  // A job's rows begin at a group boundary, so each row's final run also claims the bits that
  // take the job's last group up to its full size, and the next job starts where row 0 ends.
  logic [6:0] pad_in;
  logic ring_step;                        // the job's padded row bits are an odd number of 64s
  logic [6:0] fetch_pad;
  logic fetch_ring_start;                 // the loaded job's ring start is 64 modulo 128
  logic ring_after;                       // and that of the next job

  assign pad_in = setup_job.qm == 4'd1 ? 7'd0 - row_bits[6:0] : {1'b0, 6'd0 - row_bits[5:0]};
  assign ring_step = setup_job.qm != 4'd1 && (row_bits[6] ^ (row_bits[5:0] != '0));

  always_ff @(posedge clk) begin
    if (load_rows)
      fetch_pad <= pad_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ring_start <= 1'b0;
      ring_after <= 1'b0;
    end else if (load_rows) begin
      fetch_ring_start <= ring_after;
      ring_after <= ring_after ^ ring_step;
    end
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
  logic last_beat;                        // one beat left, registered with the count
  logic group_end;
  logic shift;
  logic discard_done;
  logic accept;
  logic load_after;                       // the next job loads as this one's last beat fires
  logic load_idle;                        // the oldest job loads with no beat firing
  logic [SPACE_W-1:0] space [ROW_COUNT];  // free bits of each row store from its frame
  logic [ROW_COUNT-1:0] enough;

  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_enough
    assign enough[r] = space[r] <= need_room[r] || !beat_rows[r];
  end

  assign fire = loaded && tokens < ($clog2(TOKENS+1))'(TOKENS) && &enough;
  assign group_end = beat_index == beat_group || last_beat;
  assign shift = fire && group_end;
  assign discard_done = !loaded && send_count != '0 && head_job.discard && tokens == '0;
  assign send_pop = (fire && last_beat) || discard_done;
  assign load_after = last_beat && send_count >= 3'd2 && !next_job.discard;
  assign load_idle = !loaded && send_count != '0 && !head_job.discard;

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

  // Each register's value with a beat and without one is worked out from registers, and the
  // fire decision only chooses, since it comes last.
  always_ff @(posedge clk) begin
    if (!rst_n)
      loaded <= 1'b0;
    else if (fire)
      loaded <= !last_beat || load_after;
    else if (load_idle)
      loaded <= 1'b1;
  end

  function automatic logic [2:0] group_of(logic [QM_W-1:0] qm);
    return qm == 4'd4 ? 3'd1 : qm == 4'd6 ? 3'd2 : qm == 4'd8 ? 3'd3 : qm == 4'd10 ? 3'd4 : 3'd0;
  endfunction

  function automatic logic [ROW_COUNT-1:0] rows_of(logic [QM_W-1:0] qm);
    logic [ROW_COUNT-1:0] rows;
    for (int r = 0; r < ROW_COUNT; r++)
      rows[r] = QM_W'(r) < qm;
    return rows;
  endfunction

  always_ff @(posedge clk) begin
    if (fire ? load_after : load_idle) begin
      beat_cb <= fire ? next_job.cb : head_job.cb;
      beat_first_combo <= first_combo(fire ? next_job.qm : head_job.qm);
      beat_group <= group_of(fire ? next_job.qm : head_job.qm);
      beat_word <= fire ? next_job.qm == 4'd1 : head_job.qm == 4'd1;
      beat_rows <= rows_of(fire ? next_job.qm : head_job.qm);
      beat_tail_bits <= fire ? next_job.tail_bits : head_job.tail_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      beats_left <= load_after ? next_job.beats : beats_left - BEATS_W'(1);
      last_beat <= load_after ? next_job.beats == BEATS_W'(1) : beats_left == BEATS_W'(2);
      beat_first <= load_after;
      beat_index <= load_after ? '0 : step_index;
      group_left <= load_after ? next_job.bits : step_left;
      need_room <= load_after ? next_room : step_room;
    end else if (load_idle) begin
      beats_left <= head_job.beats;
      last_beat <= head_job.beats == BEATS_W'(1);
      beat_first <= 1'b1;
      beat_index <= '0;
      group_left <= head_job.bits;
      need_room <= head_room;
    end
  end

  // EXTRACTION
  // The oldest run lands alone, or with the run behind it when their rows are of opposite
  // parity and neither starts a job. Runs and a beat all reach the row stores one cycle after
  // the cycle that decides them, so the free space below counts every decided run and group
  // shift, and a run decided in the cycle of a shift lands at positions counted after that
  // shift. Each row keeps its free space rather than its fill, so the room check is a compare
  // of registers, and its write position, so a run's ring position is a register too.
  logic [SPACE_W-1:0] group_bits;
  logic [ROW_COUNT-1:0] head_here;        // the oldest run's row, one-hot
  logic [ROW_COUNT-1:0] next_here;
  logic [ROW_COUNT-1:0][7:0] row_claim;   // the claim of each row's run among the two
  logic [ROW_COUNT-1:0] row_kept;
  logic [ROW_COUNT-1:0] row_shifted;
  logic pairable;
  logic extract_head;
  logic extract_next;
  logic [7:0] position [ROW_COUNT];       // ring position of each row's next bit

  // A row's free space is never negative, since a run lands only where it fits and a job's
  // rows start from row 0's. A claim is below 256, so only the low byte of a free space
  // below 256 is compared.
  function automatic logic covers(logic [SPACE_W-1:0] free, logic [7:0] claim);
    return free[8] || free[7:0] >= claim;
  endfunction

  assign group_bits = beat_word ? SPACE_W'(128) : SPACE_W'(64);

  // The two oldest rows are decoded as their records load, so that the decision starts from
  // one-hot registers. Each of the three outcomes of this cycle's release is decoded ahead,
  // and the release only chooses.
  logic [2:0][ROW_COUNT-1:0] head_here_after;
  logic [2:0][ROW_COUNT-1:0] next_here_after;
  logic [2:0][ROW_COUNT-1:0][7:0] row_claim_after;

  always_comb
    for (int k = 0; k < 3; k++)
      for (int r = 0; r < ROW_COUNT; r++) begin
        head_here_after[k][r] = pool_line[k][META_W-1 -: ROW_INDEX_W] == ROW_INDEX_W'(r);
        next_here_after[k][r] = pool_line[k + 1][META_W-1 -: ROW_INDEX_W] == ROW_INDEX_W'(r);
        row_claim_after[k][r] = head_here_after[k][r] ? pool_line[k][8:1] : pool_line[k + 1][8:1];
      end

  always_ff @(posedge clk) begin
    head_here <= head_here_after[extract_count];
    next_here <= next_here_after[extract_count];
    row_claim <= row_claim_after[extract_count];
  end

  // With a group shift in the same cycle a run needs its claim less the group's bits, and
  // a claim below the group's bits always fits. Both outcomes are worked out, and the shift
  // chooses.
  logic [ROW_COUNT-1:0] claim_small;
  logic [ROW_COUNT-1:0][7:0] claim_less;  // the claim less the group's bits, where it is larger
  logic head_kept;                        // the oldest run lands without a group shift
  logic head_shifted;                     // and with one in this cycle
  logic next_kept;
  logic next_shifted;

  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_room
    assign claim_small[r] = beat_word ? !row_claim[r][7] : row_claim[r][7:6] == 2'd0;
    assign claim_less[r] = beat_word ? {1'b0, row_claim[r][6:0]} : {row_claim[r][7:6] - 2'd1, row_claim[r][5:0]};
    assign row_kept[r] = covers(space[r], row_claim[r]);
    assign row_shifted[r] = claim_small[r] || covers(space[r], claim_less[r]);
  end

  assign pairable = head_valid[1] && head_filled[1] && head_row[0] != next_row[0] && !head_first && !next_first;
  assign head_kept = head_valid[0] && head_filled[0] && |(head_here & row_kept);
  assign head_shifted = head_valid[0] && head_filled[0] && |(head_here & row_shifted);
  assign next_kept = head_kept && pairable && |(next_here & row_kept);
  assign next_shifted = head_shifted && pairable && |(next_here & row_shifted);
  assign extract_head = shift ? head_shifted : head_kept;
  assign extract_next = shift ? next_shifted : next_kept;
  assign extract_count = shift ? {next_shifted, head_shifted && !next_shifted} : {next_kept, head_kept && !next_kept};

  // A job's first run is row 0's, and every row of the job starts where row 0 stands then.
  // The outcomes of shift and runs are worked out ahead, and the decisions choose.
  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_space
    logic job_start;                      // the row takes row 0's place
    logic [SPACE_W-1:0] with_run;
    logic [SPACE_W-1:0] shifted;
    logic [SPACE_W-1:0] shifted_run;
    logic [8:0] claim_below;              // the claim less the group's bits, signed
    logic over;                           // a shift would take the space past 384
    logic takes_kept;                     // the row takes a run or the job's start
    logic takes_shifted;

    // Rows that no job uses gain space with every group, so they stop at 384. A row that
    // takes a run or a job's start stays at or below 384 with the shift.
    assign job_start = head_first && r != 0;
    assign over = beat_word ? space[r] > SPACE_W'(256) : space[r] > SPACE_W'(320);
    assign claim_below = beat_word ? {row_claim[r][7] ? 2'b00 : 2'b11, row_claim[r][6:0]}
                                   : {row_claim[r][7:6] == 2'd0, row_claim[r][7:6] - 2'd1, row_claim[r][5:0]};
    assign with_run = job_start ? space[0] : space[r] - SPACE_W'(row_claim[r]);
    assign shifted = over ? SPACE_W'(384) : space[r] + group_bits;
    assign shifted_run = job_start ? space[0] + group_bits : space[r] - claim_below;
    assign takes_kept = (head_first || head_here[r]) && head_kept || next_here[r] && next_kept;
    assign takes_shifted = (head_first || head_here[r]) && head_shifted || next_here[r] && next_shifted;

    always_ff @(posedge clk) begin
      if (!rst_n)
        space[r] <= SPACE_W'(STORE_W);
      else if (shift)
        space[r] <= takes_shifted ? shifted_run : shifted;
      else if (takes_kept)
        space[r] <= with_run;
    end

    // The write position moves with the row's runs only, since a group shift moves the frame
    // and the free space alike.
    always_ff @(posedge clk) begin
      if (!rst_n)
        position[r] <= '0;
      else if (shift ? takes_shifted : takes_kept)
        position[r] <= job_start ? position[0] : position[r] + row_claim[r];
    end
  end

  // LANDING
  // The rows are rings of 256 bits, and a beat group starts at a quarter of the ring, so
  // a group end only moves the frame. Even rows land on path 0 and odd rows on path 1; the
  // oldest run takes the path of its row and the run behind it the other.
  logic [1:0] frame;
  logic head_path;                        // path of the oldest run

  assign head_path = head_row[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame <= '0;
    else if (shift)
      frame <= frame + (beat_word ? 2'd2 : 2'd1);
  end

  logic [1:0][255:0] merged_inverted;    // the rings take the complement once for all rows
  logic [ROW_COUNT-1:0][255:0] rings;
  logic [1:0][PAIRS-1:0] land_rows;       // landing row of each path, one-hot among its rows
  logic [1:0] land_valid;

  for (genvar p = 0; p < 2; p++) begin : g_path
    logic from_head;                      // the path takes the oldest run
    logic [PAIRS-1:0] select;             // the path's row, one-hot among its rows
    logic [7:0] select_pos;
    logic [7:0] land_pos;
    logic [7:0] land_claim;
    logic [8:0] land_end;
    logic [WORD_W-1:0] land_data;
    logic [6:0] land_rotation;
    logic [255:0] land_doubled;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0] land_rotated;           // the high half is the rotated word
    /* verilator lint_on UNUSEDSIGNAL */
    logic [255:0] land_mask;
    logic [255:0] land_ring;

    assign from_head = head_path == 1'(p);

    always_comb begin
      select_pos = '0;
      for (int h = 0; h < PAIRS; h++) begin
        select[h] = from_head ? head_here[2 * h + p] : next_here[2 * h + p];
        select_pos = select_pos | (select[h] ? position[2 * h + p] : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        land_valid[p] <= 1'b0;
      else
        land_valid[p] <= from_head ? extract_head : extract_next;
    end

    // Landing registers load every cycle; land_valid says whether they hold a run. The
    // oldest run's word is in the pool half of its entry's parity.
    always_ff @(posedge clk) begin
      land_pos <= select_pos;
      land_claim <= from_head ? head_claim : next_claim;
      land_rotation <= from_head ? head_rotation : next_rotation;
      land_data <= bank_data[head_odd ^ from_head ^ 1'b1];
      land_rows[p] <= select;
    end

    // A final run's claim takes in the padding after it. The word is written there too, as
    // those bits never reach a beat, but no further than one word from the run's start.
    assign land_end = {1'b0, land_pos} + (land_claim[7] ? 9'd128 : {1'b0, land_claim});

    // The word is rotated in the landing cycle, from registers, to keep the pool's read mux
    // and the rotator apart.
    assign land_doubled = {land_data, land_data};
    assign land_rotated = land_doubled << land_rotation;

    // The run may wrap from position 255 to 0. The bounds are decoded by their high and low
    // halves, so that each position's compare is two gates deep.
    logic [15:0] from_high;               // position's high half above the start's
    logic [15:0] at_high;
    logic [15:0] from_low;                // position's low half at or above the start's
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

    // The landing row's ring is read back and the run merged into it here, once for all rows
    // of the path, so that a row's only write enable is its landing and its bits need no input
    // mux of their own.
    always_comb begin
      land_ring = '0;
      for (int h = 0; h < PAIRS; h++)
        land_ring = land_ring | (land_rows[p][h] ? rings[2 * h + p] : '0);
    end

    always_comb
      for (int k = 0; k < 256; k++)
        merged_inverted[p][k] = land_mask[k] ? !land_rotated[128 + k % 128] : !land_ring[k];
  end

  // ROW STORES
  logic [ROW_COUNT-1:0][3:0] place_frame; // one-hot, a copy for each row
  logic [VIEW_W-1:0] view;

  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_row
    localparam int VIEW = r == 0 ? 128 : 64;
    localparam int BASE = r == 0 ? 0 : 128 + 64 * (r - 1);

    harq_tx_row #(
      .VIEW(VIEW)
    ) u_row (
      .clk,
      .write(land_valid[r % 2] && land_rows[r % 2][r / 2]),
      .data_inverted(merged_inverted[r % 2]),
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

  // The last-beat flag follows the beat count.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !loaded || last_beat == (beats_left == BEATS_W'(1)));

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
    {mod_tuser, mod_tdata} <= out_next[$bits(out_next)-2:0];

  // The last flag is reset with the valid, so that no control output is unknown after reset.
  always_ff @(posedge clk)
    if (!rst_n)
      mod_tlast <= 1'b0;
    else if (out_load && out_next_valid)
      mod_tlast <= out_next[$bits(out_next)-1];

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
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(place_valid && out_count == 2'd2));

  // No job loads before its rows' starts are worked out.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(take_job && (|first_pair || |second_pair)));

  // No row's free space leaves 0 to 384, which its register holds without a sign.
  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_space_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) space[r] <= SPACE_W'(384));
  end

  // A job's first run is row 0's. The oldest record is current only once its word is in,
  // since a record allocated into an empty pool reaches it a cycle late.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(head_valid[0] && head_filled[0] && head_first && head_row != '0));

endmodule
