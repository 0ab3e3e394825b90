// Encoder write engine: stores one encoder packet per transmit open, one word a cycle.
module harq_tx_write
  import harq_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // ENCODER STREAM
  input logic [WORD_W-1:0] enc_tdata,
  input logic enc_tvalid,
  output logic enc_tready,
  input logic enc_tlast,
  input logic [USER_W-1:0] enc_tuser,

  // JOBS
  input txw_job_t txw_job,
  input logic txw_job_valid,
  output logic txw_job_ready,

  // SLICE WRITES
  output logic [SLICES-1:0] ew_valid,
  input logic [SLICES-1:0] ew_ready,
  output logic [SLICES-1:0][ADDR_W-1:0] ew_addr,
  output logic [SLICES-1:0][1:0] ew_slot,
  output logic [SLICES-1:0][WORD_W-1:0] ew_data,
  input logic [SLICES-1:0][SLOTS*COUNT_W-1:0] rep_wr,

  // STATUS
  output logic txw_done,
  output logic err_len,
  output logic err_cb,
  output logic [CB_W-1:0] err_code_cb,
  output logic aligned
);

  localparam int SKID = 2;

  // The flops have an inverted output only. The first register of a slice port's east chain
  // holds the complement of the write when the chain has an odd number of stages (slices 0, 2
  // and 3 of the top), so there the data is held as it is and its inverted output feeds that
  // register directly. Slice 1's chain of two stages starts with a register that holds the
  // write as it is, so its data is held inverted.
  localparam logic [SLICES-1:0] DATA_INVERTED = 4'b0010;
  localparam int SLICE_COUNT_W = 6;      // words of one job in one slice, at most 198 / 4 rounded up

  typedef enum logic [1:0] {
    MODE_START,
    MODE_DATA,
    MODE_DROP
  } mode_t;

  // INPUT SKID
  // The port flops are the skid entries themselves, so the stream is registered at the
  // edge and enc_tready only has to count entries. The next enc_tready takes a beat as
  // pushed whenever enc_tready is high, so that it rests on registers alone and not on
  // the input enc_tvalid. A cycle without a beat can then hold enc_tready low for one cycle
  // while one entry is still free, which never stops a stream that keeps enc_tvalid high.
  logic [SKID-1:0][WORD_W-1:0] skid_data;
  logic [SKID-1:0] skid_last;
  logic [SKID-1:0][USER_W-1:0] skid_user;
  logic skid_write_index;
  logic skid_read_index;
  logic [1:0] skid_count;
  logic skid_push;
  logic skid_pop;
  logic [1:0] skid_count_next;

  logic head_valid;
  logic [WORD_W-1:0] head_data;
  logic head_last;
  logic head_first;
  logic [CB_W-1:0] head_cb;

  // The late pop only selects between the two outcomes, which come from registers and the
  // push.
  logic ready_after_pop;
  logic ready_after_hold;

  assign ready_after_pop = skid_count + 2'(enc_tready) - 2'(1) < 2'(SKID);
  assign ready_after_hold = skid_count + 2'(enc_tready) < 2'(SKID);
  assign skid_push = enc_tvalid && enc_tready;
  assign skid_count_next = skid_pop ? skid_count + 2'(skid_push) - 2'(1) : skid_count + 2'(skid_push);

  // Each entry is written whole, so it takes one clock gate.
  // The test enable is tied low here and joined to scan_en at the floorplan, as for the
  // clock gates that synthesis infers. While enc_tready is high the entry under the write
  // index is free, so it takes the input on every such cycle and its gate waits on no input
  // port. Data taken without a beat is never counted.
  for (genvar k = 0; k < SKID; k++) begin : g_skid
    logic entry_clk;
    logic [WORD_W-1:0] data_held;
    logic last_held;
    logic [USER_W-1:0] user_held;

    harq_clock_gate u_gate (
      .clk,
      .enable(enc_tready && skid_write_index == 1'(k)),
      .scan_en(1'b0),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_held <= enc_tdata;
      last_held <= enc_tlast;
      user_held <= enc_tuser;
    end

    assign skid_data[k] = data_held;
    assign skid_last[k] = last_held;
    assign skid_user[k] = user_held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_write_index <= 1'b0;
      skid_read_index <= 1'b0;
      enc_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write_index <= skid_write_index ^ skid_push;
      skid_read_index <= skid_read_index ^ skid_pop;
      enc_tready <= skid_pop ? ready_after_pop : ready_after_hold;
    end
  end

  assign head_valid = skid_count != 0;
  assign head_data = skid_data[skid_read_index];
  assign head_last = skid_last[skid_read_index];
  assign head_first = skid_user[skid_read_index][0];
  assign head_cb = skid_user[skid_read_index][USER_W-1:1];

  // JOB QUEUE
  // The next job waits here until its packet starts, so that it is ready on the beat
  // after the previous packet's tlast.
  txw_job_t queued;
  logic queued_valid;
  logic queued_take;

  assign txw_job_ready = !queued_valid;

  // Whether the queued job has a single word is kept beside it, so that the end of a job's
  // first beat is known from registers.
  logic queued_single;

  always_ff @(posedge clk) begin
    if (txw_job_valid && txw_job_ready) begin
      queued <= txw_job;
      queued_single <= txw_job.words == TXWORDS_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queued_valid <= 1'b0;
    else if (txw_job_valid && txw_job_ready)
      queued_valid <= 1'b1;
    else if (queued_take)
      queued_valid <= 1'b0;
  end

  // CURRENT JOB
  mode_t mode;
  logic [CB_W-1:0] job_cb;
  logic job_slot;
  logic job_discard;
  logic [ROW_W-1:0] job_base;
  logic [TXWORDS_W-1:0] job_words;
  logic [TXWORDS_W-1:0] word_index;
  logic job_final;                              // word_index is the job's last word
  logic [SLICES-1:0][SLICE_COUNT_W-1:0] written;

  // DRAIN
  logic drain_valid;
  logic drain_slot;
  logic [SLICES-1:0][SLICE_COUNT_W-1:0] drain_written;
  logic [1:0][SLICES-1:0][SLICE_COUNT_W-1:0] landed;
  logic [SLICES-1:0][2*COUNT_W-1:0] landed_now;
  logic drain_met;

  // SLICE OUTPUT REGISTERS
  logic [SLICES-1:0] ew_free;

  assign ew_free = ~ew_valid | ew_ready;

  // BEAT DECISION
  logic starting;
  logic in_job;
  logic start_wait;
  logic cb_match;
  logic [CB_W-1:0] sel_cb;
  logic sel_slot;
  logic sel_discard;
  logic [ROW_W-1:0] sel_base;
  logic [TXWORDS_W-1:0] sel_words;
  logic [TXWORDS_W-1:0] sel_index;
  logic [SLICES-1:0][SLICE_COUNT_W-1:0] sel_written;
  logic final_word;
  logic job_end;
  logic writing;
  logic [1:0] target;
  logic beat_ok;
  logic beat_take;
  logic drop_take;
  logic cb_error;
  logic len_error;
  logic [SLICES-1:0][SLICE_COUNT_W-1:0] written_next;

  assign starting = head_valid && mode == MODE_START && head_first;
  assign start_wait = !queued_valid || (drain_valid && drain_slot == queued.slot);
  assign cb_match = head_cb == queued.cb;
  assign in_job = (starting && !start_wait && cb_match) || (head_valid && mode == MODE_DATA);

  assign sel_cb = starting ? queued.cb : job_cb;
  assign sel_slot = starting ? queued.slot : job_slot;
  assign sel_discard = starting ? queued.discard : job_discard;
  assign sel_base = starting ? queued.base : job_base;
  assign sel_words = starting ? queued.words : job_words;
  assign sel_index = starting ? '0 : word_index;
  assign sel_written = starting ? '0 : written;

  assign final_word = starting ? queued_single : job_final;
  assign job_end = sel_discard ? head_last : (head_last || final_word);
  assign target = sel_index[1:0];
  assign writing = in_job && !sel_discard;
  assign beat_ok = (sel_discard || ew_free[target]) && (!job_end || !drain_valid);
  assign beat_take = in_job && beat_ok;

  // Beats before alignment, between packets without a first flag and after a long or
  // foreign packet are dropped; a foreign first beat also flags its codeblock.
  assign cb_error = starting && !start_wait && !cb_match;
  assign drop_take = head_valid && ((mode == MODE_START && !head_first) || mode == MODE_DROP || cb_error);
  assign skid_pop = beat_take || drop_take;
  assign queued_take = starting && !start_wait && cb_match && beat_take;
  assign len_error = beat_take && !sel_discard && (head_last != final_word);

  always_comb begin
    written_next = sel_written;
    if (writing)
      written_next[target] = sel_written[target] + SLICE_COUNT_W'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_START;
      aligned <= 1'b0;
    end else begin
      if (head_valid && head_first && mode == MODE_START && (cb_error || beat_take))
        aligned <= 1'b1;
      if (cb_error)
        mode <= head_last ? MODE_START : MODE_DROP;
      else if (mode == MODE_DROP && head_valid && head_last)
        mode <= MODE_START;
      else if (beat_take)
        mode <= !job_end ? MODE_DATA : (head_last ? MODE_START : MODE_DROP);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      job_cb <= sel_cb;
      job_slot <= sel_slot;
      job_discard <= sel_discard;
      job_base <= sel_base;
      job_words <= sel_words;
      word_index <= sel_index + TXWORDS_W'(1);
      job_final <= sel_index + TXWORDS_W'(2) == sel_words;
      written <= written_next;
    end
  end

  // WRITES
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n)
        ew_valid[s] <= 1'b0;
      else if (beat_take && writing && target == 2'(s))
        ew_valid[s] <= 1'b1;
      else if (ew_ready[s])
        ew_valid[s] <= 1'b0;
    end

    logic write_clk;
    logic [ADDR_W-1:0] addr_held;
    logic [1:0] slot_held;
    logic [WORD_W-1:0] data_held;

    harq_clock_gate u_gate (
      .clk,
      .enable(beat_take && writing && target == 2'(s)),
      .scan_en(1'b0),
      .gated_clk(write_clk)
    );

    // A starting job writes its word 0, at its base row, so the row sum needs the running
    // job's registers alone and the start only selects.
    always_ff @(posedge write_clk) begin
      addr_held <= starting ? {queued.base, 3'd0} : {job_base + ROW_W'(word_index[TXWORDS_W-1:5]), word_index[4:2]};
      slot_held <= {1'b0, sel_slot};
      data_held <= DATA_INVERTED[s] ? ~head_data : head_data;
    end

    assign ew_addr[s] = addr_held;
    assign ew_slot[s] = slot_held;
    assign ew_data[s] = DATA_INVERTED[s] ? ~data_held : data_held;
  end

  // LANDED WRITES
  // Counts run per write slot from the done pulse that last freed the slot; the
  // engine never starts a job on the slot that is still draining.
  always_ff @(posedge clk) begin
    if (!rst_n)
      landed_now <= '0;
    else
      for (int s = 0; s < SLICES; s++)
        landed_now[s] <= rep_wr[s][2*COUNT_W-1:0];
  end

  always_comb begin
    drain_met = drain_valid;
    for (int s = 0; s < SLICES; s++)
      if (landed[drain_slot][s] < drain_written[s])
        drain_met = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= '0;
    end else begin
      for (int t = 0; t < 2; t++)
        for (int s = 0; s < SLICES; s++)
          if (drain_met && drain_slot == 1'(t))
            landed[t][s] <= '0;
          else
            landed[t][s] <= landed[t][s] + SLICE_COUNT_W'(landed_now[s][COUNT_W*t +: COUNT_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_valid <= 1'b0;
    else if (beat_take && job_end)
      drain_valid <= 1'b1;
    else if (drain_met)
      drain_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (beat_take && job_end) begin
      drain_slot <= sel_slot;
      drain_written <= written_next;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txw_done <= 1'b0;
      err_len <= 1'b0;
      err_cb <= 1'b0;
      err_code_cb <= '0;
    end else begin
      txw_done <= drain_met;
      err_len <= len_error;
      err_cb <= cb_error;
      if (cb_error)
        err_code_cb <= head_cb;
      else if (len_error)
        err_code_cb <= sel_cb;
    end
  end

endmodule
