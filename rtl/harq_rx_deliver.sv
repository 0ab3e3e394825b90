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

  // Reads in flight per slice. Two words a cycle give each slice a read every other cycle,
  // and a ring entry is held for the round trip of about 20 cycles plus the request,
  // response and output registers, so 12 entries cover 24 cycles. One more covers a job
  // that ends on a single word, after which its slice pair is read in two cycles running.
  localparam int RING = 13;
  localparam int RING_W = 4;

  function automatic logic [RING_W-1:0] ring_next(logic [RING_W-1:0] index);
    return (index == RING_W'(RING - 1)) ? '0 : index + 1'b1;
  endfunction

  // ==========================================================================================
  // JOBS
  // ==========================================================================================

  logic [SLOTS-1:0][CB_W-1:0] job_cb;
  logic [SLOTS-1:0][ROW_W-1:0] job_base;
  logic [SLOTS-1:0][LEN_W-1:0] job_len;
  logic [SLOTS-1:0][SLICES-1:0][ISSUED_W-1:0] job_issued;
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
      job_issued[deliver_job.slot] <= deliver_job.issued;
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
          if (written[s][t] != job_issued[t][s]) complete[t] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================================
  // READS
  // ==========================================================================================

  // Words go out in pairs, 2b and 2b + 1, so a beat's words sit in slices 0 and 1 or 2 and 3.
  logic gen_active;
  logic [RXWORDS_W-1:0] gen_word;
  logic [1:0] gen_slot;
  logic [RXWORDS_W-1:0] gen_last;
  logic gen_single;
  logic gen_end;
  logic [1:0] next_gen_slot;
  logic next_gen_ready;
  logic [SLICES-1:0][RING_W:0] used;
  logic [SLICES-1:0] slice_free;
  logic [SLICES-1:0] consumed;
  logic [SLICES-1:0] issue;
  logic [SLICES-1:0][RING_W-1:0] alloc_ptr;

  assign gen_slot = order[gen_ptr[1:0]];
  assign next_gen_slot = order[gen_ptr[1:0] + 2'd1];
  assign next_gen_ready = (gen_ptr + 3'd1 != wr_ptr) && complete[next_gen_slot];
  assign gen_last = RXWORDS_W'((job_len[gen_slot] - 1'b1) >> 5);
  assign gen_single = gen_word == gen_last;
  assign gen_end = gen_single || gen_word + 1'b1 == gen_last;

  always_comb begin
    logic [1:0] low;
    logic go;
    for (int s = 0; s < SLICES; s++) begin
      slice_free[s] = (!dl_valid[s] || dl_ready[s]) && used[s] < (RING_W + 1)'(RING);
    end
    low = gen_word[1:0];
    go = gen_active && slice_free[low] && (gen_single || slice_free[low + 1'b1]);
    issue = '0;
    issue[low] = go;
    issue[low + 1'b1] = go && !gen_single;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
      gen_ptr <= '0;
      gen_word <= '0;
    end else begin
      if (gen_active && (|issue) && gen_end) begin
        gen_ptr <= gen_ptr + 1'b1;
        gen_active <= next_gen_ready;
        gen_word <= '0;
      end else if (gen_active && (|issue)) begin
        gen_word <= gen_word + RXWORDS_W'(2);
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
          alloc_ptr[s] <= ring_next(alloc_ptr[s]);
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
        dl_addr[s] <= {job_base[gen_slot] + ROW_W'(gen_word[RXWORDS_W-1:5]), gen_word[4:2]};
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
  // DECODER BEATS
  // ==========================================================================================

  logic out_active;
  logic [RXWORDS_W-1:0] out_word;
  logic [1:0] out_slot;
  logic [RXWORDS_W-1:0] out_last;
  logic out_single;
  logic out_end;
  logic [SLICES-1:0] head_ready;
  logic [SLICES-1:0][WORD_W-1:0] head_word;
  logic beat_ready;
  logic load;
  logic [2*WORD_W-1:0] beat_soft;
  logic [DM_LLRS*LLR_W-1:0] beat_data;

  assign out_slot = order[out_ptr[1:0]];
  assign out_last = RXWORDS_W'((job_len[out_slot] - 1'b1) >> 5);
  assign out_single = out_word == out_last;
  assign out_end = out_single || out_word + 1'b1 == out_last;

  always_comb begin
    logic [1:0] low;
    logic [5:0] remainder;
    for (int s = 0; s < SLICES; s++) begin
      head_ready[s] = ring_valid[s][head_ptr[s]];
      head_word[s] = ring_data[s][head_ptr[s]];
    end
    low = out_word[1:0];
    beat_ready = out_active && head_ready[low] && (out_single || head_ready[low + 1'b1]);
    load = beat_ready && (!dec_tvalid || dec_tready);
    consumed = '0;
    consumed[low] = load;
    consumed[low + 1'b1] = load && !out_single;

    // lanes past the length are 0
    beat_soft = {head_word[low + 1'b1], head_word[low]};
    remainder = job_len[out_slot][5:0];
    for (int k = 0; k < DM_LLRS; k++) begin
      if (out_end && remainder != 6'd0 && 6'(k) >= remainder) begin
        beat_soft[SOFT_W*k +: SOFT_W] = '0;
      end
      beat_data[LLR_W*k +: LLR_W] = {{(LLR_W - SOFT_W){beat_soft[SOFT_W*k + SOFT_W - 1]}},
                                     beat_soft[SOFT_W*k +: SOFT_W]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_ptr <= '0;
      out_word <= '0;
    end else begin
      if (load && out_end) begin
        out_ptr <= out_ptr + 1'b1;
        out_active <= out_ptr + 3'd1 != wr_ptr;
        out_word <= '0;
      end else if (load) begin
        out_word <= out_word + RXWORDS_W'(2);
      end else if (!out_active && out_ptr != wr_ptr) begin
        out_active <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTERS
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
      dec_tdata <= beat_data;
      dec_tlast <= out_end;
      dec_tuser <= {job_cb[out_slot], out_word == '0};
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
