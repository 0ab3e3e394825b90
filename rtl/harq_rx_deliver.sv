// Delivery engine: reads combined codeblocks in order and sends them to the decoder.
module harq_rx_deliver
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  deliver_job_t deliver_job,
  input  logic deliver_job_valid,
  output logic deliver_job_ready,

  input  logic [SLICES-1:0][SLOTS*COUNT_W-1:0] rep_cmb,

  output logic [SLICES-1:0] dl_valid,
  input  logic [SLICES-1:0] dl_ready,
  output logic [SLICES-1:0][ADDR_W-1:0] dl_addr,
  output logic [SLICES-1:0][TAG_W-2:0] dl_tag,
  input  logic [SLICES-1:0] dl_rsp_valid,
  input  logic [SLICES-1:0][TAG_W-2:0] dl_rsp_tag,
  input  logic [SLICES-1:0][WORD_W-1:0] dl_rsp_data,

  output logic [DM_LLRS*LLR_W-1:0] dec_tdata,
  output logic dec_tvalid,
  input  logic dec_tready,
  output logic dec_tlast,
  output logic [USER_W-1:0] dec_tuser,

  output logic deliver_done,
  output logic [1:0] deliver_done_slot
);

  localparam int RING = 12;                   // reads in flight per slice: 24 cycles at 0.5 a cycle
  localparam int RING_W = 4;
  localparam int ITEMS = 3;                   // words taken a cycle
  localparam int HALVES = 16;                 // half beats waiting for the output
  localparam int HALF_W = LANES * SOFT_W;

  function automatic logic [RING_W-1:0] ring_next(logic [RING_W-1:0] index);
    return (index == RING_W'(RING - 1)) ? '0 : index + 1'b1;
  endfunction

  // ==========================================================================================
  // JOBS
  // ==========================================================================================

  deliver_job_t jobs [SLOTS];
  logic [SLOTS-1:0][1:0] order;               // slots in arrival order
  logic [2:0] wr_ptr;
  logic [2:0] gen_ptr;
  logic [2:0] pack_ptr;
  logic [2:0] done_ptr;
  logic [2:0] wr_ptr_next;
  logic [2:0] done_ptr_next;
  logic job_take;
  logic last_sent;

  assign job_take = deliver_job_valid && deliver_job_ready;
  assign wr_ptr_next = wr_ptr + 3'(job_take);
  assign done_ptr_next = done_ptr + 3'(last_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      done_ptr <= '0;
      deliver_job_ready <= 1'b0;
      deliver_done <= 1'b0;
      deliver_done_slot <= '0;
    end else begin
      wr_ptr <= wr_ptr_next;
      done_ptr <= done_ptr_next;
      deliver_job_ready <= (wr_ptr_next - done_ptr_next) != 3'd4;
      deliver_done <= last_sent;
      deliver_done_slot <= order[done_ptr[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      jobs[deliver_job.slot] <= deliver_job;
      order[wr_ptr[1:0]] <= deliver_job.slot;
    end
  end

  // Written-back combines of each slot, counted from the slot's last delivery on, since a
  // job's reports can come before the job itself.
  logic [SLICES-1:0][SLOTS-1:0][ISSUED_W-1:0] written;
  logic [SLOTS-1:0] complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      complete <= '0;
    end else begin
      for (int t = 0; t < SLOTS; t++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (last_sent && order[done_ptr[1:0]] == 2'(t)) begin
            written[s][t] <= '0;
          end else begin
            written[s][t] <= written[s][t] + ISSUED_W'(rep_cmb[s][COUNT_W*t +: COUNT_W]);
          end
        end
        // A job that lands in the slot this cycle is compared from the next cycle on.
        complete[t] <= !(job_take && deliver_job.slot == 2'(t));
        for (int s = 0; s < SLICES; s++) begin
          if (written[s][t] != jobs[t].issued[ISSUED_W*s +: ISSUED_W]) complete[t] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================================
  // READS
  // ==========================================================================================

  logic gen_active;
  logic [RXWORDS_W-1:0] gen_word;
  logic gen_post;
  logic [1:0] gen_slot;
  logic [1:0] next_gen_slot;
  logic next_gen_ready;

  assign gen_slot = order[gen_ptr[1:0]];
  assign next_gen_slot = order[gen_ptr[1:0] + 2'd1];
  assign next_gen_ready = (gen_ptr + 3'd1 != wr_ptr) && complete[next_gen_slot];

  logic [ITEMS:0][RXWORDS_W-1:0] gen_item_word;
  logic [ITEMS:0] gen_item_post;
  logic [ITEMS-1:0] gen_item_last;

  assign gen_item_word[0] = gen_word;
  assign gen_item_post[0] = gen_post;

  for (genvar i = 0; i < ITEMS; i++) begin : g_gen_walk
    harq_rx_walk u_walk (
      .fs(jobs[gen_slot].fs),
      .fe(jobs[gen_slot].fe),
      .deliver_len(jobs[gen_slot].deliver_len),
      .word(gen_item_word[i]),
      .post(gen_item_post[i]),
      .last(gen_item_last[i]),
      .next_word(gen_item_word[i + 1]),
      .next_post(gen_item_post[i + 1])
    );
  end

  // Each slice takes one read a cycle, with a free reorder entry for its response.
  logic [SLICES-1:0][RING_W-1:0] alloc_ptr;
  logic [SLICES-1:0][RING_W:0] used;
  logic [SLICES-1:0] consumed;
  logic [SLICES-1:0] slice_free;
  logic [ITEMS-1:0] issue;
  logic [SLICES-1:0] issued_slice;
  logic [1:0] issue_last;

  always_comb begin
    logic go;
    logic [SLICES-1:0] busy;
    logic [1:0] slice;
    go = gen_active;
    busy = '0;
    issue = '0;
    issued_slice = '0;
    issue_last = '0;
    for (int s = 0; s < SLICES; s++) begin
      slice_free[s] = (!dl_valid[s] || dl_ready[s]) && used[s] < (RING_W + 1)'(RING);
    end
    for (int i = 0; i < ITEMS; i++) begin
      slice = gen_item_word[i][1:0];
      if (go && slice_free[slice] && !busy[slice]) begin
        issue[i] = 1'b1;
        issued_slice[slice] = 1'b1;
        busy[slice] = 1'b1;
        issue_last = 2'(i);
        go = !gen_item_last[i];
      end else begin
        go = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
      gen_ptr <= '0;
      gen_word <= '0;
      gen_post <= 1'b0;
    end else begin
      if (gen_active && (|issue) && gen_item_last[issue_last]) begin
        gen_ptr <= gen_ptr + 1'b1;
        gen_active <= next_gen_ready;
        gen_word <= '0;
        gen_post <= 1'b0;
      end else if (gen_active && (|issue)) begin
        gen_word <= gen_item_word[issue_last + 1'b1];
        gen_post <= gen_item_post[issue_last + 1'b1];
      end else if (!gen_active && gen_ptr != wr_ptr && complete[gen_slot]) begin
        gen_active <= 1'b1;
        gen_word <= '0;
        gen_post <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_valid <= '0;
      alloc_ptr <= '0;
      used <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (issued_slice[s]) begin
          dl_valid[s] <= 1'b1;
          alloc_ptr[s] <= ring_next(alloc_ptr[s]);
        end else if (dl_ready[s]) begin
          dl_valid[s] <= 1'b0;
        end
        used[s] <= used[s] + (RING_W + 1)'(issued_slice[s]) - (RING_W + 1)'(consumed[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ITEMS; i++) begin
      if (issue[i]) begin
        dl_addr[gen_item_word[i][1:0]] <= {jobs[gen_slot].base + ROW_W'(gen_item_word[i][RXWORDS_W-1:5]),
                                           gen_item_word[i][4:2]};
        dl_tag[gen_item_word[i][1:0]] <= (TAG_W - 1)'(alloc_ptr[gen_item_word[i][1:0]]);
      end
    end
  end

  // REORDER BUFFERS
  logic [SLICES-1:0][RING-1:0][WORD_W-1:0] ring_data;
  logic [SLICES-1:0][RING-1:0] ring_valid;
  logic [SLICES-1:0][RING_W-1:0] head_ptr;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (dl_rsp_valid[s]) begin
        ring_data[s][dl_rsp_tag[s][RING_W-1:0]] <= dl_rsp_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid <= '0;
      head_ptr <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int e = 0; e < RING; e++) begin
          if (dl_rsp_valid[s] && dl_rsp_tag[s] == (TAG_W - 1)'(e)) begin
            ring_valid[s][e] <= 1'b1;
          end else if (consumed[s] && head_ptr[s] == RING_W'(e)) begin
            ring_valid[s][e] <= 1'b0;
          end
        end
        if (consumed[s]) begin
          head_ptr[s] <= ring_next(head_ptr[s]);
        end
      end
    end
  end

  // ==========================================================================================
  // PACKING
  // ==========================================================================================

  // Output index n of a kept position p is p below fs and p - (fe - fs) above. Each word is
  // rotated so that its lane is n mod 32, and the runs are ORed into half beats.
  logic pack_active;
  logic [RXWORDS_W-1:0] pack_word;
  logic pack_post;
  logic [4:0] pack_lane;
  logic [1:0] pack_slot;
  logic [POS_W-1:0] pack_fs;
  logic [POS_W-1:0] pack_fe;
  logic [LEN_W-1:0] pack_len;
  logic [4:0] reserved;
  logic [2:0] popped;

  assign pack_slot = order[pack_ptr[1:0]];
  assign pack_fs = jobs[pack_slot].fs;
  assign pack_fe = jobs[pack_slot].fe;
  assign pack_len = jobs[pack_slot].deliver_len;

  logic [ITEMS:0][RXWORDS_W-1:0] pack_item_word;
  logic [ITEMS:0] pack_item_post;
  logic [ITEMS-1:0] pack_item_last;
  logic [ITEMS-1:0][4:0] pack_item_first;
  logic [ITEMS-1:0][5:0] pack_item_end;
  logic [ITEMS-1:0][4:0] pack_item_rotate;

  assign pack_item_word[0] = pack_word;
  assign pack_item_post[0] = pack_post;

  for (genvar i = 0; i < ITEMS; i++) begin : g_pack_walk
    harq_rx_walk u_walk (
      .fs(pack_fs),
      .fe(pack_fe),
      .deliver_len(pack_len),
      .word(pack_item_word[i]),
      .post(pack_item_post[i]),
      .last(pack_item_last[i]),
      .next_word(pack_item_word[i + 1]),
      .next_post(pack_item_post[i + 1])
    );
  end

  // Kept lanes of each word, and the rotation that puts lane m at n mod 32.
  always_comb begin
    logic [LEN_W-1:0] pre_end;
    pre_end = (pack_len < LEN_W'(pack_fs)) ? pack_len : LEN_W'(pack_fs);
    for (int i = 0; i < ITEMS; i++) begin
      if (!pack_item_post[i]) begin
        pack_item_first[i] = '0;
        pack_item_end[i] = 6'd32;
        if (RXWORDS_W'((pre_end - 1'b1) >> 5) == pack_item_word[i]) begin
          pack_item_end[i] = 6'(pre_end[4:0]) + ((pre_end[4:0] == 5'd0) ? 6'd32 : 6'd0);
        end
        pack_item_rotate[i] = '0;
      end else begin
        pack_item_first[i] = (pack_item_word[i] == pack_fe[POS_W-1:5]) ? pack_fe[4:0] : 5'd0;
        pack_item_end[i] = 6'd32;
        if (RXWORDS_W'((pack_len - 1'b1) >> 5) == pack_item_word[i]) begin
          pack_item_end[i] = 6'(pack_len[4:0]) + ((pack_len[4:0] == 5'd0) ? 6'd32 : 6'd0);
        end
        pack_item_rotate[i] = pack_fs[4:0] - pack_fe[4:0];
      end
    end
  end

  // Take the next words whose responses are in, one a slice, and no more half beats than
  // the queue has room for.
  logic [ITEMS-1:0] take;
  logic [ITEMS-1:0][5:0] count;
  logic [ITEMS-1:0][4:0] lane;
  logic [ITEMS-1:0] emit;
  logic [1:0] take_last;
  logic [2:0] take_halves;
  logic [4:0] lane_after;

  for (genvar i = 0; i < ITEMS; i++) begin : g_count
    assign count[i] = pack_item_end[i] - 6'(pack_item_first[i]);
    if (i == 0) begin : g_first
      assign lane[i] = pack_lane;
    end else begin : g_next
      assign lane[i] = lane[i - 1] + count[i - 1][4:0];
    end
  end

  always_comb begin
    logic go;
    logic [SLICES-1:0] busy;
    logic [1:0] slice;
    logic [5:0] sum;
    logic [2:0] halves;
    go = pack_active;
    busy = '0;
    take = '0;
    consumed = '0;
    take_last = '0;
    take_halves = '0;
    halves = '0;
    lane_after = pack_lane;
    for (int i = 0; i < ITEMS; i++) begin
      slice = pack_item_word[i][1:0];
      sum = 6'(lane[i]) + count[i];
      emit[i] = sum[5];
      halves = halves + 3'(emit[i]) + 3'(pack_item_last[i] && sum[4:0] != 5'd0);
      if (go && ring_valid[slice][head_ptr[slice]] && !busy[slice]
          && reserved + 5'(halves) <= 5'(HALVES)) begin
        take[i] = 1'b1;
        consumed[slice] = 1'b1;
        busy[slice] = 1'b1;
        take_last = 2'(i);
        take_halves = halves;
        lane_after = sum[4:0];
        go = !pack_item_last[i];
      end else begin
        go = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_active <= 1'b0;
      pack_ptr <= '0;
      pack_word <= '0;
      pack_post <= 1'b0;
      pack_lane <= '0;
    end else begin
      if (pack_active && (|take) && pack_item_last[take_last]) begin
        pack_ptr <= pack_ptr + 1'b1;
        pack_active <= pack_ptr + 3'd1 != wr_ptr;
        pack_word <= '0;
        pack_post <= 1'b0;
        pack_lane <= '0;
      end else if (pack_active && (|take)) begin
        pack_word <= pack_item_word[take_last + 1'b1];
        pack_post <= pack_item_post[take_last + 1'b1];
        pack_lane <= lane_after;
      end else if (!pack_active && pack_ptr != wr_ptr) begin
        pack_active <= 1'b1;
      end
    end
  end

  // Stage 2: mask and rotate.
  logic [ITEMS-1:0] p2_valid;
  logic [ITEMS-1:0][WORD_W-1:0] p2_data;
  logic [ITEMS-1:0][4:0] p2_first;
  logic [ITEMS-1:0][5:0] p2_end;
  logic [ITEMS-1:0][4:0] p2_rotate;
  logic [ITEMS-1:0][4:0] p2_lane;
  logic [ITEMS-1:0] p2_emit;
  logic [ITEMS-1:0] p2_last;
  logic [ITEMS-1:0] p2_flush;
  logic [CB_W-1:0] p2_cb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= '0;
    end else begin
      p2_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ITEMS; i++) begin
      if (take[i]) begin
        p2_data[i] <= ring_data[pack_item_word[i][1:0]][head_ptr[pack_item_word[i][1:0]]];
        p2_first[i] <= pack_item_first[i];
        p2_end[i] <= pack_item_end[i];
        p2_rotate[i] <= pack_item_rotate[i];
        p2_lane[i] <= lane[i];
        p2_emit[i] <= emit[i];
        p2_last[i] <= pack_item_last[i];
        p2_flush[i] <= pack_item_last[i] && (lane[i] + count[i][4:0]) != 5'd0;
      end
    end
    if (|take) begin
      p2_cb <= jobs[pack_slot].cb;
    end
  end

  logic [ITEMS-1:0][LANES-1:0][SOFT_W-1:0] rotated;

  for (genvar i = 0; i < ITEMS; i++) begin : g_rotate
    logic [LANES-1:0][SOFT_W-1:0] masked;
    always_comb begin
      for (int m = 0; m < LANES; m++) begin
        masked[m] = (5'(m) >= p2_first[i] && 6'(m) < p2_end[i]) ? p2_data[i][SOFT_W*m +: SOFT_W] : '0;
      end
    end
    harq_rx_rotate #(.LANES_IN(LANES), .LANE_W(SOFT_W)) u_rotate (
      .data_in(masked),
      .amount(p2_rotate[i]),
      .data_out(rotated[i])
    );
  end

  // Stage 3: half beats.
  logic [ITEMS-1:0] p3_valid;
  logic [ITEMS-1:0][HALF_W-1:0] p3_data;
  logic [ITEMS-1:0][4:0] p3_lane;
  logic [ITEMS-1:0] p3_emit;
  logic [ITEMS-1:0] p3_last;
  logic [ITEMS-1:0] p3_flush;
  logic [CB_W-1:0] p3_cb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= '0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|p2_valid) begin
      p3_data <= rotated;
      p3_lane <= p2_lane;
      p3_emit <= p2_emit;
      p3_last <= p2_last;
      p3_flush <= p2_flush;
      p3_cb <= p2_cb;
    end
  end

  logic [HALF_W-1:0] partial;                 // lanes below the current lane of the next half
  logic [HALF_W-1:0] partial_next;
  logic [ITEMS:0][HALF_W-1:0] half_data;
  logic [ITEMS:0] half_last;
  logic [2:0] half_count;

  always_comb begin
    logic [HALF_W-1:0] upper;
    logic [HALF_W-1:0] current;
    upper = '0;
    current = '0;
    partial_next = partial;
    half_data = '0;
    half_last = '0;
    half_count = '0;
    for (int i = 0; i < ITEMS; i++) begin
      if (p3_valid[i]) begin
        upper = '0;
        for (int m = 0; m < LANES; m++) begin
          if (5'(m) >= p3_lane[i]) upper[SOFT_W*m +: SOFT_W] = '1;
        end
        current = partial_next | (p3_data[i] & upper);
        if (p3_emit[i]) begin
          half_data[half_count[1:0]] = current;
          half_last[half_count[1:0]] = p3_last[i] && !p3_flush[i];
          half_count = half_count + 1'b1;
          partial_next = p3_data[i] & ~upper;
        end else begin
          partial_next = current;
        end
        if (p3_flush[i]) begin
          half_data[half_count[1:0]] = partial_next;
          half_last[half_count[1:0]] = 1'b1;
          half_count = half_count + 1'b1;
          partial_next = '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial <= '0;
    end else begin
      partial <= partial_next;
    end
  end

  // HALF-BEAT QUEUE
  logic [HALVES-1:0][HALF_W-1:0] queue_data;
  logic [HALVES-1:0] queue_last;
  logic [HALVES-1:0][CB_W-1:0] queue_cb;
  logic [3:0] queue_wr;
  logic [3:0] queue_rd;
  logic [4:0] queue_count;

  always_ff @(posedge clk) begin
    for (int h = 0; h <= ITEMS; h++) begin
      if (3'(h) < half_count) begin
        queue_data[queue_wr + 4'(h)] <= half_data[h];
        queue_last[queue_wr + 4'(h)] <= half_last[h];
        queue_cb[queue_wr + 4'(h)] <= p3_cb;
      end
    end
  end

  // A beat takes two halves, or one with zeros above when the packet ends on it.
  logic out_ready;
  logic beat_valid;
  logic beat_last;
  logic [1:0] beat_halves;
  logic [2*HALF_W-1:0] beat_soft;
  logic [DM_LLRS*LLR_W-1:0] beat_data;
  logic first_next;

  always_comb begin
    beat_valid = 1'b0;
    beat_halves = '0;
    beat_last = 1'b0;
    beat_soft = {{HALF_W{1'b0}}, queue_data[queue_rd]};
    if (queue_count != 5'd0 && queue_last[queue_rd]) begin
      beat_valid = 1'b1;
      beat_halves = 2'd1;
      beat_last = 1'b1;
    end else if (queue_count >= 5'd2) begin
      beat_valid = 1'b1;
      beat_halves = 2'd2;
      beat_last = queue_last[queue_rd + 1'b1];
      beat_soft = {queue_data[queue_rd + 1'b1], queue_data[queue_rd]};
    end
    for (int k = 0; k < DM_LLRS; k++) begin
      beat_data[LLR_W*k +: LLR_W] = {{(LLR_W - SOFT_W){beat_soft[SOFT_W*k + SOFT_W - 1]}},
                                     beat_soft[SOFT_W*k +: SOFT_W]};
    end
  end

  assign popped = (beat_valid && out_ready) ? 3'(beat_halves) : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
      reserved <= '0;
      first_next <= 1'b1;
    end else begin
      queue_wr <= queue_wr + 4'(half_count);
      queue_rd <= queue_rd + 4'(popped);
      queue_count <= queue_count + 5'(half_count) - 5'(popped);
      reserved <= reserved + 5'((|take) ? take_halves : 3'd0) - 5'(popped);
      if (beat_valid && out_ready) begin
        first_next <= beat_last;
      end
    end
  end

  // OUTPUT REGISTERS
  logic [DM_LLRS*LLR_W+1+USER_W-1:0] out_bits;

  harq_rx_skid #(.WIDTH(DM_LLRS*LLR_W + 1 + USER_W)) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .in_data({beat_last, queue_cb[queue_rd], first_next, beat_data}),
    .in_valid(beat_valid),
    .in_ready(out_ready),
    .out_data(out_bits),
    .out_valid(dec_tvalid),
    .out_ready(dec_tready)
  );

  assign dec_tdata = out_bits[DM_LLRS*LLR_W-1:0];
  assign dec_tuser = out_bits[DM_LLRS*LLR_W +: USER_W];
  assign dec_tlast = out_bits[DM_LLRS*LLR_W+USER_W];
  assign last_sent = dec_tvalid && dec_tready && dec_tlast;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (queue_count + 5'(half_count) <= 5'(HALVES));
      for (int s = 0; s < SLICES; s++) begin
        assert (!dl_rsp_valid[s] || dl_rsp_tag[s] < (TAG_W - 1)'(RING));
      end
    end
  end

endmodule
