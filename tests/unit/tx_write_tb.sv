// Unit bench of the encoder write engine against a behavioural slice store.
`timescale 1ns/1ps
module tx_write_tb;
  import harq_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  logic [WORD_W-1:0] enc_tdata;
  logic enc_tvalid;
  logic enc_tready;
  logic enc_tlast;
  logic [USER_W-1:0] enc_tuser;
  txw_job_t txw_job;
  logic txw_job_valid;
  logic txw_job_ready;
  logic [SLICES-1:0] ew_valid;
  logic [SLICES-1:0] ew_ready;
  logic [SLICES-1:0][ADDR_W-1:0] ew_addr;
  logic [SLICES-1:0][1:0] ew_slot;
  logic [SLICES-1:0][WORD_W-1:0] ew_data;
  logic [SLICES-1:0][SLOTS*COUNT_W-1:0] rep_wr;
  logic txw_done;
  logic err_len;
  logic err_cb;
  logic [CB_W-1:0] err_code_cb;
  logic aligned;

  harq_tx_write dut (.*);

  // SCENARIO
  typedef struct {
    int cb;
    int beats;
    bit first;
    int gap;
  } packet_t;

  packet_t packets[$];
  txw_job_t jobs[$];
  int job_packet_beats[$];     // beats of the matching packet, -1 for none
  int expect_err_len;
  int expect_err_cb;
  bit random_ready;
  bit random_valid;

  function automatic logic [WORD_W-1:0] word_of(int cb, int j);
    logic [WORD_W-1:0] w;
    for (int k = 0; k < 4; k++)
      w[32*k +: 32] = 32'(cb * 1000003 + j * 7919 + k * 104729) ^ 32'h5A5A_1234;
    return w;
  endfunction

  // STORE MODEL
  logic [WORD_W-1:0] store [SLICES][logic [ADDR_W-1:0]];
  int pending_land [SLICES][$];    // cycle at which each accepted write lands
  int pending_slot [SLICES][$];
  int outstanding [2];
  int cycle;
  int written_count;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int s = 0; s < SLICES; s++) begin
      logic [SLOTS*COUNT_W-1:0] report;
      report = '0;
      if (rst_n && ew_valid[s] && ew_ready[s]) begin
        store[s][ew_addr[s]] = ew_data[s];
        if (ew_slot[s] > 1)
          $error("write slot %0d out of range", ew_slot[s]);
        pending_land[s].push_back(cycle + 1 + $urandom_range(0, 20));
        pending_slot[s].push_back(int'(ew_slot[s]));
        outstanding[ew_slot[s][0]]++;
        written_count++;
      end
      for (int i = 0; i < pending_land[s].size(); i++)
        if (pending_land[s][i] <= cycle) begin
          report[COUNT_W*pending_slot[s][i] +: COUNT_W] += 1;
          outstanding[pending_slot[s][i]]--;
          pending_land[s].delete(i);
          pending_slot[s].delete(i);
          i--;
        end
      rep_wr[s] <= report;
      ew_ready[s] <= random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
  end

  // JOB DRIVER
  int jobs_sent;
  always @(posedge clk) begin
    if (!rst_n) begin
      txw_job_valid <= 1'b0;
    end else if (!txw_job_valid || txw_job_ready) begin
      automatic int next = jobs_sent + int'(txw_job_valid);
      jobs_sent <= next;
      txw_job_valid <= next < jobs.size();
      if (next < jobs.size())
        txw_job <= jobs[next];
    end
  end

  // STREAM DRIVER
  int packet_index;
  int beat_index;
  int gap_left;
  int beats_taken;
  int first_take_cycle;
  int last_take_cycle;
  bit measuring;
  int measured_beats;

  always @(posedge clk) begin
    if (!rst_n) begin
      enc_tvalid <= 1'b0;
      packet_index <= 0;
      beat_index <= 0;
      gap_left <= 0;
    end else begin
      automatic int p = packet_index;
      automatic int b = beat_index;
      automatic bit advance = !enc_tvalid || enc_tready;
      if (enc_tvalid && enc_tready) begin
        beats_taken++;
        if (measuring) begin
          if (measured_beats == 0)
            first_take_cycle = cycle;
          last_take_cycle = cycle;
          measured_beats++;
        end
        b++;
        if (b == packets[p].beats) begin
          p++;
          b = 0;
        end
      end
      if (advance) begin
        if (p < packets.size() && (!random_valid || $urandom_range(0, 2) != 0)) begin
          enc_tvalid <= 1'b1;
          enc_tdata <= word_of(packets[p].cb, b);
          enc_tlast <= b == packets[p].beats - 1;
          enc_tuser <= {8'(packets[p].cb), b == 0 && packets[p].first};
        end else begin
          enc_tvalid <= 1'b0;
        end
      end
      packet_index <= p;
      beat_index <= b;
    end
  end

  // MONITORS
  int done_count;
  int err_len_count;
  int err_cb_count;
  always @(posedge clk) begin
    if (rst_n) begin
      if (txw_done) begin
        automatic txw_job_t job = jobs[done_count];
        if (outstanding[job.slot] != 0)
          $error("done for job %0d with %0d writes of slot %0d still in flight", done_count,
                 outstanding[job.slot], job.slot);
        done_count++;
      end
      if (err_len)
        err_len_count++;
      if (err_cb) begin
        err_cb_count++;
      end
    end
  end

  function automatic void add(int cb, bit slot, bit discard, int base, int words, int beats,
                              int foreign_before);
    txw_job_t job;
    job.cb = 8'(cb);
    job.slot = slot;
    job.discard = discard;
    job.base = 8'(base);
    job.words = 10'(words);
    jobs.push_back(job);
    job_packet_beats.push_back(beats);
    for (int f = 0; f < foreign_before; f++) begin
      packets.push_back('{cb: (cb + 100 + f) % 256, beats: 3, first: 1, gap: 0});
      expect_err_cb++;
    end
    packets.push_back('{cb: cb, beats: beats, first: 1, gap: 0});
    if (!discard && beats != words)
      expect_err_len++;
  endfunction

  task automatic check_store();
    int errors = 0;
    for (int n = 0; n < jobs.size(); n++) begin
      automatic txw_job_t job = jobs[n];
      automatic int count = job_packet_beats[n] < int'(job.words) ? job_packet_beats[n] : int'(job.words);
      if (job.discard)
        continue;
      for (int j = 0; j < count; j++) begin
        automatic int s = j % 4;
        automatic logic [ADDR_W-1:0] a = {8'(int'(job.base) + j / 32), 3'((j / 4) % 8)};
        if (!store[s].exists(a) || store[s][a] !== word_of(job.cb, j)) begin
          if (errors < 5)
            $error("job %0d word %0d missing or wrong", n, j);
          errors++;
        end
      end
    end
  endtask

  task automatic wait_done(int count, int limit);
    int waited = 0;
    while (done_count < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (done_count < count)
      $error("only %0d of %0d jobs done", done_count, count);
  endtask

  initial begin
    int base = 0;
    int slot = 0;
    int phase_jobs;
    random_ready = 1'b0;
    random_valid = 1'b0;
    measuring = 1'b0;
    for (int s = 0; s < SLICES; s++)
      ew_ready[s] = 1'b1;

    // Stale beats of a packet cut by reset
    packets.push_back('{cb: 77, beats: 5, first: 0, gap: 0});
    add(5, 0, 0, 10, 7, 7, 0);
    add(6, 1, 0, 20, 40, 40, 1);
    add(7, 0, 0, 30, 10, 6, 0);
    add(8, 1, 0, 40, 5, 9, 0);
    add(9, 0, 1, 50, 12, 4, 0);
    add(10, 0, 0, 60, 1, 1, 0);
    add(11, 1, 0, 62, 198, 198, 0);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait_done(jobs.size(), 5000);
    if (!aligned)
      $error("stream not aligned");

    // Full rate across packets
    measuring = 1'b1;
    phase_jobs = jobs.size();
    slot = 0;
    base = 100;
    for (int n = 0; n < 12; n++) begin
      automatic int words = $urandom_range(64, 198);
      add(120 + n, slot[0], 0, base, words, words, 0);
      base += 7;
      slot ^= 1;
    end
    wait_done(jobs.size(), 10000);
    measuring = 1'b0;
    $display("FIGURE tx_write_beats %0d cycles %0d", measured_beats, last_take_cycle - first_take_cycle + 1);
    if (last_take_cycle - first_take_cycle + 1 != measured_beats)
      $error("encoder stream not at one beat a cycle");

    // Random stalls on both sides, random sizes, errors mixed in
    random_ready = 1'b1;
    random_valid = 1'b1;
    base = 190;
    for (int n = 0; n < 30; n++) begin
      automatic int words = $urandom_range(1, 40);
      automatic int kind = $urandom_range(0, 9);
      automatic int beats = kind == 0 ? $urandom_range(1, words) : kind == 1 ? words + $urandom_range(1, 4) : words;
      add(n, slot[0], kind == 2, base + n * 2, words, beats, kind == 3);
      slot ^= 1;
    end
    wait_done(jobs.size(), 20000);

    repeat (50) @(posedge clk);
    check_store();
    if (err_len_count != expect_err_len)
      $error("err_len pulses %0d, expected %0d", err_len_count, expect_err_len);
    if (err_cb_count != expect_err_cb)
      $error("err_cb pulses %0d, expected %0d", err_cb_count, expect_err_cb);
    if (beats_taken != 0 && packet_index != packets.size())
      $error("stream stopped at packet %0d of %0d", packet_index, packets.size());
    $display("jobs %0d writes %0d err_len %0d err_cb %0d", done_count, written_count, err_len_count,
             err_cb_count);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
