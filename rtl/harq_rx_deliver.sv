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

  // Reads in flight per slice. A slice gets a read every other cycle, and a ring entry is held
  // from the issue to the beat that takes its word: one cycle in the request register, then
  // ten cycles through the slice port and the slice, or twelve for the slice with two band
  // stages each way. A word that arrives for the head of its ring goes straight to the beat,
  // and an entry that a beat takes is reissued in the same cycle, so eight entries cover 16
  // cycles and leave three cycles of bank waits on the slowest slice before the stream slows
  // down. A packet that starts on the two slices that ended the one before takes one of
  // them.
  localparam int RING = 8;
  localparam int RING_W = 3;

  function automatic logic [RING_W-1:0] ring_next(logic [RING_W-1:0] index);
    return (index == RING_W'(RING - 1)) ? '0 : index + 1'b1;
  endfunction

  // ==========================================================================================
  // JOBS
  // ==========================================================================================

  logic [SLOTS-1:0][CB_W-1:0] job_cb;
  logic [SLOTS-1:0][ROW_W-1:0] job_base;
  logic [SLOTS-1:0][LEN_W-1:0] job_len;
  logic [SLOTS-1:0][1:0] order;               // slots in arrival order
  logic [2:0] wr_ptr;
  logic [2:0] gen_ptr;
  logic [2:0] out_ptr;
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
      job_cb[deliver_job.slot] <= deliver_job.cb;
      job_base[deliver_job.slot] <= deliver_job.base;
      job_len[deliver_job.slot] <= deliver_job.deliver_len;
      order[wr_ptr[1:0]] <= deliver_job.slot;
    end
  end

  // Each slot keeps written-back combines minus issued ones, counted from the slot's last
  // delivery on. Reports can come before their job, whose counts are taken off when it lands.
  // A COMBINE issues at most E/32 + E/L + 2 Qm requests (one a word that a row enters, and
  // one more at each wrap and row end), under 10,300 for E < 2^18 and L >= 128. Its rows
  // run through consecutive words between wraps, which share them out over the slices, so
  // one slice gets under 4,700. A balance of 13 bits therefore reads 0 only when it is 0.
  localparam int BALANCE_W = 13;

  logic [SLICES-1:0][SLOTS-1:0][BALANCE_W-1:0] balance;
  logic [SLOTS-1:0] complete;
  logic [SLICES-1:0][SLOTS*COUNT_W-1:0] reported;

  // The reports come from slice ports along the whole band, so they are registered here
  // before they are counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported <= '0;
    end else begin
      reported <= rep_cmb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      balance <= '0;
      complete <= '0;
    end else begin
      for (int t = 0; t < SLOTS; t++) begin
        for (int s = 0; s < SLICES; s++) begin
          logic [BALANCE_W-1:0] issued;
          issued = (job_take && deliver_job.slot == 2'(t)) ? deliver_job.issued[ISSUED_W*s +: BALANCE_W] : '0;
          if (last_sent && order[done_ptr[1:0]] == 2'(t)) begin
            balance[s][t] <= '0;
          end else begin
            balance[s][t] <= balance[s][t] + BALANCE_W'(reported[s][COUNT_W*t +: COUNT_W]) - issued;
          end
        end
        // A job that lands in the slot this cycle is compared from the next cycle on.
        complete[t] <= !(job_take && deliver_job.slot == 2'(t));
        for (int s = 0; s < SLICES; s++) begin
          if (balance[s][t] != '0) complete[t] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================================
  // READS
  // ==========================================================================================

  // Words go out in pairs, 2b and 2b + 1, so a beat's words sit in slices 0 and 1 or 2 and 3.
  localparam int PAIR_W = RXWORDS_W - 1;

  logic gen_active;
  logic [PAIR_W-1:0] gen_pair;
  logic [1:0] gen_slot;
  logic gen_single;                           // the last pair holds one word
  logic gen_end;
  logic [1:0] next_gen_slot;
  logic next_gen_ready;
  logic [SLICES-1:0][RING_W:0] used;
  logic [SLICES-1:0] slice_free;
  logic [SLICES-1:0] consumed;
  logic [SLICES-1:0] issue;
  logic [SLICES-1:0][RING_W-1:0] alloc_ptr;

  function automatic logic [PAIR_W-1:0] last_pair(logic [LEN_W-1:0] length);
    return PAIR_W'((length - 1'b1) >> 6);
  endfunction

  function automatic logic single_word(logic [5:0] length_low);
    return length_low != '0 && length_low <= 6'd32;
  endfunction

  assign gen_slot = order[gen_ptr[1:0]];
  assign next_gen_slot = order[gen_ptr[1:0] + 2'd1];
  assign next_gen_ready = (gen_ptr + 3'd1 != wr_ptr) && complete[next_gen_slot];
  assign gen_end = gen_pair == last_pair(job_len[gen_slot]);
  assign gen_single = gen_end && single_word(job_len[gen_slot][5:0]);

  always_comb begin
    logic go;
    for (int s = 0; s < SLICES; s++) begin
      slice_free[s] = (!dl_valid[s] || dl_ready[s]) && (used[s] != (RING_W + 1)'(RING) || consumed[s]);
    end
    go = gen_active && slice_free[{gen_pair[0], 1'b0}] && (gen_single || slice_free[{gen_pair[0], 1'b1}]);
    issue = '0;
    issue[{gen_pair[0], 1'b0}] = go;
    issue[{gen_pair[0], 1'b1}] = go && !gen_single;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
      gen_ptr <= '0;
      gen_pair <= '0;
    end else begin
      if (gen_active && (|issue) && gen_end) begin
        gen_ptr <= gen_ptr + 1'b1;
        gen_active <= next_gen_ready;
        gen_pair <= '0;
      end else if (gen_active && (|issue)) begin
        gen_pair <= gen_pair + 1'b1;
      end else if (!gen_active && gen_ptr != wr_ptr && complete[gen_slot]) begin
        gen_active <= 1'b1;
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
        if (issue[s]) begin
          dl_valid[s] <= 1'b1;
          alloc_ptr[s] <= alloc_ptr[s] + 1'b1;
        end else if (dl_ready[s]) begin
          dl_valid[s] <= 1'b0;
        end
        used[s] <= used[s] + (RING_W + 1)'(issue[s]) - (RING_W + 1)'(consumed[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (issue[s]) begin
        dl_addr[s] <= {job_base[gen_slot] + ROW_W'(gen_pair[PAIR_W-1:4]), gen_pair[3:1]};
        dl_tag[s] <= (TAG_W - 1)'(alloc_ptr[s]);
      end
    end
  end

  // REORDER RINGS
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
          if (consumed[s] && head_ptr[s] == RING_W'(e)) begin
            ring_valid[s][e] <= 1'b0;
          end else if (dl_rsp_valid[s] && dl_rsp_tag[s][RING_W-1:0] == RING_W'(e)) begin
            ring_valid[s][e] <= 1'b1;
          end
        end
        if (consumed[s]) begin
          head_ptr[s] <= head_ptr[s] + 1'b1;
        end
      end
    end
  end

  // ==========================================================================================
  // DECODER BEATS
  // ==========================================================================================

  logic out_active;
  logic [PAIR_W-1:0] out_pair;
  logic [1:0] out_slot;
  logic out_single;
  logic out_end;
  logic [SLICES-1:0] head_ready;
  logic [SLICES-1:0][WORD_W-1:0] head_word;
  logic beat_ready;
  logic load;
  logic [2*WORD_W-1:0] beat_soft;
  logic [2*WORD_W-1:0] out_soft;              // the decoder lanes before sign extension

  assign out_slot = order[out_ptr[1:0]];
  assign out_end = out_pair == last_pair(job_len[out_slot]);
  assign out_single = out_end && single_word(job_len[out_slot][5:0]);

  always_comb begin
    logic [5:0] remainder;
    for (int s = 0; s < SLICES; s++) begin
      logic arriving;
      arriving = dl_rsp_valid[s] && dl_rsp_tag[s][RING_W-1:0] == head_ptr[s];
      head_ready[s] = ring_valid[s][head_ptr[s]] || arriving;
      head_word[s] = ring_valid[s][head_ptr[s]] ? ring_data[s][head_ptr[s]] : dl_rsp_data[s];
    end
    // A packet's first beat waits for the second, whose words come from the other two
    // slices, so that a slower slice costs the start of the packet and not a gap inside it.
    beat_ready = out_active && head_ready[{out_pair[0], 1'b0}]
              && (out_single || head_ready[{out_pair[0], 1'b1}])
              && (out_pair != '0 || out_end || (head_ready[2] && head_ready[3]));
    load = beat_ready && (!dec_tvalid || dec_tready);
    consumed = '0;
    consumed[{out_pair[0], 1'b0}] = load;
    consumed[{out_pair[0], 1'b1}] = load && !out_single;

    // lanes past the length are 0
    beat_soft = out_pair[0] ? {head_word[3], head_word[2]} : {head_word[1], head_word[0]};
    remainder = job_len[out_slot][5:0];
    for (int k = 0; k < DM_LLRS; k++) begin
      if (out_end && remainder != 6'd0 && 6'(k) >= remainder) begin
        beat_soft[SOFT_W*k +: SOFT_W] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_ptr <= '0;
      out_pair <= '0;
    end else begin
      if (load && out_end) begin
        out_ptr <= out_ptr + 1'b1;
        out_active <= out_ptr + 3'd1 != wr_ptr;
        out_pair <= '0;
      end else if (load) begin
        out_pair <= out_pair + 1'b1;
      end else if (!out_active && out_ptr != wr_ptr) begin
        out_active <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTERS
  // The two sign bits of each decoder lane come from the flop of its top soft bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_tvalid <= 1'b0;
    end else if (load) begin
      dec_tvalid <= 1'b1;
    end else if (dec_tready) begin
      dec_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_soft <= beat_soft;
      dec_tlast <= out_end;
      dec_tuser <= {job_cb[out_slot], out_pair == '0};
    end
  end

  always_comb begin
    for (int k = 0; k < DM_LLRS; k++) begin
      dec_tdata[LLR_W*k +: LLR_W] = {{(LLR_W - SOFT_W){out_soft[SOFT_W*k + SOFT_W - 1]}},
                                     out_soft[SOFT_W*k +: SOFT_W]};
    end
  end

  assign last_sent = dec_tvalid && dec_tready && dec_tlast;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (!dl_rsp_valid[s] || dl_rsp_tag[s] < (TAG_W - 1)'(RING));
        assert (!dl_rsp_valid[s] || !ring_valid[s][dl_rsp_tag[s][RING_W-1:0]]);
      end
    end
  end

endmodule
