// Rate dematcher: demapper stream checks, deinterleaving and combine requests per slice.
module harq_rx_dematch
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [DM_LLRS*LLR_W-1:0] dm_tdata,
  input  logic dm_tvalid,
  output logic dm_tready,
  input  logic dm_tlast,
  input  logic [USER_W-1:0] dm_tuser,

  input  rx_job_t rx_job,
  input  logic rx_job_valid,
  output logic rx_job_ready,

  output logic [SLICES-1:0] cmb_valid,
  input  logic [SLICES-1:0] cmb_ready,
  output logic [SLICES-1:0][ADDR_W-1:0] cmb_addr,
  output logic [SLICES-1:0][1:0] cmb_slot,
  output logic [SLICES-1:0][CMB_W-1:0] cmb_data,

  output deliver_job_t deliver_job,
  output logic deliver_job_valid,
  input  logic deliver_job_ready,

  output logic rx_skip,
  output logic err_len,
  output logic err_cb,
  output logic [CB_W-1:0] err_code_cb,
  output logic aligned
);

  localparam int UNITS = MAX_ROWS;
  localparam int DEPTH = 4;
  localparam int STAMP_W = 6;
  localparam int MODES = 12;
  localparam int BEAT_W = E_W - 5;
  localparam int BEAT_BITS = DM_LLRS * LLR_W + 1 + USER_W;

  // Lanes each cursor can take in one beat: Qm 1 uses cursors 0 and 1 for the two halves.
  function automatic int unit_lanes(int unit);
    case (unit)
      0, 1: return 32;
      2, 3: return 16;
      4, 5: return 11;
      6, 7: return 8;
      default: return 7;
    endcase
  endfunction

  // Deinterleaving modes: Qm 1, 2, 4, 6 at phase 0/2/4, 8, 10 at phase 0/2/4/6/8.
  function automatic int mode_qm(int mode);
    case (mode)
      0: return 1;
      1: return 2;
      2: return 4;
      3, 4, 5: return 6;
      6: return 8;
      default: return 10;
    endcase
  endfunction

  function automatic int mode_phase(int mode);
    if (mode >= 3 && mode <= 5) return 2 * (mode - 3);
    if (mode >= 7) return 2 * (mode - 7);
    return 0;
  endfunction

  // Offset of a row's first LLR in the beat.
  function automatic int row_offset(int mode, int unit);
    int q;
    q = mode_qm(mode);
    if (unit >= q) return 0;
    return (unit - mode_phase(mode) + q) % q;
  endfunction

  // Demapper lane that feeds a cursor lane, or -1.
  function automatic int source_lane(int mode, int unit, int lane);
    int q;
    int k;
    q = mode_qm(mode);
    if (lane >= unit_lanes(unit)) return -1;
    if (q == 1) return (unit < 2) ? 32 * unit + lane : -1;
    if (unit >= q) return -1;
    k = row_offset(mode, unit) + q * lane;
    return (k < DM_LLRS) ? k : -1;
  endfunction

  // Interleaver row of a store: own row, one word parity of row 0 or 1 (Qm 2), one slice of
  // row 0 (Qm 1).
  function automatic logic routes(int store, int unit, logic qm_one, logic qm_two, logic [1:0] slice);
    if (qm_one) return (unit < 2) && (store < 4) && (slice == 2'(store));
    if (qm_two) return (unit < 2) && (store < 4) && ((store >> 1) == unit) && (slice[0] == 1'(store & 1));
    return unit == store;
  endfunction

  function automatic int store_sources(int store);
    if (store < 2) return 2;
    if (store < 4) return 3;
    return 1;
  endfunction

  function automatic int source_unit(int store, int source);
    if (store < 4) return (source < 2) ? source : store;
    return store;
  endfunction

  function automatic logic [ADDEND_W-1:0] saturate(logic [LLR_W-1:0] llr);
    if (!llr[LLR_W-1] && llr[LLR_W-2]) return 5'sd15;
    if (llr[LLR_W-1] && !llr[LLR_W-2]) return -5'sd16;
    return llr[ADDEND_W-1:0];
  endfunction

  // ==========================================================================================
  // INPUT REGISTERS
  // ==========================================================================================

  logic [BEAT_BITS-1:0] head_bits;
  logic head_valid;
  logic head_take;
  logic [DM_LLRS*LLR_W-1:0] head_data;
  logic head_last;
  logic head_first;
  logic [CB_W-1:0] head_cb;

  harq_rx_skid #(.WIDTH(BEAT_BITS)) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .in_data({dm_tlast, dm_tuser, dm_tdata}),
    .in_valid(dm_tvalid),
    .in_ready(dm_tready),
    .out_data(head_bits),
    .out_valid(head_valid),
    .out_ready(head_take)
  );

  assign head_data = head_bits[DM_LLRS*LLR_W-1:0];
  assign head_first = head_bits[DM_LLRS*LLR_W];
  assign head_cb = head_bits[DM_LLRS*LLR_W+1 +: CB_W];
  assign head_last = head_bits[BEAT_BITS-1];

  // ==========================================================================================
  // JOBS
  // ==========================================================================================

  rx_job_t pending;
  logic pending_valid;
  logic load_job;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      rx_job_ready <= 1'b0;
    end else begin
      pending_valid <= (pending_valid && !load_job) || (rx_job_valid && rx_job_ready);
      rx_job_ready <= !((pending_valid && !load_job) || (rx_job_valid && rx_job_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (rx_job_valid && rx_job_ready) begin
      pending <= rx_job;
    end
  end

  // Row starts in the filler range begin at fe; the second half of a Qm 1 beat starts 32
  // positions after the first.
  logic [UNITS-1:0][POS_W-1:0] load_position;
  logic [POS_W-1:0] pending_fillers;
  logic [POS_W-1:0] half_start;
  logic [BEAT_W-1:0] load_beats;
  logic [6:0] load_last_count;

  always_comb begin
    pending_fillers = pending.fe - pending.fs;
    for (int u = 0; u < UNITS; u++) begin
      load_position[u] = pending.row_start[POS_W*u +: POS_W];
      if (load_position[u] >= pending.fs && load_position[u] < pending.fe) begin
        load_position[u] = pending.fe;
      end
    end
    half_start = load_position[0] + POS_W'(32);
    if (pending.fs != pending.fe && load_position[0] < pending.fs && half_start >= pending.fs) begin
      half_start = half_start + pending_fillers;
    end else if (load_position[0] >= pending.fe && half_start >= pending.ncb) begin
      half_start = half_start - pending.ncb;
    end
    if (pending.qm == QM_W'(1)) begin
      load_position[1] = half_start;
    end
    load_beats = BEAT_W'((pending.e + E_W'(63)) >> 6);
    load_last_count = 7'(pending.e[5:0]) + ((pending.e[5:0] == 6'd0) ? 7'd64 : 7'd0);
  end

  // Current job at the cursors.
  logic job_valid;
  logic [CB_W-1:0] job_cb;
  logic [1:0] job_slot;
  logic job_discard;
  logic [ROW_W-1:0] job_base;
  logic [POS_W-1:0] job_ncb;
  logic [POS_W-1:0] job_fs;
  logic [POS_W-1:0] job_fe;
  logic [LEN_W-1:0] job_deliver_len;
  logic job_ordered;
  logic [5:0] job_qm;                       // one-hot: Qm 1, 2, 4, 6, 8, 10
  logic [BEAT_W-1:0] job_beats;
  logic [6:0] job_last_count;

  logic [UNITS-1:0][POS_W-1:0] position;
  logic [UNITS-1:0] jumped;
  logic [3:0] phase;
  logic [BEAT_W-1:0] beat_index;
  logic first_beat;

  // ==========================================================================================
  // STREAM CHECKS
  // ==========================================================================================

  typedef enum logic [1:0] {
    ALIGN,
    IDLE,
    RUN,
    DROP
  } stream_t;

  stream_t state;
  logic b1_free;
  logic last_expected;
  logic start_ok;
  logic accept;
  logic drop;
  logic end_of_job;
  logic forward;
  logic head_first_packet;

  assign last_expected = beat_index == job_beats - 1'b1;
  assign start_ok = job_valid && head_cb == job_cb;

  always_comb begin
    accept = 1'b0;
    drop = 1'b0;
    if (head_valid) begin
      case (state)
        ALIGN, IDLE: begin
          if (state == ALIGN && !head_first) begin
            drop = 1'b1;
          end else if (job_valid && !start_ok) begin
            drop = 1'b1;
          end else if (start_ok) begin
            accept = job_discard || b1_free;
          end
        end
        RUN: accept = job_discard || b1_free;
        default: drop = 1'b1;
      endcase
    end
  end

  assign head_take = accept || drop;
  assign head_first_packet = (state == IDLE) || (state == ALIGN && head_first);
  assign end_of_job = accept && (head_last || last_expected);
  assign forward = accept && !job_discard;
  assign load_job = pending_valid && (!job_valid || end_of_job);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ALIGN;
      err_len <= 1'b0;
      err_cb <= 1'b0;
      err_code_cb <= '0;
      rx_skip <= 1'b0;
    end else begin
      err_len <= accept && (head_last != last_expected);
      err_cb <= drop && head_first_packet;
      rx_skip <= end_of_job && job_discard;
      if (drop && head_first_packet) begin
        err_code_cb <= head_cb;
      end else if (accept && head_last != last_expected) begin
        err_code_cb <= job_cb;
      end
      case (state)
        ALIGN, IDLE: begin
          if (drop && !head_first_packet) begin
            state <= ALIGN;
          end else if (drop && !head_last) begin
            state <= DROP;
          end else if (drop) begin
            state <= IDLE;
          end else if (accept && !end_of_job) begin
            state <= RUN;
          end else if (end_of_job && !head_last) begin
            state <= DROP;
          end
        end
        RUN: begin
          if (end_of_job) begin
            state <= head_last ? IDLE : DROP;
          end
        end
        default: if (head_valid && head_last) state <= IDLE;
      endcase
    end
  end

  assign aligned = state != ALIGN;

  // ==========================================================================================
  // CURSORS
  // ==========================================================================================

  logic [MODES-1:0] mode;
  logic [6:0] beat_count;                   // LLRs in this beat
  logic [UNITS-1:0][5:0] count;
  logic [UNITS-1:0][6:0] step;
  logic [UNITS-1:0] more_after;
  logic [3:0] phase_next;

  always_comb begin
    mode = '0;
    mode[0] = job_qm[0];
    mode[1] = job_qm[1];
    mode[2] = job_qm[2];
    mode[3] = job_qm[3] && phase == 4'd0;
    mode[4] = job_qm[3] && phase == 4'd2;
    mode[5] = job_qm[3] && phase == 4'd4;
    mode[6] = job_qm[4];
    for (int p = 0; p < 5; p++) begin
      mode[7 + p] = job_qm[5] && phase == 4'(2 * p);
    end
    phase_next = '0;
    if (job_qm[3]) phase_next = (phase >= 4'd2) ? phase - 4'd2 : phase + 4'd4;
    if (job_qm[5]) phase_next = (phase >= 4'd6) ? phase - 4'd6 : phase + 4'd4;
  end

  // LLRs of each cursor: ceil((beat_count - offset) / Qm), with the halves for Qm 1.
  always_comb begin
    logic [6:0] offset;
    logic [6:0] offset_next;
    logic [6:0] span;
    beat_count = last_expected ? job_last_count : 7'd64;
    for (int u = 0; u < UNITS; u++) begin
      offset = '0;
      offset_next = '0;
      for (int m = 0; m < MODES; m++) begin
        if (mode[m]) offset = offset | 7'(row_offset(m, u));
      end
      span = (beat_count > offset) ? beat_count - offset : 7'd0;
      count[u] = '0;
      if (job_qm[0]) begin
        if (u == 0) count[u] = (span > 7'd32) ? 6'd32 : span[5:0];
        if (u == 1) count[u] = (span > 7'd32) ? 6'(span - 7'd32) : 6'd0;
      end
      if (job_qm[1] && u < 2) count[u] = 6'((span + 7'd1) >> 1);
      if (job_qm[2] && u < 4) count[u] = 6'((span + 7'd3) >> 2);
      if (job_qm[3] && u < 6) count[u] = 6'((span + 7'd5) / 7'd6);
      if (job_qm[4] && u < 8) count[u] = 6'((span + 7'd7) >> 3);
      if (job_qm[5]) count[u] = 6'((span + 7'd9) / 7'd10);
      step[u] = job_qm[0] ? 7'd64 : 7'(count[u]);

      // a row has more LLRs after this beat
      if (job_qm[3]) offset_next = 7'((u + 6 - int'(phase_next)) % 6);
      if (job_qm[5]) offset_next = 7'((u + 10 - int'(phase_next)) % 10);
      if (job_qm[1] || job_qm[2] || job_qm[4]) offset = 7'(u);
      if (job_qm[1] || job_qm[2] || job_qm[4]) offset_next = 7'(u);
      more_after[u] = (beat_index + BEAT_W'(2) < job_beats)
                   || (beat_index + BEAT_W'(2) == job_beats
                       && (job_qm[0] || job_last_count > offset_next));
    end
  end

  logic [UNITS-1:0][5:0] run_a;
  logic [UNITS-1:0][5:0] run_b;
  logic [UNITS-1:0][POS_W-1:0] resume;
  logic [UNITS-1:0][POS_W-1:0] next_position;
  logic [UNITS-1:0] jump;

  for (genvar u = 0; u < UNITS; u++) begin : g_span
    harq_rx_span u_span (
      .position(position[u]),
      .count(count[u]),
      .step(step[u]),
      .fs(job_fs),
      .fe(job_fe),
      .ncb(job_ncb),
      .run_a(run_a[u]),
      .run_b(run_b[u]),
      .resume(resume[u]),
      .next_position(next_position[u]),
      .jump(jump[u])
    );
  end

  // A cursor's first LLR starts a new entry at the start of a word, after a filler jump or
  // the wrap, and at the start of the job. The second half of a Qm 1 beat goes on from
  // the first, unless the first half ends just before fe or the wrap.
  logic [UNITS-1:0] fresh;
  logic [UNITS-1:0] keep_open;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      fresh[u] = first_beat || position[u][4:0] == 5'd0 || jumped[u];
      keep_open[u] = more_after[u] && !jump[u] && next_position[u][4:0] != 5'd0;
    end
    if (job_qm[0]) begin
      fresh[1] = position[1][4:0] == 5'd0 || position[1] == resume[0];
      keep_open[1] = keep_open[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (load_job) begin
      job_valid <= 1'b1;
    end else if (end_of_job) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_job) begin
      job_cb <= pending.cb;
      job_slot <= pending.slot;
      job_discard <= pending.discard;
      job_base <= pending.base;
      job_ncb <= pending.ncb;
      job_fs <= pending.fs;
      job_fe <= pending.fe;
      job_deliver_len <= pending.deliver_len;
      job_ordered <= 19'(pending.e) > 19'(pending.ncb) - 19'(pending_fillers);
      job_qm <= {pending.qm == QM_W'(10), pending.qm == QM_W'(8), pending.qm == QM_W'(6),
                 pending.qm == QM_W'(4), pending.qm == QM_W'(2), pending.qm == QM_W'(1)};
      job_beats <= load_beats;
      job_last_count <= load_last_count;
      position <= load_position;
      jumped <= '0;
      phase <= '0;
      beat_index <= '0;
      first_beat <= 1'b1;
    end else if (accept) begin
      position <= next_position;
      jumped <= jump;
      phase <= phase_next;
      beat_index <= beat_index + 1'b1;
      first_beat <= 1'b0;
    end
  end

  // DEINTERLEAVING
  logic [DM_LLRS-1:0][ADDEND_W-1:0] addend;
  logic [UNITS-1:0][31:0][ADDEND_W-1:0] unit_data;

  always_comb begin
    for (int k = 0; k < DM_LLRS; k++) begin
      addend[k] = saturate(head_data[LLR_W*k +: LLR_W]);
    end
    unit_data = '0;
    for (int u = 0; u < UNITS; u++) begin
      for (int i = 0; i < unit_lanes(u); i++) begin
        for (int m = 0; m < MODES; m++) begin
          if (mode[m] && source_lane(m, u, i) >= 0) begin
            unit_data[u][i] = unit_data[u][i] | addend[source_lane(m, u, i)];
          end
        end
      end
    end
  end

  // ==========================================================================================
  // ALLOCATION
  // ==========================================================================================

  logic b1_valid;
  logic b1_end;
  logic [1:0] b1_qm;                        // Qm 1, Qm 2
  logic [1:0] b1_slot;
  logic [ROW_W-1:0] b1_base;
  logic b1_ordered;
  logic [CB_W-1:0] b1_cb;
  logic [POS_W-1:0] b1_fs;
  logic [POS_W-1:0] b1_fe;
  logic [LEN_W-1:0] b1_deliver_len;
  logic [UNITS-1:0][5:0] b1_count;
  logic [UNITS-1:0][POS_W-1:0] b1_position;
  logic [UNITS-1:0][5:0] b1_run_a;
  logic [UNITS-1:0][5:0] b1_run_b;
  logic [UNITS-1:0][POS_W-1:0] b1_resume;
  logic [UNITS-1:0] b1_fresh;
  logic [UNITS-1:0] b1_keep_open;
  logic go1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
    end else if (b1_free) begin
      b1_valid <= forward;
    end
  end

  always_ff @(posedge clk) begin
    if (b1_free && forward) begin
      b1_end <= end_of_job;
      b1_qm <= job_qm[1:0];
      b1_slot <= job_slot;
      b1_base <= job_base;
      b1_ordered <= job_ordered;
      b1_cb <= job_cb;
      b1_fs <= job_fs;
      b1_fe <= job_fe;
      b1_deliver_len <= job_deliver_len;
      b1_count <= count;
      b1_position <= position;
      b1_run_a <= run_a;
      b1_run_b <= run_b;
      b1_resume <= resume;
      b1_fresh <= fresh;
      b1_keep_open <= keep_open;
    end
  end

  // LLRs of the beat, per cursor, only as wide as the cursor.
  logic [UNITS-1:0][31:0][ADDEND_W-1:0] b1_data;
  for (genvar u = 0; u < UNITS; u++) begin : g_b1_data
    logic [unit_lanes(u)-1:0][ADDEND_W-1:0] held;
    always_ff @(posedge clk) begin
      if (b1_free && forward) begin
        for (int i = 0; i < unit_lanes(u); i++) begin
          held[i] <= unit_data[u][i];
        end
      end
    end
    always_comb begin
      b1_data[u] = '0;
      for (int i = 0; i < unit_lanes(u); i++) begin
        b1_data[u][i] = held[i];
      end
    end
  end

  // Pieces of each cursor: run A high and low word, run B high and low word.
  logic [UNITS-1:0][3:0] piece_exists;
  logic [UNITS-1:0][3:0][RXWORDS_W-1:0] piece_word;
  logic [UNITS-1:0][RXWORDS_W-1:0] last_word;
  logic [UNITS-1:0][4:0] b1_lane_a;
  logic [UNITS-1:0][4:0] b1_lane_b;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      b1_lane_a[u] = b1_position[u][4:0];
      b1_lane_b[u] = b1_resume[u][4:0];
      piece_exists[u][0] = b1_count[u] != 6'd0;
      piece_exists[u][1] = 6'(b1_lane_a[u]) + b1_run_a[u] > 6'd32;
      piece_exists[u][2] = b1_run_b[u] != 6'd0;
      piece_exists[u][3] = 6'(b1_lane_b[u]) + b1_run_b[u] > 6'd32;
      piece_word[u][0] = b1_position[u][POS_W-1:5];
      piece_word[u][1] = b1_position[u][POS_W-1:5] + 1'b1;
      piece_word[u][2] = b1_resume[u][POS_W-1:5];
      piece_word[u][3] = b1_resume[u][POS_W-1:5] + 1'b1;
      last_word[u] = piece_word[u][0];
      for (int p = 1; p < 4; p++) begin
        if (piece_exists[u][p]) last_word[u] = piece_word[u][p];
      end
    end
  end

  // Requests to each slice, counted when they are allocated.
  logic [SLICES-1:0][5:0] beat_issued;
  always_comb begin
    beat_issued = '0;
    for (int u = 0; u < UNITS; u++) begin
      for (int p = 0; p < 4; p++) begin
        if (piece_exists[u][p] && !(p == 0 && !b1_fresh[u])) begin
          beat_issued[piece_word[u][p][1:0]] = beat_issued[piece_word[u][p][1:0]] + 1'b1;
        end
      end
    end
  end

  // Stores: inputs of each interleaver row's queue.
  logic [UNITS-1:0] store_fits;
  logic [UNITS-1:0] store_closes;
  logic [UNITS-1:0] row_active;
  logic [UNITS-1:0] last_here;
  logic [UNITS-1:0] row_keep;
  logic [1:0] qm_one_last;

  always_comb begin
    qm_one_last = (b1_count[1] != 6'd0) ? last_word[1][1:0] : last_word[0][1:0];
    for (int k = 0; k < UNITS; k++) begin
      if (b1_qm[0]) begin
        row_active[k] = k < 4 && b1_count[0] != 6'd0;
        last_here[k] = row_active[k] && qm_one_last == 2'(k);
        row_keep[k] = b1_keep_open[1];
      end else if (b1_qm[1]) begin
        row_active[k] = k < 4 && b1_count[k / 2] != 6'd0;
        last_here[k] = row_active[k] && last_word[k / 2][0] == 1'(k % 2);
        row_keep[k] = b1_keep_open[k / 2];
      end else begin
        row_active[k] = b1_count[k] != 6'd0;
        last_here[k] = row_active[k];
        row_keep[k] = b1_keep_open[k];
      end
    end
  end

  // Delivery job, passed when the last beat is allocated.
  logic [SLICES-1:0][ISSUED_W-1:0] job_issued;
  logic deliver_stall;

  assign deliver_stall = b1_end && deliver_job_valid && !deliver_job_ready;
  assign go1 = b1_valid && (&store_fits) && !deliver_stall;
  assign b1_free = !b1_valid || go1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_job_valid <= 1'b0;
      job_issued <= '0;
    end else begin
      if (deliver_job_valid && deliver_job_ready) begin
        deliver_job_valid <= 1'b0;
      end
      if (go1) begin
        for (int s = 0; s < SLICES; s++) begin
          job_issued[s] <= b1_end ? '0 : job_issued[s] + ISSUED_W'(beat_issued[s]);
        end
        if (b1_end) begin
          deliver_job_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go1 && b1_end) begin
      deliver_job.cb <= b1_cb;
      deliver_job.slot <= b1_slot;
      deliver_job.discard <= 1'b0;
      deliver_job.base <= b1_base;
      deliver_job.fs <= b1_fs;
      deliver_job.fe <= b1_fe;
      deliver_job.deliver_len <= b1_deliver_len;
      for (int s = 0; s < SLICES; s++) begin
        deliver_job.issued[ISSUED_W*s +: ISSUED_W] <= job_issued[s] + ISSUED_W'(beat_issued[s]);
      end
    end
  end

  // Close stamps order the requests of a job whose positions repeat.
  logic [STAMP_W-1:0] stamp_next;
  logic [STAMP_W-1:0] stamp_written;
  logic [STAMP_W-1:0] oldest;
  logic b1_stamped;

  assign b1_stamped = b1_ordered && (|store_closes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_next <= '0;
    end else if (go1 && b1_stamped) begin
      stamp_next <= stamp_next + 1'b1;
    end
  end

  // ==========================================================================================
  // ROTATION AND WRITE
  // ==========================================================================================

  logic b2_valid;
  logic b2_stamped;
  logic [STAMP_W-1:0] b2_stamp;
  logic [1:0] b2_slot;
  logic [ROW_W-1:0] b2_base;
  logic b2_ordered;
  logic [UNITS-1:0][5:0] b2_count;
  logic [UNITS-1:0][5:0] b2_run_a;
  logic [UNITS-1:0][4:0] b2_lane_a;
  logic [UNITS-1:0][4:0] b2_lane_b;
  logic [UNITS-1:0][31:0][ADDEND_W-1:0] b2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= go1;
    end
  end

  always_ff @(posedge clk) begin
    if (go1) begin
      b2_stamped <= b1_stamped;
      b2_stamp <= stamp_next;
      b2_slot <= b1_slot;
      b2_base <= b1_base;
      b2_ordered <= b1_ordered;
      b2_count <= b1_count;
      b2_run_a <= b1_run_a;
      b2_lane_a <= b1_lane_a;
      b2_lane_b <= b1_lane_b;
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_b2_data
    logic [unit_lanes(u)-1:0][ADDEND_W-1:0] held;
    always_ff @(posedge clk) begin
      if (go1) begin
        for (int i = 0; i < unit_lanes(u); i++) begin
          held[i] <= b1_data[u][i];
        end
      end
    end
    always_comb begin
      b2_data[u] = '0;
      for (int i = 0; i < unit_lanes(u); i++) begin
        b2_data[u][i] = held[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_written <= '0;
    end else if (b2_valid && b2_stamped) begin
      stamp_written <= b2_stamp + 1'b1;
    end
  end

  // Run A takes lanes below run_a, run B the rest up to the count.
  logic [UNITS-1:0][LANES-1:0][ADDEND_W-1:0] rotated_a;
  logic [UNITS-1:0][LANES-1:0][ADDEND_W-1:0] rotated_b;

  for (genvar u = 0; u < UNITS; u++) begin : g_rotate
    localparam int WIDTH = unit_lanes(u);
    logic [WIDTH-1:0][ADDEND_W-1:0] masked_a;
    logic [WIDTH-1:0][ADDEND_W-1:0] masked_b;
    logic [4:0] amount_b;

    always_comb begin
      for (int i = 0; i < WIDTH; i++) begin
        masked_a[i] = (6'(i) < b2_run_a[u]) ? b2_data[u][i] : '0;
        masked_b[i] = (6'(i) >= b2_run_a[u] && 6'(i) < b2_count[u]) ? b2_data[u][i] : '0;
      end
      amount_b = b2_lane_b[u] - b2_run_a[u][4:0];
    end

    harq_rx_rotate #(.LANES_IN(WIDTH), .LANE_W(ADDEND_W)) u_rotate_a (
      .data_in(masked_a),
      .amount(b2_lane_a[u]),
      .data_out(rotated_a[u])
    );

    harq_rx_rotate #(.LANES_IN(WIDTH), .LANE_W(ADDEND_W)) u_rotate_b (
      .data_in(masked_b),
      .amount(amount_b),
      .data_out(rotated_b[u])
    );
  end

  // ==========================================================================================
  // STORES
  // ==========================================================================================

  logic [UNITS-1:0] head_ready;
  logic [UNITS-1:0] head_ordered;
  logic [UNITS-1:0] head_current;
  logic [UNITS-1:0][1:0] head_slice;
  logic [UNITS-1:0][SLICES-1:0] waiting_oldest;
  logic [UNITS-1:0] pop;
  logic [UNITS-1:0][CMB_W-1:0] pop_data;
  logic [UNITS-1:0][RXWORDS_W-1:0] pop_word;
  logic [UNITS-1:0][ROW_W-1:0] pop_base;
  logic [UNITS-1:0][1:0] pop_slot;

  for (genvar k = 0; k < UNITS; k++) begin : g_store
    localparam int NSRC = store_sources(k);
    logic [NSRC-1:0][3:0] exists;
    logic [NSRC-1:0][3:0][RXWORDS_W-1:0] words;
    logic [NSRC-1:0] merge;
    logic [NSRC-1:0][LANES-1:0][ADDEND_W-1:0] data_a;
    logic [NSRC-1:0][LANES-1:0][ADDEND_W-1:0] data_b;
    logic [NSRC-1:0][4:0] lane_a;
    logic [NSRC-1:0][4:0] lane_b;

    always_comb begin
      for (int j = 0; j < NSRC; j++) begin
        for (int p = 0; p < 4; p++) begin
          exists[j][p] = piece_exists[source_unit(k, j)][p]
                      && routes(k, source_unit(k, j), b1_qm[0], b1_qm[1],
                                piece_word[source_unit(k, j)][p][1:0]);
          words[j][p] = piece_word[source_unit(k, j)][p];
        end
        merge[j] = !b1_fresh[source_unit(k, j)];
        data_a[j] = rotated_a[source_unit(k, j)];
        data_b[j] = rotated_b[source_unit(k, j)];
        lane_a[j] = b2_lane_a[source_unit(k, j)];
        lane_b[j] = b2_lane_b[source_unit(k, j)];
      end
    end

    harq_rx_store #(.SOURCES(NSRC), .DEPTH(DEPTH), .STAMP_W(STAMP_W)) u_store (
      .clk(clk),
      .rst_n(rst_n),
      .piece_exists(exists),
      .piece_word(words),
      .piece_merge(merge),
      .row_active(row_active[k]),
      .last_here(last_here[k]),
      .keep_open(row_keep[k]),
      .end_job(b1_end),
      .advance(go1),
      .fits(store_fits[k]),
      .closes(store_closes[k]),
      .run_data_a(data_a),
      .run_data_b(data_b),
      .lane_a(lane_a),
      .lane_b(lane_b),
      .write_base(b2_base),
      .write_slot(b2_slot),
      .write_ordered(b2_ordered),
      .write_stamp(b2_stamp),
      .oldest(oldest),
      .head_ready(head_ready[k]),
      .head_ordered(head_ordered[k]),
      .head_current(head_current[k]),
      .head_slice(head_slice[k]),
      .waiting_oldest(waiting_oldest[k]),
      .pop(pop[k]),
      .pop_data(pop_data[k]),
      .pop_word(pop_word[k]),
      .pop_base(pop_base[k]),
      .pop_slot(pop_slot[k])
    );
  end

  // ==========================================================================================
  // ISSUE
  // ==========================================================================================

  // A slice takes the lowest row whose head is closed and meant for it. Ordered heads also
  // wait for the oldest close stamp and for lower rows that hold a request of that stamp.
  logic [SLICES-1:0] room;
  logic [SLICES-1:0][UNITS-1:0] select;
  logic [SLICES-1:0] sel_valid;
  logic [SLICES-1:0][UNITS-1:0] sel_store;
  logic [SLICES-1:0] out_valid;
  logic [SLICES-1:0] spare_valid;
  logic [SLICES-1:0][ADDR_W+2+CMB_W-1:0] spare;

  always_comb begin
    logic [SLICES-1:0] blocked;
    logic [SLICES-1:0] taken;
    pop = '0;
    blocked = '0;
    taken = '0;
    select = '0;
    for (int s = 0; s < SLICES; s++) begin
      room[s] = 2'(out_valid[s]) + 2'(spare_valid[s]) + 2'(sel_valid[s])
              - 2'(out_valid[s] && cmb_ready[s]) <= 2'd1;
    end
    for (int k = 0; k < UNITS; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (room[s] && !taken[s] && head_ready[k] && head_slice[k] == 2'(s)
            && (!head_ordered[k] || (head_current[k] && !blocked[s]))) begin
          select[s][k] = 1'b1;
          taken[s] = 1'b1;
          pop[k] = 1'b1;
        end
      end
      blocked = blocked | waiting_oldest[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
    end else if (!(|waiting_oldest) && oldest != stamp_written) begin
      oldest <= oldest + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        sel_valid[s] <= |select[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    sel_store <= select;
  end

  // OUTPUT REGISTERS
  logic [SLICES-1:0][ADDR_W+2+CMB_W-1:0] incoming;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      incoming[s] = '0;
      for (int k = 0; k < UNITS; k++) begin
        if (sel_store[s][k]) begin
          incoming[s] = incoming[s]
                      | {pop_base[k] + ROW_W'(pop_word[k][RXWORDS_W-1:5]), pop_word[k][4:2],
                         pop_slot[k], pop_data[k]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      spare_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (!out_valid[s] || cmb_ready[s]) begin
          out_valid[s] <= spare_valid[s] || sel_valid[s];
          spare_valid[s] <= spare_valid[s] && sel_valid[s];
        end else if (sel_valid[s]) begin
          spare_valid[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!out_valid[s] || cmb_ready[s]) begin
        {cmb_addr[s], cmb_slot[s], cmb_data[s]} <= spare_valid[s] ? spare[s] : incoming[s];
        if (spare_valid[s] && sel_valid[s]) begin
          spare[s] <= incoming[s];
        end
      end else if (sel_valid[s]) begin
        spare[s] <= incoming[s];
      end
    end
  end

  assign cmb_valid = out_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (!(spare_valid[s] && sel_valid[s] && out_valid[s] && !cmb_ready[s]));
      end
    end
  end

endmodule
