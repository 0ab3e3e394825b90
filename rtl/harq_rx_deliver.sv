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

  // Reads in flight per slice. A slice gets a read every other cycle. A ring entry is held from
  // the issue to the cycle after the beat that takes its word: one cycle in the request
  // register, the round trip of 9 to 14 cycles, one in the entry itself, since a response is
  // only written here and never passed straight to the beat, and one before the entry is
  // issued again. Ten entries cover 20 cycles and leave slice 3 (round trip 14) three cycles
  // of bank waits inside a packet, and one at the start of a packet on the slices that ended
  // the one before.
  localparam int RING = 10;
  localparam int RING_W = 4;

  // ==========================================================================================
  // JOBS
  // ==========================================================================================

  // Words go out in pairs, 2b and 2b + 1, so a beat's words sit in slices 0 and 1 or 2 and 3.
  localparam int PAIR_W = RXWORDS_W - 1;

  typedef struct packed {
    logic [CB_W-1:0] cb;
    logic [ROW_W-1:0] base;
    logic [PAIR_W-1:0] last;                  // last pair
    logic [5:0] tail;                         // values in the last beat, 0 for a full one
    logic single;                             // the last pair holds one word
    logic one_pair;                           // last is 0
    logic two_pairs;                          // last is 1
  } figures_t;

  function automatic logic single_word(logic [5:0] tail);
    return tail != '0 && tail <= 6'd32;
  endfunction

  figures_t [SLOTS-1:0] job;
  figures_t job_in;
  logic [SLOTS-1:0][1:0] order;               // slots in arrival order
  logic [2:0] wr_ptr;
  logic [2:0] gen_ptr;
  logic [2:0] done_ptr;
  logic [2:0] wr_ptr_next;
  logic [2:0] done_ptr_next;
  logic job_take;
  logic last_taken;                           // the last beat went out a cycle ago
  logic [2:0] jobs_held;
  logic held_three;                           // jobs_held is 3
  logic held_four;                            // jobs_held is 4

  assign job_take = deliver_job_valid && deliver_job_ready;
  assign wr_ptr_next = wr_ptr + 3'(job_take);
  assign done_ptr_next = done_ptr + 3'(last_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      done_ptr <= '0;
      jobs_held <= '0;
      held_three <= 1'b0;
      held_four <= 1'b0;
      deliver_job_ready <= 1'b0;
      deliver_done <= 1'b0;
      deliver_done_slot <= '0;
    end else begin
      wr_ptr <= wr_ptr_next;
      done_ptr <= done_ptr_next;
      jobs_held <= jobs_held + 3'(job_take) - 3'(last_taken);
      case ({job_take, last_taken})
        2'b10: begin
          held_three <= jobs_held == 3'd2;
          held_four <= held_three;
          deliver_job_ready <= !held_three;
        end
        2'b01: begin
          held_three <= held_four;
          held_four <= 1'b0;
          deliver_job_ready <= 1'b1;
        end
        default: deliver_job_ready <= !held_four;
      endcase
      deliver_done <= last_taken;
      deliver_done_slot <= order[done_ptr[1:0]];
    end
  end

  // The flags that the engines load with a job are worked out as it arrives.
  assign job_in = '{
    cb: deliver_job.cb,
    base: deliver_job.base,
    last: PAIR_W'((deliver_job.deliver_len - 1'b1) >> 6),
    tail: deliver_job.deliver_len[5:0],
    single: single_word(deliver_job.deliver_len[5:0]),
    one_pair: deliver_job.deliver_len != '0 && deliver_job.deliver_len <= LEN_W'(64),
    two_pairs: deliver_job.deliver_len > LEN_W'(64) && deliver_job.deliver_len <= LEN_W'(128)
  };

  // Registers written whole have a clock gate of their own. Its test enable is tied low here
  // and joined to scan_en at the floorplan, as for the clock gates that synthesis infers.
  for (genvar t = 0; t < SLOTS; t++) begin : g_job
    logic job_clk;
    figures_t held;

    harq_clock_gate u_gate (
      .clk,
      .enable(job_take && deliver_job.slot == 2'(t)),
      .scan_en(1'b0),
      .gated_clk(job_clk)
    );

    always_ff @(posedge job_clk)
      held <= job_in;

    assign job[t] = held;
  end

  always_ff @(posedge clk) begin
    if (job_take)
      order[wr_ptr[1:0]] <= deliver_job.slot;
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
  balance_pair_t issued_in;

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

  always_comb begin
    balance_t inverted [SLICES];
    balance_pair_t first;
    for (int s = 0; s < SLICES; s++) begin
      inverted[s] = ~deliver_job.issued[ISSUED_W*s +: BALANCE_W];
    end
    first = compress(inverted[0], inverted[1], inverted[2]);
    issued_in = compress(first.sum, first.carry, inverted[3]);
  end

  logic issued_clk;

  harq_clock_gate u_issued_gate (
    .clk,
    .enable(job_take),
    .scan_en(1'b0),
    .gated_clk(issued_clk)
  );

  always_ff @(posedge issued_clk)
    taken_issued <= issued_in;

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

  function automatic logic [RING_W-1:0] ring_step(logic [RING_W-1:0] index);
    return index == RING_W'(RING - 1) ? '0 : index + 1'b1;
  endfunction

  logic gen_active;
  logic [PAIR_W-1:0] gen_pair;
  logic [PAIR_W-1:0] gen_last;
  logic gen_last_single;                      // the last pair holds one word
  logic [ROW_W-1:0] gen_row;
  logic gen_end;                              // gen_pair is the last pair
  logic gen_single;                           // it is, and it holds one word
  logic gen_start;
  logic gen_finish;
  logic gen_reload;
  logic [1:0] gen_load_slot;
  logic next_gen_ready;
  logic [SLICES-1:0][RING-1:0] used;         // entries taken, as a thermometer code
  logic [SLICES-1:0] full;                    // every entry of the ring is taken
  logic [SLICES-1:0] request_held;            // a read waits behind the request register
  logic [SLICES-1:0] slice_free;
  logic [SLICES-1:0] consumed;
  logic [SLICES-1:0] issue;
  logic [SLICES-1:0][RING_W-1:0] alloc_ptr;
  logic [SLICES-1:0][RING_W-1:0] alloc_next;  // the entry after alloc_ptr

  assign next_gen_ready = (gen_ptr + 3'd1 != wr_ptr) && complete[order[gen_ptr[1:0] + 2'd1]];

  // A read is issued from registers alone: an entry that a beat takes is counted free a cycle
  // later, and the port's ready only moves a read from the held register to the request
  // register.
  always_comb begin
    logic go;
    slice_free = ~full & ~request_held;
    go = gen_active && slice_free[{gen_pair[0], 1'b0}] && (gen_single || slice_free[{gen_pair[0], 1'b1}]);
    issue = '0;
    issue[{gen_pair[0], 1'b0}] = go;
    issue[{gen_pair[0], 1'b1}] = go && !gen_single;
  end

  assign gen_start = !gen_active && gen_ptr != wr_ptr && complete[order[gen_ptr[1:0]]];
  assign gen_finish = gen_active && (|issue) && gen_end;
  assign gen_reload = !gen_active || gen_finish;

  // The job's figures are loaded while the generator waits and as it moves on, so that no
  // slot lookup sits in front of the reads.
  assign gen_load_slot = gen_active ? order[gen_ptr[1:0] + 2'd1] : order[gen_ptr[1:0]];

  always_ff @(posedge clk) begin
    if (gen_reload) begin
      gen_last <= job[gen_load_slot].last;
      gen_last_single <= job[gen_load_slot].single;
      gen_end <= job[gen_load_slot].one_pair;
      gen_single <= job[gen_load_slot].one_pair && job[gen_load_slot].single;
      gen_row <= job[gen_load_slot].base;
    end else if (|issue) begin
      gen_end <= gen_pair + 1'b1 == gen_last;
      gen_single <= gen_pair + 1'b1 == gen_last && gen_last_single;
      if (gen_pair[3:0] == 4'hf)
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

  // ENTRIES IN USE
  // The count and the next entry are kept so that an issue or a take only chooses between
  // registered values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      alloc_next <= {SLICES{RING_W'(1)}};
      used <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (issue[s]) begin
          alloc_ptr[s] <= alloc_next[s];
          alloc_next[s] <= ring_step(alloc_next[s]);
        end
        case ({issue[s], consumed[s]})
          2'b10: used[s] <= {used[s][RING-2:0], 1'b1};
          2'b01: used[s] <= {1'b0, used[s][RING-1:1]};
          default: ;
        endcase
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      full[s] = used[s][RING-1];
    end
  end

  // REQUEST REGISTERS
  // Each slice has a request register and a held register behind it. The held register takes
  // every read as it is issued and counts as full only when the request register is still
  // waiting for the port.
  for (genvar s = 0; s < SLICES; s++) begin : g_request
    logic request_free;
    logic held_clk;
    logic request_clk;
    logic [ADDR_W-1:0] addr_new;
    logic [ADDR_W-1:0] addr_held;
    logic [ADDR_W-1:0] addr_sent;
    logic [RING_W-1:0] index_held;            // the ring entry that the read fills
    logic [RING_W-1:0] index_sent;

    assign request_free = !dl_valid[s] || dl_ready[s];
    assign addr_new = {gen_row, gen_pair[3:1]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dl_valid[s] <= 1'b0;
        request_held[s] <= 1'b0;
      end else if (request_free) begin
        dl_valid[s] <= request_held[s] || issue[s];
        request_held[s] <= 1'b0;
      end else if (issue[s]) begin
        request_held[s] <= 1'b1;
      end
    end

    harq_clock_gate u_held_gate (
      .clk,
      .enable(issue[s]),
      .scan_en(1'b0),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      addr_held <= addr_new;
      index_held <= alloc_ptr[s];
    end

    harq_clock_gate u_request_gate (
      .clk,
      .enable(request_free && (request_held[s] || issue[s])),
      .scan_en(1'b0),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (request_held[s]) begin
        addr_sent <= addr_held;
        index_sent <= index_held;
      end else begin
        addr_sent <= addr_new;
        index_sent <= alloc_ptr[s];
      end
    end

    assign dl_addr[s] = addr_sent;
    assign dl_tag[s] = (TAG_W - 1)'(index_sent);
  end

  // ==========================================================================================
  // REORDER RINGS
  // ==========================================================================================

  // A response goes only into its ring entry, whose clock gate it enables. The far slices'
  // responses cross most of the band in their last cycle, so no other logic waits on them.
  // Slices 0 to 2 mark their entries full a cycle later, from a register: slice 0 answers with
  // no band stage, and their round trips are at least two cycles shorter than that of slice 3,
  // for whose word every pair of beats waits.
  localparam logic [SLICES-1:0] LATE_VALID = 4'b0111;
  logic [SLICES-1:0][RING-1:0][WORD_W-1:0] ring_data;
  logic [SLICES-1:0][RING-1:0] ring_valid;
  logic [SLICES-1:0][RING-1:0] hit;           // the response fills this entry
  logic [SLICES-1:0] late_valid;              // a response came a cycle ago
  logic [SLICES-1:0][TAG_W-2:0] late_tag;
  logic [SLICES-1:0][RING-1:0] head;          // one-hot head of each ring
  logic [SLICES-1:0] head_valid;              // the head entry holds its word
  logic [SLICES-1:0] stay_valid;              // the head entry of last cycle holds its word
  logic [SLICES-1:0] step_valid;              // so does the entry after it
  logic [SLICES-1:0] took;                    // taken_head, for the head flags alone
  logic [SLICES-1:0] taken_head;              // a beat took the entry before the head a cycle ago

  for (genvar s = 0; s < SLICES; s++) begin : g_ring
    for (genvar e = 0; e < RING; e++) begin : g_entry
      logic entry_clk;
      logic [WORD_W-1:0] held;

      assign hit[s][e] = dl_rsp_valid[s] && dl_rsp_tag[s] == (TAG_W - 1)'(e);

      harq_clock_gate u_gate (
        .clk,
        .enable(hit[s][e]),
        .scan_en(1'b0),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk)
        held <= dl_rsp_data[s];

      assign ring_data[s][e] = held;
    end
  end

  // The head flags are kept for both outcomes of a take, and the take picks one in the next
  // cycle, so that no ring register waits on it. A taken entry is marked empty a cycle later,
  // from a register; it is reissued no earlier than that cycle, and its next word comes at
  // least ten cycles on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= '0;
      ring_valid <= '0;
      stay_valid <= '0;
      step_valid <= '0;
      taken_head <= '0;
      took <= '0;
    end else begin
      late_valid <= dl_rsp_valid;
      taken_head <= consumed;
      took <= consumed;
      for (int s = 0; s < SLICES; s++) begin
        logic [RING-1:0] following;
        logic [RING-1:0] filled;
        following = {head[s][RING-2:0], head[s][RING-1]};
        filled = ring_valid[s];
        for (int e = 0; e < RING; e++) begin
          if (LATE_VALID[s] ? late_valid[s] && late_tag[s] == (TAG_W - 1)'(e) : hit[s][e])
            filled[e] = 1'b1;
        end
        ring_valid[s] <= filled & ~({RING{taken_head[s]}} & {head[s][0], head[s][RING-1:1]});
        stay_valid[s] <= |(head[s] & filled);
        step_valid[s] <= |(following & filled);
      end
    end
  end

  // The clock gates of the heads and beat sources take the reset as an enable, so that a take
  // drives as few registers as it can.
  for (genvar s = 0; s < SLICES; s++) begin : g_head
    logic head_clk;
    logic [RING-1:0] held;

    harq_clock_gate u_gate (
      .clk,
      .enable(consumed[s] || !rst_n),
      .scan_en(1'b0),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk)
      held <= rst_n ? {held[RING-2:0], held[RING-1]} : RING'(1);

    assign head[s] = held;
  end

  always_ff @(posedge clk)
    late_tag <= dl_rsp_tag;

  assign head_valid = (took & step_valid) | (~took & stay_valid);

  // ==========================================================================================
  // DECODER BEATS
  // ==========================================================================================

  logic out_active;
  logic [2:0] out_ptr;
  logic [PAIR_W-1:0] out_left;                // pairs after this one
  logic out_pair;                             // the beat's words are in slices 2 and 3
  logic out_first;                            // the packet's first pair
  logic out_end;                              // out_left is 0
  logic out_one_left;                         // out_left is 1
  logic out_last_single;                      // the last pair holds one word
  logic out_short;                            // the second pair is the last and holds one word
  logic [5:0] out_tail;
  logic [CB_W-1:0] out_cb;
  logic out_reload;
  logic [1:0] out_load_slot;
  logic out_single;
  logic [1:0] pair_valid;                     // head words of the beat's two slices
  logic load;
  logic beat_valid;
  logic beat_move;                            // the beat goes to the output or skid register

  assign out_single = out_end && out_last_single;
  assign pair_valid = out_pair ? head_valid[3:2] : head_valid[1:0];

  // A packet's first beat waits for the second, whose words come from the other two slices,
  // so that a slower slice costs the start of the packet and not a gap inside it.
  always_comb begin
    load = out_active && pair_valid[0] && (out_single || pair_valid[1])
        && (!out_first || out_end || (head_valid[2] && (out_short || head_valid[3])))
        && (!beat_valid || beat_move);
    consumed = '0;
    consumed[{out_pair, 1'b0}] = load;
    consumed[{out_pair, 1'b1}] = load && !out_single;
  end

  // As for the reads, the packet's figures are loaded ahead of its beats.
  assign out_reload = !out_active || (load && out_end);
  assign out_load_slot = out_active ? order[out_ptr[1:0] + 2'd1] : order[out_ptr[1:0]];

  logic figures_clk;

  harq_clock_gate u_figures_gate (
    .clk,
    .enable(out_reload),
    .scan_en(1'b0),
    .gated_clk(figures_clk)
  );

  always_ff @(posedge figures_clk) begin
    out_last_single <= job[out_load_slot].single;
    out_short <= job[out_load_slot].two_pairs && job[out_load_slot].single;
    out_tail <= job[out_load_slot].tail;
    out_cb <= job[out_load_slot].cb;
  end

  always_ff @(posedge clk) begin
    if (out_reload) begin
      out_left <= job[out_load_slot].last;
      out_end <= job[out_load_slot].one_pair;
      out_one_left <= job[out_load_slot].two_pairs;
    end else if (load) begin
      out_left <= out_left - 1'b1;
      out_end <= out_one_left;
      out_one_left <= out_left == PAIR_W'(2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_ptr <= '0;
      out_pair <= 1'b0;
      out_first <= 1'b1;
    end else begin
      if (load && out_end) begin
        out_ptr <= out_ptr + 1'b1;
        out_active <= out_ptr + 3'd1 != wr_ptr;
        out_pair <= 1'b0;
        out_first <= 1'b1;
      end else if (load) begin
        out_pair <= !out_pair;
        out_first <= 1'b0;
      end else if (!out_active && out_ptr != wr_ptr) begin
        out_active <= 1'b1;
      end
    end
  end

  // BEAT SOURCES
  // The ring entries of the next beat are kept one-hot in registers beside the rings, so that
  // the word multiplexers wait on no pointer decode and no choice of slice. Sources 0 to
  // RING - 1 of a half are slice 0 (low half) or slice 1 (high half), the others slice 2 or 3.
  // The bench sees each half as two equal copies, one for each 64 bits of its word.
  logic [1:0][2*RING-1:0] source_next;
  logic [1:0][1:0][2*RING-1:0] source;
  logic [2*WORD_W-1:0] beat_n;                // the beat's soft values, inverted

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (out_end && !out_pair) begin
        // the next packet starts on the slices of this beat
        source_next[h] = {RING'(0), h == 1 && out_single ? head[h] : {head[h][RING-2:0], head[h][RING-1]}};
      end else if (out_end || out_pair) begin
        source_next[h] = {RING'(0), head[h]};
      end else begin
        source_next[h] = {head[2 + h], RING'(0)};
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_source
    logic source_clk;
    logic [2*RING-1:0] held;

    harq_clock_gate u_gate (
      .clk,
      .enable(load || !rst_n),
      .scan_en(1'b0),
      .gated_clk(source_clk)
    );

    always_ff @(posedge source_clk)
      held <= rst_n ? source_next[h] : (2 * RING)'(1);

    assign source[h] = {2{held}};
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 2; c++) begin
        logic [WORD_W/2-1:0] part_n;
        part_n = '0;
        for (int j = 0; j < 2 * RING; j++) begin
          part_n = part_n | (source[h][c][j] ? ~ring_data[2 * (j / RING) + h][j % RING][WORD_W/2*c +: WORD_W/2] : '0);
        end
        beat_n[WORD_W*h + WORD_W/2*c +: WORD_W/2] = part_n;
      end
    end
  end

  // OUTPUT REGISTERS
  // Each half of a beat is taken into a beat register beside its rings, and from there to the
  // decoder registers by the pins. The decoder's ready comes from the far end of the band, so
  // it goes only into registers by the pins: the output register and the skid register behind
  // it, and a copy of the ready from which the engine learns a cycle later that a beat left.
  // The lanes are held inverted, so that the flops' inverted outputs drive the port without an
  // inverter. The two sign bits of each lane come from the flop of its top soft bit.
  localparam int BEAT_W = 2 * WORD_W + 1 + USER_W;

  logic [2*WORD_W-1:0] beat_soft_n;
  logic [BEAT_W-1:0] beat_held;               // lanes past the length cleared
  logic out_free;
  logic [2*WORD_W-1:0] out_soft_n;            // the decoder lanes before sign extension, inverted
  logic [BEAT_W-1:0] skid_held;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_clk;
    logic [WORD_W-1:0] held;

    harq_clock_gate u_gate (
      .clk,
      .enable(load),
      .scan_en(1'b0),
      .gated_clk(half_clk)
    );

    always_ff @(posedge half_clk)
      held <= beat_n[WORD_W*h +: WORD_W];

    assign beat_soft_n[WORD_W*h +: WORD_W] = held;
  end

  logic tag_clk;
  logic tag_last;
  logic [5:0] tag_tail;
  logic [USER_W-1:0] tag_user;

  harq_clock_gate u_tag_gate (
    .clk,
    .enable(load),
    .scan_en(1'b0),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_last <= out_end;
    tag_tail <= out_tail;
    tag_user <= {out_cb, out_first};
  end

  // lanes past the length are 0
  always_comb begin
    beat_held = {tag_last, tag_user, beat_soft_n};
    for (int k = 0; k < DM_LLRS; k++) begin
      if (tag_last && tag_tail != 6'd0 && 6'(k) >= tag_tail) begin
        beat_held[SOFT_W*k +: SOFT_W] = '1;
      end
    end
  end

  // ENGINE SIDE
  // The engine counts the beats that it moved to the output and skid registers, less those
  // seen to leave. A beat seen to leave went a cycle earlier, so the two registers hold the
  // count less that beat, and a beat moves on while they hold at most one.
  logic ready_seen;                           // dec_tready, a cycle late
  logic shown_valid;                          // dec_tvalid, a cycle late
  logic shown_last;                           // dec_tvalid and dec_tlast, a cycle late
  logic sent;                                 // a beat left the output register a cycle ago
  logic [1:0] queued;
  logic out_room;

  assign sent = ready_seen && shown_valid;
  assign last_taken = ready_seen && shown_last;
  assign out_room = queued - 2'(sent) <= 2'd1;
  assign beat_move = beat_valid && out_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      queued <= '0;
    end else begin
      beat_valid <= load || (beat_valid && !beat_move);
      queued <= queued + 2'(beat_move) - 2'(sent);
    end
  end

  // PORT SIDE
  // Only these registers take dec_tready, so they are placed by the pins.
  logic skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      shown_valid <= 1'b0;
      shown_last <= 1'b0;
    end else begin
      ready_seen <= dec_tready;
      shown_valid <= dec_tvalid;
      shown_last <= dec_tvalid && dec_tlast;
    end
  end

  assign out_free = !dec_tvalid || dec_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      dec_tvalid <= skid_valid || beat_move;
      skid_valid <= skid_valid && beat_move;
    end else begin
      skid_valid <= skid_valid || beat_move;
    end
  end

  // The skid register takes every beat that moves on; it counts as full only when the output
  // register could not take the beat too.
  logic skid_clk;

  harq_clock_gate u_skid_gate (
    .clk,
    .enable(beat_move),
    .scan_en(1'b0),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid_held <= beat_held;

  // The output register's gate opens whenever a beat waits, and dec_tready only selects
  // between a new beat and the held one. A gate's enable has to arrive well before the
  // registers' clock edge, which a port's budget leaves no room for.
  logic out_clk;

  harq_clock_gate u_out_gate (
    .clk,
    .enable(skid_valid || beat_move),
    .scan_en(1'b0),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_free) begin
      if (skid_valid)
        {dec_tuser, out_soft_n} <= skid_held[$bits(skid_held)-2:0];
      else
        {dec_tuser, out_soft_n} <= beat_held[$bits(beat_held)-2:0];
    end
  end

  // The last flag is reset with the valid, so that no control output is unknown after reset.
  always_ff @(posedge clk)
    if (!rst_n)
      dec_tlast <= 1'b0;
    else if (out_free && (skid_valid || beat_move))
      dec_tlast <= skid_valid ? skid_held[$bits(skid_held)-1] : beat_held[$bits(beat_held)-1];

  always_comb begin
    for (int k = 0; k < DM_LLRS; k++) begin
      dec_tdata[LLR_W*k +: LLR_W] = ~{{(LLR_W - SOFT_W){out_soft_n[SOFT_W*k + SOFT_W - 1]}},
                                      out_soft_n[SOFT_W*k +: SOFT_W]};
    end
  end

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
