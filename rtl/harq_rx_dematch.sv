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

  // CONSTANT TABLES
  // The constant functions fill localparam tables and are never called inside a procedural
  // branch. The RTL check's reader leaves a call's result undefined on the path not taken,
  // and then builds a full 32-bit divider for every division by Qm.

  // Demapper lane of each mode, row and lane, with a valid bit on top
  localparam int LANE_INDEX_W = $clog2(DM_LLRS);
  typedef logic [MODES-1:0][ROWS_USED-1:0][DM_LLRS-1:0][LANE_INDEX_W:0] source_table_t;

  function automatic source_table_t source_table();
    source_table_t source;
    int q;
    int k;
    source = '0;
    for (int m = 0; m < MODES; m++) begin
      q = mode_qm(m);
      for (int r = 0; r < ROWS_USED && r < q; r++) begin
        for (int lane = 0; lane < row_lanes(r); lane++) begin
          k = (r - mode_phase(m) + q) % q + q * lane;
          if (k < DM_LLRS) source[m][r][lane] = {1'b1, LANE_INDEX_W'(k)};
        end
      end
    end
    return source;
  endfunction

  localparam source_table_t SOURCE_LANE = source_table();

  function automatic logic [ADDEND_W-1:0] saturate(logic [LLR_W-1:0] llr);
    if (!llr[LLR_W-1] && llr[LLR_W-2]) return 5'sd15;
    if (llr[LLR_W-1] && !llr[LLR_W-2]) return -5'sd16;
    return llr[ADDEND_W-1:0];
  endfunction

  // LLRs of each mode's row in a full beat
  typedef logic [MODES-1:0][ROWS_USED-1:0][COUNT_W7-1:0] share_table_t;

  function automatic share_table_t full_share_table();
    share_table_t share;
    int q;
    int offset;
    share = '0;
    for (int m = 0; m < MODES; m++) begin
      q = mode_qm(m);
      for (int r = 0; r < ROWS_USED && r < q; r++) begin
        offset = (r + q - mode_phase(m)) % q;
        share[m][r] = COUNT_W7'((DM_LLRS - offset + q - 1) / q);
      end
    end
    return share;
  endfunction

  localparam share_table_t FULL_SHARE = full_share_table();

  // Call it ahead of any branch and with a constant row, so that the table reads fold.
  function automatic logic [COUNT_W7-1:0] full_count(logic [MODES-1:0] mode, int row);
    logic [COUNT_W7-1:0] count;
    count = '0;
    for (int m = 0; m < MODES; m++) begin
      if (mode[m]) count = count | FULL_SHARE[m][row];
    end
    return count;
  endfunction

  // Quotient and remainder of a last beat's n LLRs by each Qm
  localparam int QM [6] = '{1, 2, 4, 6, 8, 10};  // by one-hot index
  typedef logic [DM_LLRS:0][5:0][COUNT_W7-1:0] quotient_table_t;
  typedef logic [DM_LLRS:0][5:0][3:0] remainder_table_t;

  function automatic quotient_table_t tail_quotient_table(int extra);
    quotient_table_t quotient;
    for (int v = 0; v <= DM_LLRS; v++) begin
      for (int i = 0; i < 6; i++) begin
        quotient[v][i] = COUNT_W7'(v / QM[i] + extra);
      end
    end
    return quotient;
  endfunction

  function automatic remainder_table_t tail_remainder_table();
    remainder_table_t remainder;
    for (int v = 0; v <= DM_LLRS; v++) begin
      for (int i = 0; i < 6; i++) begin
        remainder[v][i] = 4'(v % QM[i]);
      end
    end
    return remainder;
  endfunction

  localparam quotient_table_t TAIL_QUOTIENT = tail_quotient_table(0);
  localparam quotient_table_t TAIL_QUOTIENT_UP = tail_quotient_table(1);
  localparam remainder_table_t TAIL_REMAINDER = tail_remainder_table();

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
    logic [COUNT_W7-1:0] distance;          // LLRs up to the wrap, where it splits
    logic [1:0] group_first;
    logic [1:0] group_last;
    logic word_end;                         // the last LLR ends its word or meets the wrap
  } plan_t;

  // First pass of a job. Its ends are known ahead of the split: at the wrap the last LLR
  // lies in word (Ncb - 1) div 32 and ends a word when Ncb is a multiple of 32.
  function automatic plan_t plan_of(logic [4:0] lane, logic [COUNT_W7-1:0] count,
                                    logic [COUNT_W7-1:0] distance, logic near_wrap,
                                    logic [1:0] wrap_group, logic wrap_end);
    plan_t plan;
    logic [COUNT_W7-1:0] end_count;
    plan = '0;
    end_count = COUNT_W7'(lane) + count;
    plan.active = count != '0;
    plan.split = near_wrap && count > distance;
    plan.exact = near_wrap && count == distance;
    plan.distance = distance;
    if (plan.active) begin
      plan.group_last = plan.split ? wrap_group : 2'((end_count - 1'b1) >> 5);
    end
    plan.word_end = plan.exact || (plan.split ? wrap_end : end_count[4:0] == 5'd0);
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

  // The next job waits here. Its row distances and first plans are worked out from these
  // registers while it waits, and it is loaded no earlier than the second cycle after it
  // arrives.
  typedef struct packed {
    logic [CB_W-1:0] cb;
    logic [1:0] slot;
    logic discard;
    logic [ROW_W-1:0] base;
    logic [POS_W-1:0] ncb;
    logic [POS_W-7:0] ncb_high_less;        // Ncb div 64, less one
    logic [POS_W-9:0] ncb_top_less;         // Ncb div 256, less one
    logic [1:0] ncb_last_group;             // word of position Ncb - 1, modulo 4
    logic e_over;                           // E at or above 2^15
    logic [POS_W-1:0] e_low;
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
  logic pending_fresh;                      // taken last cycle
  logic pending_ordered;
  logic [ROWS_USED-1:0][POS_W-1:0] pending_remaining;
  logic [ROWS_USED-1:0] pending_reach;      // within 256 of the wrap
  logic [ROWS_USED-1:0][COUNT_W7-1:0] pending_final_count;
  logic [ROWS_USED-1:0][COUNT_W7-1:0] first_count;
  logic [ROWS_USED-1:0][COUNT_W7-1:0] pending_second_count;
  logic [ROWS_USED-1:0] pending_first_final;  // the row's only LLRs are in the first beat
  plan_t [ROWS_USED-1:0] pending_plan;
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
    prepared.ncb_high_less = rx_job.ncb[POS_W-1:6] - 1'b1;
    prepared.ncb_top_less = rx_job.ncb[POS_W-1:8] - 1'b1;
    prepared.ncb_last_group = rx_job.ncb[6:5] - 2'(rx_job.ncb[4:0] == 5'd0);
    prepared.e_over = rx_job.e[E_W-1:POS_W] != '0;
    prepared.e_low = rx_job.e[POS_W-1:0];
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

  // Last-beat share: row r of n LLRs takes (n + r) div Qm, which is n div Qm, and one more
  // when n mod Qm + r reaches Qm. One table of n serves every row.
  logic [5:0][COUNT_W7-1:0] tail_quotient;  // by Qm 1, 2, 4, 6, 8, 10
  logic [5:0][COUNT_W7-1:0] tail_quotient_up;
  logic [5:0][3:0] tail_remainder;

  always_comb begin
    tail_quotient = '0;
    tail_quotient_up = '0;
    tail_remainder = '0;
    for (int v = 1; v <= DM_LLRS; v++) begin
      if (pending.last_count == COUNT_W7'(v)) begin
        tail_quotient = TAIL_QUOTIENT[v];
        tail_quotient_up = TAIL_QUOTIENT_UP[v];
        tail_remainder = TAIL_REMAINDER[v];
      end
    end
  end

  // The last-beat counts are registered in the cycle after the job arrives, which the load
  // waits for anyway, so that the division by Qm stands apart from the plans.
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS_USED; r++) begin
      logic [COUNT_W7-1:0] tail;
      tail = '0;
      for (int i = 0; i < 6; i++) begin
        if (pending.qm[i] && r < QM[i]) begin
          tail = tail | ((tail_remainder[i] >= 4'(QM[i] - r)) ? tail_quotient_up[i] : tail_quotient[i]);
        end
      end
      pending_final_count[r] <= tail;
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS_USED; r++) begin
      logic [COUNT_W7-1:0] full;
      full = full_count(mode_of(pending.qm, '0), r);
      first_count[r] = pending.single ? pending_final_count[r] : full;
    end
  end

  // The wrap is compared with the start, word by word of 64 and of 256, ahead of the
  // distance: Ncb - start is at most 64 when the upper bits are equal, or one apart with
  // the lower bits of the start at or above those of Ncb (above them for 256).
  always_comb begin
    pending_ordered = pending.e_over || pending.e_low > pending.ncb;
    for (int r = 0; r < ROWS_USED; r++) begin
      logic [COUNT_W7-1:0] second_count;
      logic [COUNT_W7-1:0] full;
      logic near;
      logic reach;
      near = pending.start[r][POS_W-1:6] == pending.ncb[POS_W-1:6]
          || (pending.start[r][POS_W-1:6] == pending.ncb_high_less && pending.start[r][5:0] >= pending.ncb[5:0]);
      reach = pending.start[r][POS_W-1:8] == pending.ncb[POS_W-1:8]
           || (pending.start[r][POS_W-1:8] == pending.ncb_top_less && pending.start[r][7:0] > pending.ncb[7:0]);
      full = full_count(mode_of(pending.qm, phase_step(pending.qm, '0)), r);
      second_count = pending.double ? pending_final_count[r] : full;
      pending_remaining[r] = pending.ncb - pending.start[r];
      pending_reach[r] = reach;
      pending_second_count[r] = second_count;
      pending_first_final[r] = !pending.single && second_count == '0;
      pending_plan[r] = plan_of(pending.start[r][4:0], first_count[r],
                                pending.ncb[COUNT_W7-1:0] - pending.start[r][COUNT_W7-1:0], near,
                                pending.ncb_last_group - pending.start[r][6:5], pending.ncb[4:0] == 5'd0);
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
  logic [MODES-1:0] mode_after;             // Qm and phase of the beat after the next one
  logic beats_two;                          // two beats after this one
  logic [MODES-1:0] mode_n;                 // Qm and phase of this beat, inverted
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
  logic row_write;                          // a pass of a job that is not discarded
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
  assign row_write = pass_go && !job_discard;
  assign head_take = beat_go || drop;
  assign head_first_packet = (state == IDLE) || (state == ALIGN && head_first);
  assign end_of_job = beat_go && end_beat;

  // The next job is loaded when the running one's last beat goes. Whether it would load is
  // known from registers, so that the registers that a load writes select their value early
  // and the late pass decision reaches only their clock gates.
  logic load_ready;
  logic load_select;

  assign load_ready = pending_valid && !pending_fresh;
  assign load_select = load_ready && (!job_valid || (end_beat && (job_discard || !need_second)));
  assign load_job = load_select && (!job_valid || pass_go);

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
          end else if (end_of_job) begin
            state <= head_last ? IDLE : DROP;
          end else if (beat_go) begin
            state <= RUN;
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

  // Registers written whole at a load, and those that step with the beats, each have a
  // clock gate. Their test enables are tied low here and joined to scan_en at the floorplan.
  logic load_clk;
  logic beat_clk;

  harq_clock_gate u_load_gate (
    .clk,
    .enable(load_job),
    .scan_en(1'b0),
    .gated_clk(load_clk)
  );

  harq_clock_gate u_beat_gate (
    .clk,
    .enable(load_job || beat_go),
    .scan_en(1'b0),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge load_clk) begin
    job_cb <= pending.cb;
    job_slot <= pending.slot;
    job_discard <= pending.discard;
    job_base <= pending.base;
    job_length <= pending.ncb;
    job_ordered <= pending_ordered;
    job_qm <= pending.qm;
    job_deliver_len <= pending.deliver_len;
    final_count <= pending_final_count;
  end

  always_ff @(posedge beat_clk) begin
    if (load_select) begin
      beats_left <= pending.beats_left;
      last_beat <= pending.single;
      phase_after <= phase_step(pending.qm, '0);
      mode_after <= mode_of(pending.qm, phase_step(pending.qm, phase_step(pending.qm, '0)));
      beats_two <= pending.beats_left == BEAT_W'(2);
      mode_n <= ~mode_of(pending.qm, '0);
    end else begin
      beats_left <= beats_left - 1'b1;
      last_beat <= beats_left == BEAT_W'(1);
      phase_after <= phase_step(job_qm, phase_after);
      mode_after <= mode_of(job_qm, phase_step(job_qm, phase_step(job_qm, phase_after)));
      beats_two <= beats_left == BEAT_W'(3);
      mode_n <= ~mode_of(job_qm, phase_after);
    end
  end

  // ==========================================================================================
  // ROW CURSORS
  // ==========================================================================================

  // A cursor is the index of the row's next LLR. A row whose LLRs run past L - 1 in a beat
  // places those up to L - 1 in a first pass, and the rest in a second pass with the cursor
  // at its position minus L, and the same rotation places them from index 0 on.
  logic [ROWS_USED-1:0][CURSOR_W-1:0] cursor;
  logic [ROWS_USED-1:0][CURSOR_W:0] remaining;   // L - cursor, so the wrap needs no compare
  logic [ROWS_USED-1:0] in_reach;           // remaining is below 256
  logic [ROWS_USED-1:0][COUNT_W7-1:0] count;
  logic [ROWS_USED-1:0][COUNT_W7-1:0] count_after;

  logic [ROWS_USED-1:0] active;
  logic [ROWS_USED-1:0] split;
  logic [ROWS_USED-1:0] exact;
  logic [ROWS_USED-1:0] final_beat;         // the row's last LLR comes before the job's last beat
  logic [ROWS_USED-1:0] end_here;
  logic [ROWS_USED-1:0] close_last;
  logic [ROWS_USED-1:0][1:0] group_last;
  logic [ROWS_USED-1:0][3:0] close;         // slot 3 is never used; it pads the Qm 1 routing
  logic [ROWS_USED-1:0][3:0][RXWORDS_W-1:0] word;
  logic [ROWS_USED-1:0][CURSOR_W-1:0] cursor_next;
  // Each row's LLRs from its count on, or from the wrap in a splitting pass, are cut before
  // the rotation: lanes past the end of the last beat are ignored, and those past the wrap
  // are placed by the second pass. There the LLRs before index 0 fall in groups that the
  // pass does not close, so they need no cut.
  logic [ROWS_USED-1:0][DM_LLRS-1:0] cut;   // lanes of each row kept out of the pass

  // Lanes from the given one up, as a mask; none when it is 64 or more.
  function automatic logic [DM_LLRS-1:0] lanes_from(logic [COUNT_W7-1:0] first);
    return {DM_LLRS{1'b1}} << first;
  endfunction
  logic [ROWS_USED-1:0][COUNT_W7-1:0] step;       // count less the kept LLR of a final beat
  logic [ROWS_USED-1:0][COUNT_W7:0] reach_after;  // step and the next beat's count
  logic [ROWS_USED-1:0] open_valid;         // the row has an open word at its cursor

  plan_t [ROWS_USED-1:0] plan;

  always_comb begin
    for (int r = 0; r < ROWS_USED; r++) begin
      logic [CURSOR_W-1:0] sum;
      logic [7:0] low_sum;
      logic [CURSOR_W-8:0] upper_next;      // the upper bits one on, ready before the carry
      logic [CURSOR_W-6:0] word_base;

      active[r] = plan[r].active;
      split[r] = plan[r].split;
      exact[r] = plan[r].exact;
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
      low_sum = 8'(cursor[r][6:0]) + 8'(step[r]);
      upper_next = cursor[r][CURSOR_W-1:7] + 1'b1;
      sum = {low_sum[7] ? upper_next : cursor[r][CURSOR_W-1:7], low_sum[6:0]};
      if (!active[r]) begin
        cursor_next[r] = cursor[r];
      end else if (split[r]) begin
        cursor_next[r] = -CURSOR_W'(remaining[r]);
      end else if (exact[r] && !final_beat[r]) begin
        cursor_next[r] = '0;
      end else begin
        cursor_next[r] = sum;
      end
    end
  end

  // A second pass follows when any row splits. The flag is kept with the plans.
  logic split_any;
  logic first_split;
  logic [ROWS_USED-1:0] row_split_any;      // copies a row, to keep the fanout local
  logic [ROWS_USED-1:0] row_second;

  assign need_second = split_any;

  always_comb begin
    first_split = 1'b0;
    for (int r = 0; r < ROWS_USED; r++) begin
      first_split = first_split || pending_plan[r].split;
    end
  end

  // The cursors' registers change with each pass and their counts with each beat. Both
  // groups have a clock gate, and a load is told from a pass by the early load select.
  logic pass_clk;
  logic count_clk;

  harq_clock_gate u_pass_gate (
    .clk,
    .enable(load_job || row_write),
    .scan_en(1'b0),
    .gated_clk(pass_clk)
  );

  harq_clock_gate u_count_gate (
    .clk,
    .enable(load_job || (beat_go && !job_discard)),
    .scan_en(1'b0),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int r = 0; r < ROWS_USED; r++) begin
      logic [COUNT_W7-1:0] full_after;
      full_after = full_count(mode_after, r);
      if (load_select) begin
        logic [COUNT_W7-1:0] first_step;
        logic first_final;
        first_final = pending_first_final[r] && first_count[r] != '0;
        first_step = first_count[r] - COUNT_W7'(first_final);
        count[r] <= first_count[r];
        count_after[r] <= pending_second_count[r];
        final_beat[r] <= first_final;
        step[r] <= first_step;
        reach_after[r] <= first_final ? (COUNT_W7 + 1)'(first_step)
                                      : (COUNT_W7 + 1)'(first_count[r]) + (COUNT_W7 + 1)'(pending_second_count[r]);
      end else begin
        logic [COUNT_W7-1:0] third_count;
        logic third_final;
        logic [COUNT_W7-1:0] third_step;
        logic [COUNT_W7-1:0] after_less;
        // A row of the job's Qm takes at least 6 LLRs of a full beat, so a zero third
        // count comes only from the last beat's share.
        third_count = beats_two ? final_count[r] : full_after;
        third_final = count_after[r] != '0 && third_count == '0;
        after_less = count_after[r] - 1'b1;
        third_step = third_final ? after_less : count_after[r];
        count[r] <= count_after[r];
        count_after[r] <= third_count;
        final_beat[r] <= third_final;
        step[r] <= third_step;
        reach_after[r] <= third_final ? (COUNT_W7 + 1)'(after_less)
                                      : (COUNT_W7 + 1)'(count_after[r]) + (COUNT_W7 + 1)'(third_count);
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    if (load_select) begin
      for (int r = 0; r < ROWS_USED; r++) begin
        cursor[r] <= CURSOR_W'(pending.start[r]);
        remaining[r] <= (CURSOR_W + 1)'(pending_remaining[r]);
        in_reach[r] <= pending_reach[r];
        plan[r] <= pending_plan[r];
        cut[r] <= lanes_from(pending_plan[r].split ? pending_remaining[r][COUNT_W7-1:0] : first_count[r]);
      end
      split_any <= first_split;
      row_split_any <= {ROWS_USED{first_split}};
      row_second <= '0;
      second <= 1'b0;
    end else begin
      logic next_split;
      next_split = 1'b0;
      for (int r = 0; r < ROWS_USED; r++) begin
        logic wrap;                         // exact: the cursor goes to 0
        logic second_next;
        logic [COUNT_W7-1:0] count_next;
        logic [COUNT_W7-1:0] moved;         // the cursor's step in this pass
        logic [COUNT_W7:0] reach;           // moved and the next pass's count
        logic [COUNT_W7:0] lane_sum;
        logic [COUNT_W7:0] end_sum;
        logic [COUNT_W7:0] wrap_end;
        logic [1:0] carried;                // words the cursor moves on
        logic [CURSOR_W:0] remaining_next;
        logic [7:0] low_left;
        logic [CURSOR_W-7:0] upper_less;    // the upper bits one less, ready before the borrow
        logic [CURSOR_W-8:0] remaining_top;
        logic [8:0] wrap_sum;
        logic in_reach_next;
        logic [4:0] split_lane;
        logic [COUNT_W7-1:0] split_end;
        plan_t next;

        wrap = active[r] && !split[r] && exact[r] && !final_beat[r];
        second_next = row_split_any[r] && !row_second[r];
        count_next = second_next ? count[r] : count_after[r];
        moved = active[r] ? step[r] : '0;
        // Before a second pass only the rows that split are active, and their plan is made
        // below, so the reach and the plan's ends are worked out for the next beat only.
        reach = !active[r] ? (COUNT_W7 + 1)'(count_after[r]) : reach_after[r];

        // The plan of a cursor that moves on or stays. The wrap comes within a beat only
        // when remaining is below 256 before the pass, so a flag kept from the pass before
        // and the low byte decide it. Its ends are counted from the cursor's lane.
        lane_sum = (COUNT_W7 + 1)'(cursor[r][4:0]) + (COUNT_W7 + 1)'(moved);
        end_sum = (COUNT_W7 + 1)'(cursor[r][4:0]) + reach - 1'b1;
        wrap_end = (COUNT_W7 + 1)'(cursor[r][4:0]) + (COUNT_W7 + 1)'(remaining[r][COUNT_W7-1:0]) - 1'b1;
        carried = lane_sum[6:5];
        next = '0;
        next.active = second_next ? split[r] : count_next != '0;
        next.split = !second_next && in_reach[r] && remaining[r][7:0] < 8'(reach);
        next.exact = !second_next && in_reach[r] && remaining[r][7:0] == 8'(reach);
        next.distance = remaining[r][COUNT_W7-1:0] - moved;
        if (next.active) begin
          next.group_last = next.split ? 2'(wrap_end[7:5] - 3'(carried)) : 2'(end_sum[7:5] - 3'(carried));
        end
        next.word_end = next.exact || (next.split ? job_length[4:0] == 5'd0 : end_sum[4:0] == 5'd31);

        // After a split or a wrap the row is at least L >= 128 from its next wrap (fs >= 64
        // and Ncb >= fe + 64), so the next pass neither splits nor ends exactly.
        split_lane = -remaining[r][4:0];
        split_end = COUNT_W7'(split_lane) + count[r];
        wrap_sum = {1'b0, job_length[7:0]} + 9'(remaining[r][COUNT_W7-1:0]);
        remaining_top = remaining[r][CURSOR_W:8];
        upper_less = remaining[r][CURSOR_W:7] - 1'b1;
        if (!active[r]) begin
          remaining_next = remaining[r];
          in_reach_next = in_reach[r];
        end else if (split[r]) begin
          remaining_next = {2'b0, job_length} + (CURSOR_W + 1)'(remaining[r][COUNT_W7-1:0]);
          in_reach_next = job_length[POS_W-1:8] == '0 && !wrap_sum[8];
          next = '0;
          next.active = 1'b1;
          next.group_first = (remaining[r][COUNT_W7-1:0] > COUNT_W7'(32)) ? 2'd2 : 2'd1;
          next.group_last = 2'((split_end - 1'b1) >> 5);
          next.word_end = split_end[4:0] == 5'd0;
        end else if (wrap) begin
          remaining_next = (CURSOR_W + 1)'(job_length);
          in_reach_next = job_length[POS_W-1:8] == '0;
          next.split = 1'b0;
          next.exact = 1'b0;
          next.group_last = next.active ? 2'((count_next - 1'b1) >> 5) : 2'd0;
          next.word_end = count_next[4:0] == 5'd0;
        end else begin
          low_left = {1'b1, remaining[r][6:0]} - 8'(step[r]);
          remaining_next = {low_left[7] ? remaining[r][CURSOR_W:7] : upper_less, low_left[6:0]};
          in_reach_next = remaining_top == '0 || (remaining_top == (CURSOR_W - 7)'(1) && remaining[r][7:0] < 8'(step[r]));
        end

        in_reach[r] <= in_reach_next;
        cursor[r] <= cursor_next[r];
        remaining[r] <= remaining_next;
        next_split = next_split || next.split;
        plan[r] <= next;
        cut[r] <= next.split ? lanes_from(next.distance) : lanes_from(count_next);
      end
      second <= need_second && !second;
      split_any <= next_split;
      row_second <= {ROWS_USED{need_second && !second}};
      row_split_any <= {ROWS_USED{next_split}};
    end
  end

  // ==========================================================================================
  // DEINTERLEAVING, ROTATION AND OPEN WORDS
  // ==========================================================================================

  logic [ROWS_USED-1:0][3:0][CMB_W-1:0] slot_data;

  for (genvar r = 0; r < ROWS_USED; r++) begin : g_row
    localparam int LANES_R = row_lanes(r);
    localparam int WINDOW = LANES_R + 31;

    logic [LANES_R-1:0][ADDEND_W-1:0] row_data;
    logic [WINDOW-1:0][ADDEND_W-1:0] window;
    logic [LANES-1:0][ADDEND_W-1:0] open_data;
    logic [2:0][LANES-1:0][ADDEND_W-1:0] group;

    always_comb begin
      for (int j = 0; j < LANES_R; j++) begin
        row_data[j] = '0;
        for (int m = 0; m < MODES; m++) begin
          if (!mode_n[m] && SOURCE_LANE[m][r][j][LANE_INDEX_W]) begin
            row_data[j] = row_data[j] | addend[SOURCE_LANE[m][r][j][LANE_INDEX_W-1:0]];
          end
        end
        if (cut[r][j]) begin
          row_data[j] = '0;
        end
      end
    end

    harq_rx_rotate #(.LANES_IN(LANES_R), .LANE_W(ADDEND_W)) u_rotate (
      .data_in(row_data),
      .amount(cursor[r][4:0]),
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

    // The open word is held inverted, so that the merge takes the flops' inverted outputs.
    logic [LANES-1:0][ADDEND_W-1:0] open_data_n;

    logic open_clk;

    harq_clock_gate u_open_gate (
      .clk,
      .enable(row_write && active[r] && !close_last[r]),
      .scan_en(1'b0),
      .gated_clk(open_clk)
    );

    always_ff @(posedge open_clk) begin
      open_data_n <= ~((group_last[r] == 2'd0) ? slot_data[r][0]
                     : (group_last[r] == 2'd1) ? group[1] : group[2]);
    end

    assign open_data = ~open_data_n;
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

  logic [ROWS_USED-1:0][ENTRY_W-1:0] entry_a;
  logic [ROWS_USED-1:0][ENTRY_W-1:0] entry_b;
  logic [ROWS_USED-1:0][SLICES-1:0] slice_a;  // one-hot
  logic [ROWS_USED-1:0][SLICES-1:0] slice_b;
  logic [ROWS_USED-1:0][1:0] free;
  logic [ROWS_USED-1:0] full;
  logic [ROWS_USED-1:0] room;
  logic [ROWS_USED-1:0] ahead;              // holds its second-pass words ahead of the pass
  logic [ROWS_USED-1:0] push_go;            // the offered words are pushed
  logic [ROWS_USED-1:0][1:0] pushes;
  logic [ROWS_USED-1:0] push_first;
  logic [ROWS_USED-1:0] push_second;

  typedef struct packed {
    logic valid;
    logic [SLICES-1:0] slice;
    logic [ENTRY_W-1:0] entry;
  } closed_t;

  closed_t [ROWS_USED-1:0][2:0] closed;     // the word of row r's group k

  always_comb begin
    for (int r = 0; r < ROWS_USED; r++) begin
      for (int k = 0; k < 3; k++) begin
        closed[r][k].valid = close[r][k];
        closed[r][k].slice = SLICES'(1) << word[r][k][1:0];
        closed[r][k].entry = {slot_addr[r][k], job_slot, slot_data[r][k]};
      end
    end
  end

  // The words that queue q is offered, as push A and push B.
  function automatic closed_t [1:0] route(int q, logic qm_one, logic qm_two, logic other,
                                          closed_t [ROWS_USED-1:0][2:0] words);
    closed_t x;
    closed_t y;
    x = words[q][0];
    y = words[q][1];
    if (q < 4 && qm_one) begin
      y.valid = 1'b0;
      case (q)
        0: x = other ? words[0][2] : words[0][0];
        1: begin
          x = words[0][1];
          x.valid = x.valid && !other;
        end
        2: x = other ? words[0][0] : words[0][2];
        default: begin
          x = words[0][1];
          x.valid = x.valid && other;
        end
      endcase
    end else if (q < 4 && qm_two) begin
      case (q)
        0: begin
          x.valid = x.valid && !other;
          y.valid = y.valid && other;
        end
        1: begin
          x = other ? words[0][0] : words[0][1];
          y.valid = 1'b0;
        end
        2: begin
          x = words[1][0];
          x.valid = x.valid && !other;
          y = words[1][1];
          y.valid = y.valid && other;
        end
        default: begin
          x = other ? words[1][0] : words[1][1];
          y.valid = 1'b0;
        end
      endcase
    end
    return {y, x};
  endfunction

  // Copies of the routing selects, one set a queue, steer the words, so that the push counts,
  // which decide the pass, do not wait for the selects' fanout to every bit.
  logic [3:0][1:0] route_qm;
  logic [3:0] route_flip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_flip <= '0;
    end else if (row_write) begin
      route_flip <= ~route_flip;
    end
  end

  always_ff @(posedge load_clk) begin
    route_qm <= {4{pending.qm[1:0]}};
  end

  always_comb begin
    for (int q = 0; q < ROWS_USED; q++) begin
      closed_t [1:0] offered;
      closed_t [1:0] steered;
      offered = route(q, job_qm[0], job_qm[1], flip, closed);
      steered = route(q, route_qm[q % 4][0], route_qm[q % 4][1], route_flip[q % 4], closed);
      pushes[q] = 2'(offered[0].valid) + 2'(offered[1].valid);
      push_first[q] = offered[0].valid;
      push_second[q] = offered[1].valid;
      entry_a[q] = steered[0].entry;
      slice_a[q] = steered[0].slice;
      entry_b[q] = steered[1].entry;
      slice_b[q] = steered[1].slice;
    end
  end

  logic [ROWS_USED-1:0] pop_sure;           // a full queue whose head leaves this cycle

  always_comb begin
    for (int q = 0; q < ROWS_USED; q++) begin
      // A queue that is popped for sure is full, so it has room for one word. Both cases
      // are formed from the pushes, and the late pop only picks one. A queue that took its
      // words ahead of the pass is not pushed again.
      room[q] = ahead[q] || (pop_sure[q] ? !(push_first[q] && push_second[q]) : pushes[q] <= free[q]);
    end
  end

  logic [ROWS_USED-1:0][SLICES-1:0] head_for;
  logic [ROWS_USED-1:0][ENTRY_W-1:0] head_entry;
  logic [ROWS_USED-1:0][SLICES-1:0] holds;
  logic [ROWS_USED-1:0] pop;

  // Two entries a row. When all Qm rows close a word into one slice in the same beat, the
  // slice takes them one a cycle in row order, so the last row's word leaves Qm cycles
  // later. Each row closes a word every Qm/2 beats (32 LLRs at 64/Qm a beat), so the
  // last row holds that word and the next one, and its third word arrives in the cycle
  // that the first one leaves, which the pop makes room for.
  for (genvar q = 0; q < ROWS_USED; q++) begin : g_queue
    harq_rx_queue #(.WIDTH(ENTRY_W)) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .go(push_go[q]),
      .offer_a(push_first[q]),
      .offer_b(push_second[q]),
      .data_a(entry_a[q]),
      .data_b(entry_b[q]),
      .slice_a(slice_a[q]),
      .slice_b(slice_b[q]),
      .free(free[q]),
      .full(full[q]),
      .head_for(head_for[q]),
      .head_data(head_entry[q]),
      .holds(holds[q]),
      .pop(pop[q])
    );
  end

  // ==========================================================================================
  // ORDER
  // ==========================================================================================

  // When positions repeat, a beat is placed only once the queues have emptied, and a slice
  // takes the lowest queue that holds a word for it, once that word is at its head, so the
  // words of one position leave in row order.
  //
  // Between the two passes of a wrapping beat a lower row's second pass may still close word
  // 0, which a higher row can have closed in the first pass, so a queue is served then only
  // once every queue below it holds its words of the beat. Each queue takes its second-pass
  // words as soon as it has room, ahead of the pass: the queues up to the lowest one that
  // still owes words are served and drain, so that one takes its words, and the pass follows
  // once all have. A row can close two words before the wrap and word 0 after it, one more
  // than its queue holds, so a pass that waits for room in every queue while none is served
  // never comes.
  logic lag_ok;
  logic drained;
  logic order_hold;                         // words of a repeating job are queued
  logic between_passes;                     // of a wrapping beat of a repeating job
  logic [ROWS_USED-1:0] served;             // every queue below holds its words of the beat

  always_comb begin
    drained = 1'b1;
    for (int q = 0; q < ROWS_USED; q++) begin
      if (free[q] != 2'(QUEUE_DEPTH)) drained = 1'b0;
    end
  end

  assign lag_ok = !job_ordered || second || drained;
  assign between_passes = job_valid && job_ordered && second;

  always_comb begin
    logic owing;
    owing = 1'b0;
    for (int q = 0; q < ROWS_USED; q++) begin
      served[q] = !between_passes || !owing;
      owing = owing || !ahead[q];
      push_go[q] = !ahead[q] && (row_write || (between_passes && room[q]));
    end
  end

  // Cleared whenever no job runs, so it needs no reset
  always_ff @(posedge clk) begin
    ahead <= (between_passes && !row_write) ? room : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_hold <= 1'b0;
    end else if (row_write && job_ordered) begin
      order_hold <= 1'b1;
    end else if (drained && !between_passes) begin
      order_hold <= 1'b0;
    end
  end

  // ==========================================================================================
  // DELIVERY JOBS
  // ==========================================================================================

  logic deliver_ok;
  logic count_valid;
  logic count_end;
  logic [SLICES-1:0][ROWS_USED-1:0] counted; // a word offered to each slice, by queue
  logic [SLICES-1:0][ISSUED_W-1:0] job_issued;
  logic [SLICES-1:0][3:0] pass_issued;

  assign deliver_ok = !(count_valid && count_end) && (!deliver_job_valid || deliver_job_ready);
  assign ready_to_take = job_discard || ((&room) && lag_ok && (!end_beat || deliver_ok));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= row_write;
    end
  end

  // The offers are counted, and only the cycles in which the pass went ahead are added. The
  // two words that a queue is offered are consecutive, so they go to different slices.
  always_ff @(posedge clk) begin
    count_end <= end_of_job;
    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < ROWS_USED; q++) begin
        counted[s][q] <= (push_first[q] && slice_a[q][s]) || (push_second[q] && slice_b[q][s]);
      end
    end
  end

  // The delivery job is held inverted, so that it takes the job registers' inverted outputs
  // and gives its own to the delivery engine without inverters.
  logic [CB_W-1:0] handoff_cb_n;
  logic [1:0] handoff_slot_n;
  logic [ROW_W-1:0] handoff_base_n;
  logic [LEN_W-1:0] handoff_len_n;
  logic [SLICES-1:0][ISSUED_W-1:0] handoff_issued_n;
  logic handoff_clk;
  logic issued_clk;

  harq_clock_gate u_handoff_gate (
    .clk,
    .enable(end_of_job && !job_discard),
    .scan_en(1'b0),
    .gated_clk(handoff_clk)
  );

  harq_clock_gate u_issued_gate (
    .clk,
    .enable(count_valid && count_end),
    .scan_en(1'b0),
    .gated_clk(issued_clk)
  );

  always_ff @(posedge handoff_clk) begin
    handoff_cb_n <= ~job_cb;
    handoff_slot_n <= ~job_slot;
    handoff_base_n <= ~job_base;
    handoff_len_n <= ~job_deliver_len;
  end

  always_ff @(posedge issued_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      handoff_issued_n[s] <= ~(job_issued[s] + ISSUED_W'(pass_issued[s]));
    end
  end

  assign deliver_job.cb = ~handoff_cb_n;
  assign deliver_job.slot = ~handoff_slot_n;
  assign deliver_job.base = ~handoff_base_n;
  assign deliver_job.deliver_len = ~handoff_len_n;
  assign deliver_job.issued = ~handoff_issued_n;

  always_comb begin
    pass_issued = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < ROWS_USED; q++) begin
        pass_issued[s] = pass_issued[s] + 4'(counted[s][q]);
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


  // ==========================================================================================
  // SLICE ARBITERS
  // ==========================================================================================

  // A full queue goes first, so that the row served last in an aligned burst catches up.
  // The lowest full queue of a slice is therefore granted whenever the slice's output
  // register frees, and that is known early enough to let its pop make room for a push.
  // While words of a repeating job are queued, a slice takes only the lowest queue that
  // holds a word for it, once that word is at its head and the queue is served. The data is
  // picked by the choice before the stall, which reaches only the request entries' clock gates.
  logic [SLICES-1:0][ROWS_USED-1:0] grant;
  logic [SLICES-1:0] request_full;          // both request entries hold a word
  logic [SLICES-1:0][ROWS_USED-1:0] pick;
  logic [SLICES-1:0][ROWS_USED-1:0] pick_held;  // the pick while words of a repeating job are queued
  logic [SLICES-1:0][ROWS_USED-1:0] pick_free;  // and otherwise

  // The lowest set bit, each from an OR of the bits below it rather than a carry chain.
  function automatic logic [ROWS_USED-1:0] lowest(logic [ROWS_USED-1:0] bits);
    logic [ROWS_USED-1:0] below;
    below[0] = 1'b0;
    for (int q = 1; q < ROWS_USED; q++) begin
      below[q] = below[q - 1] || bits[q - 1];
    end
    return bits & ~below;
  endfunction

  always_comb begin
    pop_sure = '0;
    pop = '0;
    for (int s = 0; s < SLICES; s++) begin
      logic stall;
      logic [ROWS_USED-1:0] eligible;
      logic [ROWS_USED-1:0] urgent;
      logic [ROWS_USED-1:0] holder;
      logic [ROWS_USED-1:0] first_urgent;
      logic [ROWS_USED-1:0] first_eligible;
      logic [ROWS_USED-1:0] first_holder;
      stall = request_full[s];
      for (int q = 0; q < ROWS_USED; q++) begin
        eligible[q] = head_for[q][s];
        urgent[q] = head_for[q][s] && full[q];
        holder[q] = holds[q][s];
      end
      first_urgent = lowest(urgent);
      first_eligible = lowest(eligible);
      first_holder = lowest(holder);
      pick_held[s] = first_holder & eligible & served;
      pick_free[s] = (|urgent) ? first_urgent : first_eligible;
      pick[s] = order_hold ? pick_held[s] : pick_free[s];
      grant[s] = stall ? '0 : pick[s];
      if (!stall && !order_hold) begin
        pop_sure = pop_sure | first_urgent;
      end
      pop = pop | grant[s];
    end
  end

  // REQUEST ENTRIES
  // Each slice has two request entries, written in turn by the grants and sent in turn. The
  // port's ready is seen only by the entries' count and read pointer, so that every grant, and
  // with it every clock gate behind the arbiters, depends on registers alone. A grant needs
  // a free entry even if the sent word leaves in the same cycle, and the second entry keeps
  // a word waiting meanwhile, so a slice still takes one request a cycle. The requests are
  // held inverted, so that the pick takes the queue heads' inverted flop outputs.
  for (genvar s = 0; s < SLICES; s++) begin : g_request
    logic granted;
    logic taken;
    logic write_ptr;
    logic read_ptr;
    logic [1:0] filled;                     // words in the entries
    logic [ENTRY_W-1:0] picked_n;
    logic [1:0][ENTRY_W-1:0] request_n;

    assign granted = |grant[s];
    assign taken = cmb_valid[s] && cmb_ready[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= 1'b0;
        read_ptr <= 1'b0;
        filled <= '0;
        cmb_valid[s] <= 1'b0;
        request_full[s] <= 1'b0;
      end else begin
        write_ptr <= write_ptr ^ granted;
        read_ptr <= read_ptr ^ taken;
        filled <= filled + 2'(granted) - 2'(taken);
        cmb_valid[s] <= filled + 2'(granted) - 2'(taken) != 2'd0;
        request_full[s] <= filled + 2'(granted) - 2'(taken) == 2'd2;
      end
    end

    always_comb begin
      for (int b = 0; b < ENTRY_W; b++) begin
        picked_n[b] = 1'b0;
        for (int q = 0; q < ROWS_USED; q++) begin
          picked_n[b] = picked_n[b] | (pick[s][q] && !head_entry[q][b]);
        end
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_entry
      logic entry_clk;

      harq_clock_gate u_gate (
        .clk,
        .enable(granted && write_ptr == 1'(k)),
        .scan_en(1'b0),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        request_n[k] <= picked_n;
      end
    end

    assign {cmb_addr[s], cmb_slot[s], cmb_data[s]} = ~(read_ptr ? request_n[1] : request_n[0]);

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(granted && filled == 2'd2));
        assert (cmb_valid[s] == (filled != 2'd0));
      end
    end
  end

endmodule
