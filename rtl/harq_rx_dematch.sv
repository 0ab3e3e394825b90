// Rate dematcher: demapper stream checks, deinterleaving, row cursors and combine requests.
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

  localparam int ROWS_USED = MAX_ROWS;
  localparam int QUEUE_DEPTH = 2;
  localparam int MODES = 12;
  localparam int BEAT_W = E_W - 5;
  localparam int CURSOR_W = POS_W + 1;      // signed: below 0 between the two passes of a wrap
  localparam int COUNT_W7 = 7;
  localparam int BEAT_BITS = DM_LLRS * ADDEND_W + USER_W + 1;
  localparam int ENTRY_W = ADDR_W + 2 + CMB_W;

  // Largest share of a beat each row can take: row 0 at Qm 1, row 1 at Qm 2 and so on.
  function automatic int row_lanes(int row);
    case (row)
      0: return 64;
      1: return 32;
      2, 3: return 16;
      4, 5: return 11;
      6, 7: return 8;
      default: return 7;
    endcase
  endfunction

  function automatic int row_groups(int row);
    return (row == 0) ? 3 : 2;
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

  // Demapper lane of a row's lane in one mode, or -1.
  function automatic int source_lane(int mode, int row, int lane);
    int q;
    int k;
    q = mode_qm(mode);
    if (row >= q || lane >= row_lanes(row)) return -1;
    k = (row - mode_phase(mode) + q) % q + q * lane;
    return (k < DM_LLRS) ? k : -1;
  endfunction

  function automatic logic [ADDEND_W-1:0] saturate(logic [LLR_W-1:0] llr);
    if (!llr[LLR_W-1] && llr[LLR_W-2]) return 5'sd15;
    if (llr[LLR_W-1] && !llr[LLR_W-2]) return -5'sd16;
    return llr[ADDEND_W-1:0];
  endfunction

  // LLRs of a row in a full beat of one mode.
  function automatic logic [COUNT_W7-1:0] full_count(logic [MODES-1:0] mode, int row);
    logic [COUNT_W7-1:0] count;
    int q;
    int offset;
    count = '0;
    for (int m = 0; m < MODES; m++) begin
      q = mode_qm(m);
      offset = (row + q - mode_phase(m)) % q;
      if (mode[m] && row < q) count = count | COUNT_W7'((DM_LLRS - offset + q - 1) / q);
    end
    return count;
  endfunction

  // LLRs of a row in the last beat of n LLRs. E is a multiple of Qm, so the beat ends on
  // the last row and row r takes floor((n + r) / Qm) of them.
  function automatic logic [COUNT_W7-1:0] final_count_of(logic [5:0] qm, logic [COUNT_W7-1:0] n, int row);
    logic [COUNT_W7:0] sum;
    logic [COUNT_W7-1:0] count;
    sum = {1'b0, n} + (COUNT_W7 + 1)'(row);
    count = '0;
    if (qm[0] && row < 1) count = sum[COUNT_W7-1:0];
    if (qm[1] && row < 2) count = COUNT_W7'(sum >> 1);
    if (qm[2] && row < 4) count = COUNT_W7'(sum >> 2);
    if (qm[3] && row < 6) count = COUNT_W7'(sum / 6);
    if (qm[4] && row < 8) count = COUNT_W7'(sum >> 3);
    if (qm[5]) count = COUNT_W7'(sum / 10);
    return count;
  endfunction

  function automatic logic [MODES-1:0] mode_of(logic [5:0] qm, logic [3:0] phase);
    logic [MODES-1:0] mode;
    mode = '0;
    mode[0] = qm[0];
    mode[1] = qm[1];
    mode[2] = qm[2];
    mode[6] = qm[4];
    for (int p = 0; p < 3; p++) begin
      mode[3 + p] = qm[3] && phase == 4'(2 * p);
    end
    for (int p = 0; p < 5; p++) begin
      mode[7 + p] = qm[5] && phase == 4'(2 * p);
    end
    return mode;
  endfunction

  function automatic logic [3:0] phase_step(logic [5:0] qm, logic [3:0] phase);
    if (qm[3]) return (phase >= 4'd2) ? phase - 4'd2 : phase + 4'd4;
    if (qm[5]) return (phase >= 4'd6) ? phase - 4'd6 : phase + 4'd4;
    return '0;
  endfunction

  // What a row does in a pass, worked out one pass ahead from the cursor it will have.
  typedef struct packed {
    logic active;
    logic split;                            // the LLRs run past L - 1: a second pass follows
    logic exact;                            // the last LLR lands on L - 1
    logic [COUNT_W7-1:0] low;               // LLRs low to high - 1 are placed
    logic [COUNT_W7-1:0] high;
    logic [1:0] group_first;
    logic [1:0] group_last;
    logic word_end;                         // the last LLR ends its word or meets the wrap
  } plan_t;

  function automatic plan_t plan_of(logic [4:0] lane, logic [COUNT_W7-1:0] count,
                                    logic [COUNT_W7-1:0] distance, logic near_wrap,
                                    logic second_pass, logic below, logic [COUNT_W7-1:0] skip_count);
    plan_t plan;
    logic [COUNT_W7-1:0] first_lane;
    logic [COUNT_W7-1:0] end_count;
    logic [COUNT_W7-1:0] end_distance;
    logic [COUNT_W7-1:0] end_lane;
    plan.active = second_pass ? below : count != '0;
    plan.split = !second_pass && near_wrap && count > distance;
    plan.exact = !second_pass && near_wrap && count == distance;
    plan.low = second_pass ? skip_count : '0;
    plan.high = !plan.active ? '0 : plan.split ? distance : count;
    first_lane = COUNT_W7'(lane) + plan.low;

    // both ends are summed ahead of the split decision
    end_count = COUNT_W7'(lane) + count;
    end_distance = COUNT_W7'(lane) + distance;
    end_lane = plan.split ? end_distance : end_count;
    plan.group_first = first_lane[6:5];
    plan.group_last = plan.active ? 2'((end_lane - 1'b1) >> 5) : 2'd0;
    plan.word_end = plan.exact || end_lane[4:0] == 5'd0;
    return plan;
  endfunction

  // ==========================================================================================
  // INPUT SKID
  // ==========================================================================================

  // The LLRs are saturated to 5 bits on the way in, so the skid holds a bit less.
  logic [DM_LLRS-1:0][ADDEND_W-1:0] saturated;
  logic [BEAT_BITS-1:0] head_bits;
  logic head_valid;
  logic head_take;
  logic [DM_LLRS-1:0][ADDEND_W-1:0] addend;
  logic head_first;
  logic [CB_W-1:0] head_cb;
  logic head_last;

  always_comb begin
    for (int k = 0; k < DM_LLRS; k++) begin
      saturated[k] = saturate(dm_tdata[LLR_W*k +: LLR_W]);
    end
  end

  harq_rx_skid #(.WIDTH(BEAT_BITS)) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .in_data({dm_tlast, dm_tuser, saturated}),
    .in_valid(dm_tvalid),
    .in_ready(dm_tready),
    .out_data(head_bits),
    .out_valid(head_valid),
    .out_ready(head_take)
  );

  assign addend = head_bits[DM_LLRS*ADDEND_W-1:0];
  assign head_first = head_bits[DM_LLRS*ADDEND_W];
  assign head_cb = head_bits[DM_LLRS*ADDEND_W+1 +: CB_W];
  assign head_last = head_bits[BEAT_BITS-1];

  // ==========================================================================================
  // JOBS
  // ==========================================================================================

  // The next job waits here. Its row distances and last-beat counts are worked out in the
  // cycle after it arrives, so that loading it selects only registered values.
  typedef struct packed {
    logic [CB_W-1:0] cb;
    logic [1:0] slot;
    logic discard;
    logic [ROW_W-1:0] base;
    logic [POS_W-1:0] ncb;
    logic ordered;                          // E above L: positions repeat
    logic [5:0] qm;                         // one-hot: Qm 1, 2, 4, 6, 8, 10
    logic [BEAT_W-1:0] beats_left;
    logic single;                           // one beat
    logic double;                           // two beats
    logic [LEN_W-1:0] deliver_len;
    logic [COUNT_W7-1:0] last_count;        // LLRs in the last beat
    logic [ROWS_USED-1:0][POS_W-1:0] start;
  } prepared_t;

  prepared_t pending;
  prepared_t prepared;
  logic pending_valid;
  logic pending_fresh;                      // taken last cycle, distances not yet ready
  logic [ROWS_USED-1:0][POS_W-1:0] pending_remaining;
  logic [ROWS_USED-1:0][COUNT_W7-1:0] pending_final_count;
  logic load_job;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_fresh <= 1'b0;
      rx_job_ready <= 1'b0;
    end else begin
      pending_fresh <= rx_job_valid && rx_job_ready;
      pending_valid <= (pending_valid && !load_job) || (rx_job_valid && rx_job_ready);
      rx_job_ready <= !((pending_valid && !load_job) || (rx_job_valid && rx_job_ready));
    end
  end

  always_comb begin
    logic [E_W-7:0] e_beats;
    logic e_whole;                          // the last beat is full
    logic [COUNT_W7-1:0] e_last;
    e_beats = rx_job.e[E_W-1:6];
    e_whole = rx_job.e[5:0] == 6'd0;
    e_last = {e_whole, rx_job.e[5:0]};
    prepared.cb = rx_job.cb;
    prepared.slot = rx_job.slot;
    prepared.discard = rx_job.discard;
    prepared.base = rx_job.base;
    prepared.ncb = rx_job.ncb;
    prepared.ordered = rx_job.e > E_W'(rx_job.ncb);
    prepared.qm = {rx_job.qm == QM_W'(10), rx_job.qm == QM_W'(8), rx_job.qm == QM_W'(6),
                   rx_job.qm == QM_W'(4), rx_job.qm == QM_W'(2), rx_job.qm == QM_W'(1)};
    prepared.beats_left = BEAT_W'((rx_job.e - 1'b1) >> 6);
    prepared.single = e_whole ? e_beats == (E_W - 6)'(1) : e_beats == '0;
    prepared.double = e_whole ? e_beats == (E_W - 6)'(2) : e_beats == (E_W - 6)'(1);
    prepared.deliver_len = rx_job.deliver_len;
    prepared.last_count = e_last;
    for (int r = 0; r < ROWS_USED; r++) begin
      prepared.start[r] = (r < int'(rx_job.qm)) ? rx_job.row_start[POS_W*r +: POS_W] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_job_valid && rx_job_ready) begin
      pending <= prepared;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS_USED; r++) begin
      pending_remaining[r] <= pending.ncb - pending.start[r];
      pending_final_count[r] <= final_count_of(pending.qm, pending.last_count, r);
    end
  end

  logic job_valid;
  logic [CB_W-1:0] job_cb;
  logic [1:0] job_slot;
  logic job_discard;
  logic [ROW_W-1:0] job_base;
  logic [POS_W-1:0] job_length;             // L, non-filler values
  logic job_ordered;
  logic [5:0] job_qm;                       // one-hot: Qm 1, 2, 4, 6, 8, 10
  logic [LEN_W-1:0] job_deliver_len;
  logic [BEAT_W-1:0] beats_left;            // beats after this one
  logic last_beat;
  logic [ROWS_USED-1:0][COUNT_W7-1:0] final_count;  // LLRs of each row in the last beat
  logic [3:0] phase_after;                  // row of the next beat's first LLR
  logic [MODES-1:0] mode;                   // Qm and phase of this beat
  logic [ROWS_USED-1:0][MODES-1:0] row_mode;  // a copy a row for the deinterleaving
  logic second;                             // second pass of a beat in which a row wraps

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
  logic start_ok;
  logic ready_to_take;
  logic pass_go;                            // a pass of the head beat is made
  logic beat_go;                            // and the beat leaves the skid
  logic need_second;
  logic drop;
  logic end_beat;
  logic end_of_job;
  logic head_first_packet;

  assign start_ok = job_valid && head_cb == job_cb;
  assign end_beat = head_last || last_beat;

  always_comb begin
    pass_go = 1'b0;
    drop = 1'b0;
    if (head_valid) begin
      case (state)
        ALIGN, IDLE: begin
          if (state == ALIGN && !head_first) begin
            drop = 1'b1;
          end else if (job_valid && !start_ok) begin
            drop = 1'b1;
          end else if (start_ok) begin
            pass_go = ready_to_take;
          end
        end
        RUN: pass_go = ready_to_take;
        default: drop = 1'b1;
      endcase
    end
  end

  assign beat_go = pass_go && (job_discard || !need_second);
  assign head_take = beat_go || drop;
  assign head_first_packet = (state == IDLE) || (state == ALIGN && head_first);
  assign end_of_job = beat_go && end_beat;
  assign load_job = pending_valid && !pending_fresh && (!job_valid || end_of_job);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ALIGN;
      err_len <= 1'b0;
      err_cb <= 1'b0;
      err_code_cb <= '0;
      rx_skip <= 1'b0;
    end else begin
      err_len <= beat_go && (head_last != last_beat);
      err_cb <= drop && head_first_packet;
      rx_skip <= end_of_job && job_discard;
      if (drop && head_first_packet) begin
        err_code_cb <= head_cb;
      end else if (beat_go && head_last != last_beat) begin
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
          end else if (beat_go && !end_of_job) begin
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
      job_length <= pending.ncb;
      job_ordered <= pending.ordered;
      job_qm <= pending.qm;
      job_deliver_len <= pending.deliver_len;
      beats_left <= pending.beats_left;
      last_beat <= pending.single;
      final_count <= pending_final_count;
      phase_after <= phase_step(pending.qm, '0);
      mode <= mode_of(pending.qm, '0);
      row_mode <= {ROWS_USED{mode_of(pending.qm, '0)}};
    end else if (beat_go) begin
      beats_left <= beats_left - 1'b1;
      last_beat <= beats_left == BEAT_W'(1);
      phase_after <= phase_step(job_qm, phase_after);
      mode <= mode_of(job_qm, phase_after);
      row_mode <= {ROWS_USED{mode_of(job_qm, phase_after)}};
    end
  end

  // ==========================================================================================
  // ROW CURSORS
  // ==========================================================================================

  // A cursor is the index of the row's next LLR. A row whose LLRs run past L - 1 in a beat
  // places those up to L - 1 in a first pass, and the rest in a second pass with the cursor
  // at its position minus L, so that the second pass uses the same rotation and lane masks.
  logic [ROWS_USED-1:0][CURSOR_W-1:0] cursor;
  logic [ROWS_USED-1:0][4:0] shift;         // a copy of the cursor's lane for the rotation
  logic [ROWS_USED-1:0][CURSOR_W:0] remaining;   // L - cursor, so the wrap needs no compare
  logic [ROWS_USED-1:0] in_reach;           // remaining is below 256
  logic [ROWS_USED-1:0][COUNT_W7-1:0] count;
  logic [ROWS_USED-1:0][COUNT_W7-1:0] count_after;

  logic [ROWS_USED-1:0] active;
  logic [ROWS_USED-1:0][COUNT_W7-1:0] low;
  logic [ROWS_USED-1:0][COUNT_W7-1:0] high;
  logic [ROWS_USED-1:0] split;
  logic [ROWS_USED-1:0] exact;
  logic [ROWS_USED-1:0] final_beat;         // the row's last LLR comes before the job's last beat
  logic [ROWS_USED-1:0] end_here;
  logic [ROWS_USED-1:0] close_last;
  logic [ROWS_USED-1:0][1:0] group_last;
  logic [ROWS_USED-1:0][3:0] close;         // slot 3 is never used; it pads the Qm 1 routing
  logic [ROWS_USED-1:0][3:0][RXWORDS_W-1:0] word;
  logic [ROWS_USED-1:0][CURSOR_W-1:0] cursor_next;
  logic [ROWS_USED-1:0] open_valid;         // the row has an open word at its cursor

  plan_t [ROWS_USED-1:0] plan;
  logic [MODES-1:0] mode_after;

  // Count of the beat after the next one: a full beat's share by its mode, or the job's
  // last-beat count.
  assign mode_after = mode_of(job_qm, phase_step(job_qm, phase_after));

  always_comb begin
    for (int r = 0; r < ROWS_USED; r++) begin
      logic [CURSOR_W-1:0] sum;
      logic [7:0] low_sum;
      logic [CURSOR_W-6:0] word_base;

      active[r] = plan[r].active;
      split[r] = plan[r].split;
      exact[r] = plan[r].exact;
      low[r] = plan[r].low;
      high[r] = plan[r].high;
      group_last[r] = plan[r].group_last;
      end_here[r] = end_beat && (second ? cursor[r][CURSOR_W-1] : !split[r]);
      close_last[r] = end_here[r] || split[r] || (!final_beat[r] && plan[r].word_end);

      close[r][3] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        close[r][k] = active[r] && 2'(k) >= plan[r].group_first && 2'(k) <= group_last[r]
                   && (2'(k) < group_last[r] || close_last[r]);
      end
      if (!active[r]) begin
        close[r][0] = open_valid[r] && end_here[r];
      end

      word_base = cursor[r][CURSOR_W-1:5];
      for (int k = 0; k < 4; k++) begin
        word[r][k] = RXWORDS_W'(word_base) + RXWORDS_W'(k);
      end

      // A row whose last LLR ends a word or meets the wrap keeps its cursor in that word,
      // because the word stays open until the packet ends. The low seven bits are summed
      // first and only their carry reaches the word index.
      low_sum = 8'(cursor[r][6:0]) + 8'(count[r]) - 8'(final_beat[r]);
      sum = {cursor[r][CURSOR_W-1:7] + (CURSOR_W - 7)'(low_sum[7]), low_sum[6:0]};
      if (!active[r]) begin
        cursor_next[r] = cursor[r];
      end else if (split[r]) begin
        cursor_next[r] = cursor[r] - CURSOR_W'(job_length);
      end else if (exact[r] && !final_beat[r]) begin
        cursor_next[r] = '0;
      end else begin
        cursor_next[r] = sum;
      end
    end
  end

  assign need_second = |split;

  always_ff @(posedge clk) begin
    if (load_job) begin
      for (int r = 0; r < ROWS_USED; r++) begin
        logic [COUNT_W7-1:0] first_count;
        logic [COUNT_W7-1:0] second_count;
        first_count = pending.single ? pending_final_count[r] : full_count(mode_of(pending.qm, '0), r);
        second_count = pending.double ? pending_final_count[r]
                                      : full_count(mode_of(pending.qm, phase_step(pending.qm, '0)), r);
        cursor[r] <= CURSOR_W'(pending.start[r]);
        shift[r] <= pending.start[r][4:0];
        remaining[r] <= (CURSOR_W + 1)'(pending_remaining[r]);
        in_reach[r] <= pending_remaining[r] < POS_W'(256);
        count[r] <= first_count;
        count_after[r] <= second_count;
        final_beat[r] <= !pending.single && first_count != '0 && second_count == '0;
        plan[r] <= plan_of(pending.start[r][4:0], first_count, pending_remaining[r][COUNT_W7-1:0],
                           pending_remaining[r] <= POS_W'(64), 1'b0, 1'b0, '0);
      end
      second <= 1'b0;
    end else if (pass_go && !job_discard) begin
      for (int r = 0; r < ROWS_USED; r++) begin
        logic [CURSOR_W:0] remaining_next;
        logic [7:0] low_left;
        logic [8:0] low_next;
        logic [4:0] lane_next;
        logic near_next;
        logic [COUNT_W7-1:0] skip_next;
        logic [COUNT_W7-1:0] count_next;
        if (!active[r]) begin
          remaining_next = remaining[r];
          lane_next = cursor[r][4:0];
        end else if (split[r]) begin
          remaining_next = remaining[r] + (CURSOR_W + 1)'(job_length);
          lane_next = cursor[r][4:0] - job_length[4:0];
        end else if (exact[r] && !final_beat[r]) begin
          remaining_next = (CURSOR_W + 1)'(job_length);
          lane_next = '0;
        end else begin
          low_left = {1'b1, remaining[r][6:0]} - 8'(count[r]) + 8'(final_beat[r]);
          remaining_next = {remaining[r][CURSOR_W:7] - (CURSOR_W - 6)'(!low_left[7]), low_left[6:0]};
          lane_next = cursor[r][4:0] + 5'(count[r]) - 5'(final_beat[r]);
        end
        // The wrap comes within a beat only when remaining is below 256 before the pass,
        // so a flag kept from the pass before and the low byte decide it, and the carry
        // through the upper bits is left out of the plan. After a split or a wrap the row
        // is at least L >= 128 from its next wrap (fs >= 64 and Ncb >= fe + 64).
        low_next = {1'b0, remaining[r][7:0]} - 9'(count[r]) + 9'(final_beat[r]);
        if (!active[r]) begin
          near_next = in_reach[r] && remaining[r][7:0] <= 8'd64;
        end else if (split[r] || (exact[r] && !final_beat[r])) begin
          near_next = 1'b0;
        end else begin
          near_next = in_reach[r] && low_next <= 9'd64;
        end
        in_reach[r] <= remaining_next[CURSOR_W:8] == '0;
        skip_next = split[r] ? high[r] : '0;
        count_next = (need_second && !second) ? count[r] : count_after[r];
        cursor[r] <= cursor_next[r];
        shift[r] <= cursor_next[r][4:0];
        remaining[r] <= remaining_next;
        if (beat_go) begin
          logic [COUNT_W7-1:0] third_count;
          third_count = (beats_left == BEAT_W'(2)) ? final_count[r] : full_count(mode_after, r);
          count[r] <= count_after[r];
          count_after[r] <= third_count;
          final_beat[r] <= beats_left != BEAT_W'(1) && count_after[r] != '0 && third_count == '0;
        end
        plan[r] <= plan_of(lane_next, count_next, remaining_next[6:0], near_next,
                           need_second && !second, split[r], skip_next);
      end
      second <= need_second && !second;
    end
  end

  // ==========================================================================================
  // DEINTERLEAVING, ROTATION AND OPEN WORDS
  // ==========================================================================================

  logic [ROWS_USED-1:0][3:0][CMB_W-1:0] slot_data;
  logic row_write;

  assign row_write = pass_go && !job_discard;

  for (genvar r = 0; r < ROWS_USED; r++) begin : g_row
    localparam int LANES_R = row_lanes(r);
    localparam int WINDOW = LANES_R + 31;

    logic [LANES_R-1:0][ADDEND_W-1:0] row_data;
    logic [WINDOW-1:0][ADDEND_W-1:0] window;
    logic [LANES-1:0][ADDEND_W-1:0] open_data;
    logic [2:0][LANES-1:0][ADDEND_W-1:0] group;

    // lanes of this pass only
    always_comb begin
      for (int j = 0; j < LANES_R; j++) begin
        row_data[j] = '0;
        for (int m = 0; m < MODES; m++) begin
          if (row_mode[r][m] && source_lane(m, r, j) >= 0) begin
            row_data[j] = row_data[j] | addend[source_lane(m, r, j)];
          end
        end
        if (COUNT_W7'(j) < low[r] || COUNT_W7'(j) >= high[r]) begin
          row_data[j] = '0;
        end
      end
    end

    harq_rx_rotate #(.LANES_IN(LANES_R), .LANE_W(ADDEND_W)) u_rotate (
      .data_in(row_data),
      .amount(shift[r]),
      .data_out(window)
    );

    always_comb begin
      group = '0;
      for (int k = 0; k < row_groups(r); k++) begin
        for (int m = 0; m < LANES; m++) begin
          if (32 * k + m < WINDOW) group[k][m] = window[32 * k + m];
        end
      end
      for (int m = 0; m < LANES; m++) begin
        slot_data[r][0][ADDEND_W*m +: ADDEND_W] = group[0][m] | (open_valid[r] ? open_data[m] : '0);
      end
      slot_data[r][1] = group[1];
      slot_data[r][2] = group[2];
      slot_data[r][3] = '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_valid[r] <= 1'b0;
      end else if (row_write) begin
        open_valid[r] <= active[r] ? !close_last[r] : open_valid[r] && !end_here[r];
      end
    end

    always_ff @(posedge clk) begin
      if (row_write && active[r] && !close_last[r]) begin
        open_data <= (group_last[r] == 2'd0) ? slot_data[r][0]
                   : (group_last[r] == 2'd1) ? group[1] : group[2];
      end
    end
  end

  // ==========================================================================================
  // ROW QUEUES
  // ==========================================================================================

  // Queue q takes row q's closed words, except at Qm 1 and 2, where rows 0 and 1 close a
  // word every pass and spread them over queues 0 to 3. The queues they use alternate from
  // pass to pass, so that each takes a word every other pass, because a queue that fills at
  // the rate it drains never recovers from a lost grant. At Qm 1 row 0's words go to
  // queues 0, 1 and 2 and then to 2, 3 and 0. At Qm 2 row r's words go to queues 2r and
  // 2r + 1 and then to 2r + 1 and 2r.
  logic [ROWS_USED-1:0][3:0][ADDR_W-1:0] slot_addr;
  logic flip;                               // the other set of queues at Qm 1 and 2

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip <= 1'b0;
    end else if (row_write) begin
      flip <= !flip;
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS_USED; r++) begin
      for (int k = 0; k < 4; k++) begin
        slot_addr[r][k] = {job_base + ROW_W'(word[r][k][RXWORDS_W-1:5]), word[r][k][4:2]};
      end
    end
  end

  logic [ROWS_USED-1:0] push_a;
  logic [ROWS_USED-1:0] push_b;
  logic [ROWS_USED-1:0][ENTRY_W-1:0] entry_a;
  logic [ROWS_USED-1:0][ENTRY_W-1:0] entry_b;
  logic [ROWS_USED-1:0][1:0] slice_a;
  logic [ROWS_USED-1:0][1:0] slice_b;
  logic [ROWS_USED-1:0][1:0] free;
  logic [ROWS_USED-1:0] room;
  logic [ROWS_USED-1:0][1:0] pushes;
  logic [ROWS_USED-1:0] push_first;
  logic [ROWS_USED-1:0] push_second;

  typedef struct packed {
    logic valid;
    logic [1:0] slice;
    logic [ENTRY_W-1:0] entry;
  } closed_t;

  closed_t [ROWS_USED-1:0][2:0] closed;     // the word of row r's group k

  always_comb begin
    for (int r = 0; r < ROWS_USED; r++) begin
      for (int k = 0; k < 3; k++) begin
        closed[r][k].valid = close[r][k];
        closed[r][k].slice = word[r][k][1:0];
        closed[r][k].entry = {slot_addr[r][k], job_slot, slot_data[r][k]};
      end
    end
  end

  always_comb begin
    for (int q = 0; q < ROWS_USED; q++) begin
      closed_t x;
      closed_t y;
      x = closed[q][0];
      y = closed[q][1];
      if (q < 4 && job_qm[0]) begin
        y.valid = 1'b0;
        case (q)
          0: x = flip ? closed[0][2] : closed[0][0];
          1: begin
            x = closed[0][1];
            x.valid = x.valid && !flip;
          end
          2: x = flip ? closed[0][0] : closed[0][2];
          default: begin
            x = closed[0][1];
            x.valid = x.valid && flip;
          end
        endcase
      end else if (q < 4 && job_qm[1]) begin
        case (q)
          0: begin
            x.valid = x.valid && !flip;
            y.valid = y.valid && flip;
          end
          1: begin
            x = flip ? closed[0][0] : closed[0][1];
            y.valid = 1'b0;
          end
          2: begin
            x = closed[1][0];
            x.valid = x.valid && !flip;
            y = closed[1][1];
            y.valid = y.valid && flip;
          end
          default: begin
            x = flip ? closed[1][0] : closed[1][1];
            y.valid = 1'b0;
          end
        endcase
      end
      pushes[q] = 2'(x.valid) + 2'(y.valid);
      push_first[q] = x.valid;
      push_second[q] = y.valid;
      entry_a[q] = x.entry;
      slice_a[q] = x.slice;
      entry_b[q] = y.entry;
      slice_b[q] = y.slice;
    end
  end

  logic [ROWS_USED-1:0] pop_sure;           // a full queue whose head leaves this cycle

  always_comb begin
    for (int q = 0; q < ROWS_USED; q++) begin
      room[q] = pushes[q] <= free[q] + 2'(pop_sure[q]);
      push_a[q] = row_write && push_first[q];
      push_b[q] = row_write && push_second[q];
    end
  end

  logic [ROWS_USED-1:0] head_valid_q;
  logic [ROWS_USED-1:0][1:0] head_slice;
  logic [ROWS_USED-1:0][ENTRY_W-1:0] head_entry;
  logic [ROWS_USED-1:0][SLICES-1:0] holds;
  logic [ROWS_USED-1:0] pop;

  // Two entries a row. When all Qm rows close a word into one slice in the same beat, the
  // slice takes them one a cycle in row order, so the last row's word leaves Qm cycles
  // later. Each row closes a word every Qm/2 beats (32 LLRs at 64/Qm a beat), so the
  // last row holds that word and the next one, and its third word arrives in the cycle
  // that the first one leaves, which the pop makes room for.
  for (genvar q = 0; q < ROWS_USED; q++) begin : g_queue
    harq_rx_queue #(.DEPTH(QUEUE_DEPTH), .WIDTH(ENTRY_W)) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push_a(push_a[q]),
      .push_b(push_b[q]),
      .offer_a(push_first[q]),
      .offer_b(push_second[q]),
      .data_a(entry_a[q]),
      .data_b(entry_b[q]),
      .slice_a(slice_a[q]),
      .slice_b(slice_b[q]),
      .free(free[q]),
      .head_valid(head_valid_q[q]),
      .head_slice(head_slice[q]),
      .head_data(head_entry[q]),
      .holds(holds[q]),
      .pop(pop[q])
    );
  end

  // ==========================================================================================
  // ORDER
  // ==========================================================================================

  // When positions repeat, a beat is placed only once the queues have emptied, and its
  // words leave after its last pass, lower rows first on each slice. A word of a lower row
  // that waits behind another word of its row still holds back the higher rows.
  logic lag_ok;
  logic drained;
  logic order_hold;                         // words of a repeating job are queued
  logic issue_hold;

  always_comb begin
    drained = 1'b1;
    for (int q = 0; q < ROWS_USED; q++) begin
      if (free[q] != 2'(QUEUE_DEPTH)) drained = 1'b0;
    end
  end

  assign lag_ok = !job_ordered || second || drained;
  assign issue_hold = job_ordered && second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_hold <= 1'b0;
    end else if (row_write && job_ordered) begin
      order_hold <= 1'b1;
    end else if (drained) begin
      order_hold <= 1'b0;
    end
  end

  // ==========================================================================================
  // DELIVERY JOBS
  // ==========================================================================================

  logic deliver_ok;
  logic count_valid;
  logic count_end;
  logic [ROWS_USED-1:0] count_a;
  logic [ROWS_USED-1:0] count_b;
  logic [ROWS_USED-1:0][1:0] count_slice_a;
  logic [ROWS_USED-1:0][1:0] count_slice_b;
  logic [SLICES-1:0][ISSUED_W-1:0] job_issued;
  logic [SLICES-1:0][4:0] pass_issued;

  assign deliver_ok = !(count_valid && count_end) && (!deliver_job_valid || deliver_job_ready);
  assign ready_to_take = job_discard || ((&room) && lag_ok && (!end_beat || deliver_ok));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= row_write;
    end
  end

  always_ff @(posedge clk) begin
    count_end <= end_of_job;
    count_a <= push_a;
    count_b <= push_b;
    count_slice_a <= slice_a;
    count_slice_b <= slice_b;
    if (end_of_job && !job_discard) begin
      deliver_job.cb <= job_cb;
      deliver_job.slot <= job_slot;
      deliver_job.base <= job_base;
      deliver_job.deliver_len <= job_deliver_len;
    end
  end

  always_comb begin
    pass_issued = '0;
    for (int q = 0; q < ROWS_USED; q++) begin
      for (int s = 0; s < SLICES; s++) begin
        pass_issued[s] = pass_issued[s] + 5'(count_a[q] && count_slice_a[q] == 2'(s))
                                        + 5'(count_b[q] && count_slice_b[q] == 2'(s));
      end
    end
  end

  assign deliver_job.discard = 1'b0;
  assign deliver_job.fs = '0;
  assign deliver_job.fe = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_job_valid <= 1'b0;
      job_issued <= '0;
    end else begin
      if (deliver_job_valid && deliver_job_ready) begin
        deliver_job_valid <= 1'b0;
      end
      if (count_valid) begin
        for (int s = 0; s < SLICES; s++) begin
          job_issued[s] <= count_end ? '0 : job_issued[s] + ISSUED_W'(pass_issued[s]);
        end
        if (count_end) begin
          deliver_job_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid && count_end) begin
      for (int s = 0; s < SLICES; s++) begin
        deliver_job.issued[ISSUED_W*s +: ISSUED_W] <= job_issued[s] + ISSUED_W'(pass_issued[s]);
      end
    end
  end

  // ==========================================================================================
  // SLICE ARBITERS
  // ==========================================================================================

  // A full queue goes first, so that the row served last in an aligned burst catches up.
  // The lowest full queue of a slice is therefore granted whenever the slice's output
  // register frees, and that is known early enough to let its pop make room for a push.
  logic [SLICES-1:0][ROWS_USED-1:0] grant;

  always_comb begin
    pop_sure = '0;
    for (int s = 0; s < SLICES; s++) begin
      logic taken;
      taken = (cmb_valid[s] && !cmb_ready[s]) || issue_hold || order_hold;
      for (int q = 0; q < ROWS_USED; q++) begin
        if (free[q] == 2'd0 && head_slice[q] == 2'(s)) begin
          pop_sure[q] = !taken;
          taken = 1'b1;
        end
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int s = 0; s < SLICES; s++) begin
      logic blocked;
      logic [ROWS_USED-1:0] eligible;
      logic [ROWS_USED-1:0] urgent;
      logic [ROWS_USED-1:0] pick;
      blocked = 1'b0;
      for (int q = 0; q < ROWS_USED; q++) begin
        eligible[q] = head_valid_q[q] && head_slice[q] == 2'(s) && !(order_hold && blocked);
        urgent[q] = eligible[q] && free[q] == 2'd0 && !order_hold;
        blocked = blocked || holds[q][s];
      end
      pick = (|urgent) ? urgent : eligible;
      grant[s] = pick & ~(pick - 1'b1);
      if ((cmb_valid[s] && !cmb_ready[s]) || issue_hold) begin
        grant[s] = '0;
      end
      pop = pop | grant[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmb_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (|grant[s]) begin
          cmb_valid[s] <= 1'b1;
        end else if (cmb_ready[s]) begin
          cmb_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (|grant[s]) begin
        logic [ENTRY_W-1:0] picked;
        picked = '0;
        for (int q = 0; q < ROWS_USED; q++) begin
          picked = picked | (grant[s][q] ? head_entry[q] : '0);
        end
        {cmb_addr[s], cmb_slot[s], cmb_data[s]} <= picked;
      end
    end
  end

endmodule
