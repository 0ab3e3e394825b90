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

  // ==========================================================================================
  // JOBS
  // ==========================================================================================

  // Words go out in pairs, 2b and 2b + 1, so a beat's words sit in slices 0 and 1 or 2 and 3.
  localparam int PAIR_W = RXWORDS_W - 1;

  logic [SLOTS-1:0][CB_W-1:0] job_cb;
  logic [SLOTS-1:0][ROW_W-1:0] job_base;
  logic [SLOTS-1:0][PAIR_W-1:0] job_last;     // last pair
  logic [SLOTS-1:0][5:0] job_tail;            // values in the last beat, 0 for a full one
  logic [SLOTS-1:0][1:0] order;               // slots in arrival order
  logic [2:0] wr_ptr;
  logic [2:0] gen_ptr;
  logic [2:0] out_ptr;
  logic [2:0] done_ptr;
  logic [2:0] wr_ptr_next;
  logic [2:0] done_ptr_next;
  logic job_take;
  logic last_sent;
  logic last_taken;                           // the last beat went out a cycle ago

  assign job_take = deliver_job_valid && deliver_job_ready;
  assign wr_ptr_next = wr_ptr + 3'(job_take);
  assign done_ptr_next = done_ptr + 3'(last_taken);

  // The decoder's ready comes from the far end of the band, so the end of a packet is counted
  // from a register, a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
      wr_ptr <= '0;
      done_ptr <= '0;
      deliver_job_ready <= 1'b0;
      deliver_done <= 1'b0;
      deliver_done_slot <= '0;
    end else begin
      last_taken <= last_sent;
      wr_ptr <= wr_ptr_next;
      done_ptr <= done_ptr_next;
      deliver_job_ready <= (wr_ptr_next - done_ptr_next) != 3'd4;
      deliver_done <= last_taken;
      deliver_done_slot <= order[done_ptr[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      job_cb[deliver_job.slot] <= deliver_job.cb;
      job_base[deliver_job.slot] <= deliver_job.base;
      job_last[deliver_job.slot] <= PAIR_W'((deliver_job.deliver_len - 1'b1) >> 6);
      job_tail[deliver_job.slot] <= deliver_job.deliver_len[5:0];
      order[wr_ptr[1:0]] <= deliver_job.slot;
    end
  end

  // Each slot keeps the combines written back by all slices minus those issued to them, counted
  // from the slot's last delivery on. Reports can come before their job, whose counts are taken
  // off a cycle after it lands. A slice reports only combines issued to it, so the total reads 0
  // only when every slice has reported all of its own. A COMBINE issues at most E/32 + E/L +
  // 2 Qm requests (one a word that a row enters, and one more at each wrap and row end), under
  // 10,300 for E < 2^18 and L >= 128, so a balance of 14 bits reads 0 only when it is 0.
  localparam int BALANCE_W = 14;

  typedef logic [BALANCE_W-1:0] balance_t;
  typedef struct packed {
    balance_t sum;
    balance_t carry;
  } balance_pair_t;

  // The balance is kept as a sum word and a carry word, so that no carry runs along it.
  function automatic balance_pair_t compress(balance_t a, balance_t b, balance_t c);
    balance_t majority;
    majority = (a & b) | (a & c) | (b & c);
    return '{sum: a ^ b ^ c, carry: {majority[BALANCE_W-2:0], 1'b0}};
  endfunction

  // The pair adds to 0 exactly when each sum bit equals the carry that the bits below give.
  function automatic logic pair_zero(balance_pair_t pair);
    balance_t rippled;
    rippled = {pair.sum[BALANCE_W-2:0] | pair.carry[BALANCE_W-2:0], 1'b0};
    return (pair.sum ^ pair.carry ^ rippled) == '0;
  endfunction

  logic [SLICES-1:0][SLOTS*COUNT_W-1:0] reported;
  logic [SLOTS-1:0][4:0] report_sum;          // each slot's reports of a cycle, added
  logic [SLOTS-1:0][5:1] report_carry;
  balance_pair_t [SLOTS-1:0] balance;
  logic [SLOTS-1:0] complete;
  logic [SLOTS-1:0] taken;                    // the slot's job landed a cycle ago
  balance_pair_t taken_issued;                // inverted issued counts, without the four ones

  // The reports come from slice ports along the whole band, so they are registered here
  // before they are added.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported <= '0;
      report_sum <= '0;
      report_carry <= '0;
    end else begin
      reported <= rep_cmb;
      for (int t = 0; t < SLOTS; t++) begin
        balance_t count [SLICES];
        balance_pair_t first;
        balance_pair_t second;
        for (int s = 0; s < SLICES; s++) begin
          count[s] = BALANCE_W'(reported[s][COUNT_W*t +: COUNT_W]);
        end
        first = compress(count[0], count[1], count[2]);
        second = compress(first.sum, first.carry, count[3]);
        report_sum[t] <= second.sum[4:0];
        report_carry[t] <= second.carry[5:1];
      end
    end
  end

  // TAKEN JOB
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      for (int t = 0; t < SLOTS; t++) begin
        taken[t] <= job_take && deliver_job.slot == 2'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      balance_t inverted [SLICES];
      balance_pair_t first;
      for (int s = 0; s < SLICES; s++) begin
        inverted[s] = ~deliver_job.issued[ISSUED_W*s +: BALANCE_W];
      end
      first = compress(inverted[0], inverted[1], inverted[2]);
      taken_issued <= compress(first.sum, first.carry, inverted[3]);
    end
  end

  // BALANCES
  // The four ones that complete the negation of the issued counts enter at the free low bits
  // of the carry words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      balance <= '0;
      complete <= '0;
    end else begin
      for (int t = 0; t < SLOTS; t++) begin
        logic landing;
        balance_pair_t first;
        balance_pair_t second;
        balance_pair_t third;
        balance_pair_t fourth;

        landing = taken[t];
        first = compress(balance[t].sum, balance[t].carry, BALANCE_W'(report_sum[t]));
        second = compress(landing ? taken_issued.sum : '0, landing ? taken_issued.carry : '0,
                          BALANCE_W'({report_carry[t], 1'b0}));
        first.carry[0] = landing;
        second.carry[0] = landing;
        third = compress(first.sum, first.carry, second.sum);
        third.carry[0] = landing;
        fourth = compress(third.sum, third.carry, second.carry);
        fourth.carry[0] = landing;

        if (last_taken && order[done_ptr[1:0]] == 2'(t)) begin
          balance[t] <= '0;
        end else begin
          balance[t] <= fourth;
        end
        // A job's counts are compared from the second cycle after it lands.
        complete[t] <= pair_zero(balance[t]) && !(job_take && deliver_job.slot == 2'(t)) && !landing;
      end
    end
  end

  // ==========================================================================================
  // READS
  // ==========================================================================================

  logic gen_active;
  logic [PAIR_W-1:0] gen_pair;
  logic [PAIR_W-1:0] gen_last;
  logic gen_last_single;                      // the last pair holds one word
  logic [ROW_W-1:0] gen_row;
  logic gen_single;
  logic gen_end;
  logic gen_start;
  logic gen_finish;
  logic [1:0] gen_load_slot;
  logic next_gen_ready;
  logic [SLICES-1:0][RING_W:0] used;
  logic [SLICES-1:0] slice_free;
  logic [SLICES-1:0] consumed;
  logic [SLICES-1:0] issue;
  logic [SLICES-1:0][RING_W-1:0] alloc_ptr;
  logic [SLICES-1:0][RING_W-1:0] dl_index;    // the ring entry that a read fills

  function automatic logic single_word(logic [5:0] tail);
    return tail != '0 && tail <= 6'd32;
  endfunction

  assign next_gen_ready = (gen_ptr + 3'd1 != wr_ptr) && complete[order[gen_ptr[1:0] + 2'd1]];
  assign gen_end = gen_pair == gen_last;
  assign gen_single = gen_end && gen_last_single;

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

  assign gen_start = !gen_active && gen_ptr != wr_ptr && complete[order[gen_ptr[1:0]]];
  assign gen_finish = gen_active && (|issue) && gen_end;

  // The job's figures are loaded while the generator waits and as it moves on, so that no
  // slot lookup sits in front of the reads.
  assign gen_load_slot = gen_active ? order[gen_ptr[1:0] + 2'd1] : order[gen_ptr[1:0]];

  always_ff @(posedge clk) begin
    if (!gen_active || gen_finish) begin
      gen_last <= job_last[gen_load_slot];
      gen_last_single <= single_word(job_tail[gen_load_slot]);
      gen_row <= job_base[gen_load_slot];
    end else if ((|issue) && gen_pair[3:0] == 4'hf) begin
      gen_row <= gen_row + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
      gen_ptr <= '0;
      gen_pair <= '0;
    end else begin
      if (gen_finish) begin
        gen_ptr <= gen_ptr + 1'b1;
        gen_active <= next_gen_ready;
        gen_pair <= '0;
      end else if (gen_active && (|issue)) begin
        gen_pair <= gen_pair + 1'b1;
      end else if (gen_start) begin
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
        dl_addr[s] <= {gen_row, gen_pair[3:1]};
        dl_index[s] <= alloc_ptr[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      dl_tag[s] = (TAG_W - 1)'(dl_index[s]);
    end
  end

  // REORDER RINGS
  logic [SLICES-1:0][RING-1:0][WORD_W-1:0] ring_data;
  logic [SLICES-1:0][RING-1:0] ring_valid;
  logic [SLICES-1:0][RING_W-1:0] head_ptr;
  logic [SLICES-1:0] head_valid;              // the head entry holds its word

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
      head_valid <= '0;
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
          logic [RING_W-1:0] following;
          following = head_ptr[s] + 1'b1;
          head_ptr[s] <= following;
          head_valid[s] <= ring_valid[s][following] || (dl_rsp_valid[s] && dl_rsp_tag[s][RING_W-1:0] == following);
        end else begin
          head_valid[s] <= head_ready[s];
        end
      end
    end
  end

  // ==========================================================================================
  // DECODER BEATS
  // ==========================================================================================

  logic out_active;
  logic [PAIR_W-1:0] out_pair;
  logic [PAIR_W-1:0] out_last;
  logic out_last_single;
  logic [5:0] out_tail;
  logic [CB_W-1:0] out_cb;
  logic [1:0] out_load_slot;
  logic out_single;
  logic out_end;
  logic [SLICES-1:0] head_ready;
  logic [SLICES-1:0][WORD_W-1:0] head_word;
  logic beat_ready;
  logic load;
  logic [2*WORD_W-1:0] beat_soft;
  logic [2*WORD_W-1:0] out_soft_n;            // the decoder lanes before sign extension, inverted
  logic skid_valid;
  logic [2*WORD_W-1:0] skid_soft_n;
  logic skid_last;
  logic [USER_W-1:0] skid_user;
  logic out_free;

  assign out_end = out_pair == out_last;
  assign out_single = out_end && out_last_single;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic arriving;
      arriving = dl_rsp_valid[s] && dl_rsp_tag[s][RING_W-1:0] == head_ptr[s];
      head_ready[s] = head_valid[s] || arriving;
      head_word[s] = head_valid[s] ? ring_data[s][head_ptr[s]] : dl_rsp_data[s];
    end
    // A packet's first beat waits for the second, whose words come from the other two
    // slices, so that a slower slice costs the start of the packet and not a gap inside it.
    beat_ready = out_active && head_ready[{out_pair[0], 1'b0}]
              && (out_single || head_ready[{out_pair[0], 1'b1}])
              && (out_pair != '0 || out_end || (head_ready[2] && head_ready[3]));
    load = beat_ready && !skid_valid;
    consumed = '0;
    consumed[{out_pair[0], 1'b0}] = load;
    consumed[{out_pair[0], 1'b1}] = load && !out_single;

    // lanes past the length are 0
    beat_soft = out_pair[0] ? {head_word[3], head_word[2]} : {head_word[1], head_word[0]};
    for (int k = 0; k < DM_LLRS; k++) begin
      if (out_end && out_tail != 6'd0 && 6'(k) >= out_tail) begin
        beat_soft[SOFT_W*k +: SOFT_W] = '0;
      end
    end
  end

  // As for the reads, the packet's figures are loaded ahead of its beats.
  assign out_load_slot = out_active ? order[out_ptr[1:0] + 2'd1] : order[out_ptr[1:0]];

  always_ff @(posedge clk) begin
    if (!out_active || (load && out_end)) begin
      out_last <= job_last[out_load_slot];
      out_last_single <= single_word(job_tail[out_load_slot]);
      out_tail <= job_tail[out_load_slot];
      out_cb <= job_cb[out_load_slot];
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
  // The decoder's ready comes from the far end of the band, so the beats pass a skid register
  // and the engine sees only whether that register is empty. The lanes are held inverted, so
  // that the flops' inverted outputs drive the port without an inverter. The two sign bits of
  // each lane come from the flop of its top soft bit.

  assign out_free = !dec_tvalid || dec_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      dec_tvalid <= skid_valid || load;
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      out_soft_n <= skid_soft_n;
      dec_tlast <= skid_last;
      dec_tuser <= skid_user;
    end else if (out_free && load) begin
      out_soft_n <= ~beat_soft;
      dec_tlast <= out_end;
      dec_tuser <= {out_cb, out_pair == '0};
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && load) begin
      skid_soft_n <= ~beat_soft;
      skid_last <= out_end;
      skid_user <= {out_cb, out_pair == '0};
    end
  end

  always_comb begin
    for (int k = 0; k < DM_LLRS; k++) begin
      dec_tdata[LLR_W*k +: LLR_W] = ~{{(LLR_W - SOFT_W){out_soft_n[SOFT_W*k + SOFT_W - 1]}},
                                      out_soft_n[SOFT_W*k +: SOFT_W]};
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
