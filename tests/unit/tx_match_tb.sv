// Unit bench of the rate matcher against a behavioural slice store and a bit-level reference.
`timescale 1ns/1ps
module tx_match_tb;
  import harq_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  tx_job_t tx_job;
  logic tx_job_valid;
  logic tx_job_ready;
  logic [SLICES-1:0] tr_valid;
  logic [SLICES-1:0] tr_ready;
  logic [SLICES-1:0][ADDR_W-1:0] tr_addr;
  logic [SLICES-1:0][TAG_W-1:0] tr_tag;
  logic [SLICES-1:0] tr_rsp_valid;
  logic [SLICES-1:0][TAG_W-1:0] tr_rsp_tag;
  logic [SLICES-1:0][WORD_W-1:0] tr_rsp_data;
  logic [WORD_W-1:0] mod_tdata;
  logic mod_tvalid;
  logic mod_tready;
  logic mod_tlast;
  logic [USER_W-1:0] mod_tuser;
  logic tx_done;

  harq_tx_match dut (.*);

  // SETTINGS
  int max_latency = 18;                   // a round trip of 19 at the rate matcher
  bit fixed_latency;
  bit random_tr_ready;
  bit random_mod_ready;

  // STORE MODEL
  logic [WORD_W-1:0] store [SLICES][2**ADDR_W];
  int due [SLICES][$];
  logic [TAG_W-1:0] due_tag [SLICES][$];
  logic [ADDR_W-1:0] due_addr [SLICES][$];
  int cycle;
  int reads;
  bit [63:0] tags_out [SLICES];

  // SLICE MODEL
  // The read takes the band stages and the slice's port register, input queue, steering and
  // bank queue before its permit, and the permit register, macro, capture register, response
  // register and band stages after it. One bank a slice is permitted a cycle and a bank reads
  // at most 4 cycles in 5. With combine traffic every slice takes a combine every other
  // cycle, to its banks in turn; a combine starts in a cycle in which its bank has no permit
  // and keeps reads off the bank for the 3 cycles after. Each slice port holds 8 credits,
  // freed as a read leaves the slice's input queue for a bank queue of 4.
  bit slice_model;
  bit combine_traffic;
  typedef struct {
    int permit_at;                        // earliest permit
    int queued_at;                        // leaves the input queue, at the earliest
    bit credit_back;                      // its credit is on its way back
    logic [TAG_W-1:0] tag;
    logic [ADDR_W-1:0] addr;
  } pending_t;
  pending_t pending [SLICES][$];
  int credits [SLICES];
  int credit_due [SLICES][$];
  int bank_free [SLICES][BANKS];          // first cycle without a combine
  bit [3:0] bank_reads [SLICES][BANKS];   // permits of the 4 cycles before
  int combine_due [SLICES][BANKS];        // combines waiting for a bank
  int combine_next [SLICES];
  int pool_peak;
  int pairs;                              // cycles in which two runs land
  int latency_peak;
  int taken_at [SLICES][2**TAG_W];

  // Band stages of the top's slice ports, slices 0 to 3 from the west
  function automatic int request_stages(int s);
    return s == 0 ? 3 : s == 1 ? 2 : 1;
  endfunction

  function automatic int return_stages(int s);
    return 3 - s;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && int'(dut.u_pool.count) > pool_peak)
      pool_peak = int'(dut.u_pool.count);
    if (rst_n && dut.extract_count == 2'd2)
      pairs++;
    for (int s = 0; s < SLICES; s++)
      if (rst_n && tr_rsp_valid[s] && cycle - taken_at[s][tr_rsp_tag[s]] > latency_peak)
        latency_peak = cycle - taken_at[s][tr_rsp_tag[s]];
    for (int s = 0; s < SLICES; s++) begin
      automatic int best = -1;
      if (rst_n && tr_valid[s] && tr_ready[s]) begin
        if (tags_out[s][tr_tag[s]])
          $error("tag %0d reused on slice %0d while its read is in flight", tr_tag[s], s);
        tags_out[s][tr_tag[s]] = 1'b1;
        taken_at[s][tr_tag[s]] = cycle;
        reads++;
        if (slice_model) begin
          pending[s].push_back('{permit_at: cycle + request_stages(s) + 4, queued_at: cycle + request_stages(s) + 2,
                                 credit_back: 0, tag: tr_tag[s], addr: tr_addr[s]});
          credits[s]--;
        end else begin
          due[s].push_back(cycle + (fixed_latency ? max_latency : $urandom_range(2, max_latency)));
          due_tag[s].push_back(tr_tag[s]);
          due_addr[s].push_back(tr_addr[s]);
        end
      end
      if (slice_model) begin
        automatic int granted = -1;
        automatic int waiting [BANKS] = '{default: 0};
        // Credits
        foreach (pending[s][i]) begin
          automatic int bank = int'(pending[s][i].addr[BANK_W-1:0]);
          if (pending[s][i].credit_back == 0 && cycle >= pending[s][i].queued_at && waiting[bank] < 4) begin
            pending[s][i].credit_back = 1;
            credit_due[s].push_back(cycle + return_stages(s));
          end
          if (cycle >= pending[s][i].queued_at)
            waiting[bank]++;
        end
        // Permit, oldest eligible read
        foreach (pending[s][i]) begin
          automatic int bank = int'(pending[s][i].addr[BANK_W-1:0]);
          if (granted < 0 && cycle >= pending[s][i].permit_at && cycle >= bank_free[s][bank]
              && !(&bank_reads[s][bank]))
            granted = i;
        end
        for (int b = 0; b < BANKS; b++) begin
          automatic bit read_here = granted >= 0 && int'(pending[s][granted].addr[BANK_W-1:0]) == b;
          if (!read_here && combine_due[s][b] != 0 && cycle >= bank_free[s][b]) begin
            combine_due[s][b]--;
            bank_free[s][b] = cycle + 4;
          end
          bank_reads[s][b] = {bank_reads[s][b][2:0], read_here};
        end
        if (combine_traffic && cycle % 2 == 0) begin
          combine_due[s][combine_next[s]]++;
          combine_next[s] = (combine_next[s] + 1) % BANKS;
        end
        if (granted >= 0) begin
          if (pending[s][granted].credit_back == 0)
            credit_due[s].push_back(cycle + return_stages(s));
          due[s].push_back(cycle + 3 + return_stages(s));
          due_tag[s].push_back(pending[s][granted].tag);
          due_addr[s].push_back(pending[s][granted].addr);
          pending[s].delete(granted);
        end
        for (int i = credit_due[s].size() - 1; i >= 0; i--)
          if (credit_due[s][i] <= cycle) begin
            credits[s]++;
            credit_due[s].delete(i);
          end
      end
      for (int i = 0; i < due[s].size(); i++)
        if (due[s][i] <= cycle && (best < 0 || due[s][i] < due[s][best]))
          best = i;
      tr_rsp_valid[s] <= best >= 0;
      if (best >= 0) begin
        tr_rsp_tag[s] <= due_tag[s][best];
        tr_rsp_data[s] <= store[s][due_addr[s][best]];
        tags_out[s][due_tag[s][best]] = 1'b0;
        due[s].delete(best);
        due_tag[s].delete(best);
        due_addr[s].delete(best);
      end
      tr_ready[s] <= (random_tr_ready ? $urandom_range(0, 3) != 0 : 1'b1)
                     && (!slice_model || credits[s] > 0);
    end
    mod_tready <= random_mod_ready ? $urandom_range(0, 3) != 0 : 1'b1;
  end

  // CODEBLOCKS
  typedef struct {
    int base;
    int ncb;
    int fs;
    int fe;
  } codeblock_t;

  codeblock_t codeblocks[$];
  bit cb_bits [$][];

  function automatic void add_codeblock(int base, int ncb, int fs, int fe);
    automatic bit bits[] = new[ncb];
    codeblocks.push_back('{base: base, ncb: ncb, fs: fs, fe: fe});
    for (int p = 0; p < ncb; p++)
      bits[p] = $urandom_range(0, 1);
    cb_bits.push_back(bits);
    for (int i = 0; i < (ncb + 127) / 128; i++) begin
      automatic logic [WORD_W-1:0] w = '0;
      for (int j = 0; j < 128; j++)
        w[j] = 128 * i + j < ncb ? bits[128 * i + j] : $urandom_range(0, 1);
      store[i % 4][{8'(base + i / 32), 3'((i / 4) % 8)}] = w;
    end
  endfunction

  function automatic int step(codeblock_t c, int p);
    p++;
    if (p == c.fs)
      p = c.fe;
    if (p == c.ncb)
      p = 0;
    return p;
  endfunction

  // JOBS AND EXPECTED BEATS
  tx_job_t jobs[$];
  logic [WORD_W-1:0] expect_data[$];
  logic expect_last[$];
  logic [USER_W-1:0] expect_user[$];
  int job_bits;

  function automatic void add_job(int index, int cb, int k0, int qm, int e, bit discard);
    automatic codeblock_t c = codeblocks[index];
    automatic int per_row = e / qm;
    automatic int selected[] = new[e];
    automatic int p = k0;
    tx_job_t job;
    if (p >= c.fs && p < c.fe)
      p = c.fe;
    for (int k = 0; k < e; k++) begin
      selected[k] = p;
      p = step(c, p);
    end
    job = '0;
    job.cb = 8'(cb);
    job.discard = discard;
    job.base = 8'(c.base);
    job.ncb = 15'(c.ncb);
    job.fs = 15'(c.fs);
    job.fe = 15'(c.fe);
    job.qm = 4'(qm);
    job.e = 18'(e);
    for (int r = 0; r < qm; r++)
      job.row_start[15 * r +: 15] = 15'(selected[r * per_row]);
    jobs.push_back(job);
    if (discard)
      return;
    job_bits += e;
    for (int b = 0; b < (e + 127) / 128; b++) begin
      automatic logic [WORD_W-1:0] w = '0;
      for (int j = 0; j < 128; j++) begin
        automatic int n = 128 * b + j;
        if (n < e)
          w[j] = cb_bits[index][selected[(n % qm) * per_row + n / qm]];
      end
      expect_data.push_back(w);
      expect_last.push_back(b == (e + 127) / 128 - 1);
      expect_user.push_back({8'(cb), b == 0});
    end
  endfunction

  // JOB DRIVER
  int jobs_sent;
  always @(posedge clk) begin
    if (!rst_n) begin
      tx_job_valid <= 1'b0;
    end else if (!tx_job_valid || tx_job_ready) begin
      automatic int next = jobs_sent + int'(tx_job_valid);
      jobs_sent <= next;
      tx_job_valid <= next < jobs.size();
      if (next < jobs.size())
        tx_job <= jobs[next];
    end
  end

  // MONITOR
  int beats_seen;
  int done_count;
  int first_beat_cycle;
  int last_beat_cycle;
  int bad_beats;
  always @(posedge clk) begin
    if (rst_n && mod_tvalid && mod_tready) begin
      if (beats_seen >= expect_data.size()) begin
        $error("beat %0d not expected", beats_seen);
      end else if (mod_tdata !== expect_data[beats_seen] || mod_tlast !== expect_last[beats_seen]
                   || mod_tuser !== expect_user[beats_seen]) begin
        if (bad_beats < 5)
          $display("beat %0d: got %h last %b user %h, expected %h last %b user %h", beats_seen,
                   mod_tdata, mod_tlast, mod_tuser, expect_data[beats_seen], expect_last[beats_seen],
                   expect_user[beats_seen]);
        bad_beats++;
      end
      if (beats_seen == 0)
        first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      beats_seen++;
    end
    if (rst_n && tx_done)
      done_count++;
  end

  task automatic run_until_done(int limit);
    int waited = 0;
    while ((done_count < jobs.size() || beats_seen < expect_data.size()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (done_count != jobs.size() || beats_seen != expect_data.size())
      $error("stalled: %0d of %0d jobs done, %0d of %0d beats", done_count, jobs.size(), beats_seen,
             expect_data.size());
    if (bad_beats != 0)
      $error("%0d beats differ from the reference", bad_beats);
  endtask

  task automatic restart();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    jobs.delete();
    expect_data.delete();
    expect_last.delete();
    expect_user.delete();
    job_bits = 0;
    beats_seen = 0;
    done_count = 0;
    jobs_sent = 0;
    pool_peak = 0;
    pairs = 0;
    latency_peak = 0;
    for (int s = 0; s < SLICES; s++)
      credits[s] = PORT_CREDITS;
    rst_n <= 1'b1;
  endtask

  // Back-to-back jobs at one Qm with every row starting on the same slice and bit. Aligned
  // jobs must send a beat every cycle from the first beat to the last, across the jobs.
  task automatic measure(string name, int index, int qm, int e, int count);
    restart();
    for (int n = 0; n < count; n++)
      add_job(index, n, 0, qm, e, 1'b0);
    run_until_done(200000);
    $display("FIGURE %s qm %0d e %0d jobs %0d beats %0d cycles %0d bits_per_cycle %0.1f pool_peak %0d latency_peak %0d pairs %0d",
             name, qm, e, count, beats_seen, last_beat_cycle - first_beat_cycle + 1,
             real'(job_bits) / real'(last_beat_cycle - first_beat_cycle + 1), pool_peak, latency_peak, pairs);
    // Rows of opposite parity land together, and rows that start inside a word need it.
    if (name == "unaligned" && qm > 1 && pairs == 0)
      $error("%s qm %0d: no two runs landed in one cycle", name, qm);
    if (name == "aligned" && last_beat_cycle - first_beat_cycle + 1 != beats_seen)
      $error("aligned qm %0d: %0d beats took %0d cycles", qm, beats_seen, last_beat_cycle - first_beat_cycle + 1);
  endtask

  // Back-to-back aligned jobs of E 4096 that change Qm, reported and not required.
  task automatic measure_mixed();
    int mixed_qms[6] = '{1, 2, 4, 8, 2, 1};
    restart();
    for (int n = 0; n < 6; n++)
      add_job(0, n, 0, mixed_qms[n], 4096, 1'b0);
    run_until_done(200000);
    $display("FIGURE aligned_qm_changes e 4096 jobs 6 beats %0d cycles %0d bits_per_cycle %0.1f", beats_seen,
             last_beat_cycle - first_beat_cycle + 1, real'(job_bits) / real'(last_beat_cycle - first_beat_cycle + 1));
  endtask

  initial begin
    int qms[6] = '{1, 2, 4, 6, 8, 10};
    fixed_latency = 1'b0;
    random_tr_ready = 1'b0;
    random_mod_ready = 1'b0;
    tr_ready = '1;
    mod_tready = 1'b1;
    tr_rsp_valid = '0;

    // Codeblocks: the largest BG1 one with an aligned filler range, one with every
    // boundary inside a word, a small BG2 one and the smallest allowed buffer
    add_codeblock(0, 25344, 8448, 8960);
    add_codeblock(10, 25300, 7013, 7701);
    add_codeblock(20, 3000, 1111, 1200);
    add_codeblock(30, 130, 64, 66);

    // Random jobs with random latency and stalls on both sides
    random_tr_ready = 1'b1;
    random_mod_ready = 1'b1;
    restart();
    for (int n = 0; n < 40; n++) begin
      automatic int index = $urandom_range(0, 3);
      automatic int qm = qms[$urandom_range(0, 5)];
      automatic int limit = codeblocks[index].ncb * 2 / qm;
      automatic int e = qm * $urandom_range(1, limit < 3000 ? limit : 3000);
      add_job(index, n, $urandom_range(0, codeblocks[index].ncb - 1), qm, e, $urandom_range(0, 9) == 0);
    end
    run_until_done(400000);
    $display("random jobs %0d beats %0d reads %0d", jobs.size(), beats_seen, reads);

    // Every Qm on the codeblock with boundaries inside words, at full speed
    random_tr_ready = 1'b0;
    random_mod_ready = 1'b0;
    restart();
    for (int n = 0; n < 12; n++)
      add_job(1, n, $urandom_range(0, 25299), qms[n % 6], qms[n % 6] * $urandom_range(700, 4000), 1'b0);
    run_until_done(200000);
    $display("FIGURE mixed_unaligned jobs %0d beats %0d cycles %0d bits_per_cycle %0.1f", jobs.size(),
             beats_seen, last_beat_cycle - first_beat_cycle + 1,
             real'(job_bits) / real'(last_beat_cycle - first_beat_cycle + 1));

    // Rates with every read taking the longest round trip and all cursors on one slice
    fixed_latency = 1'b1;
    measure("aligned", 0, 1, 16384, 3);
    measure("aligned", 0, 2, 16384, 3);
    measure("aligned", 0, 4, 16384, 3);
    measure("aligned", 0, 6, 12288, 3);
    measure("aligned", 0, 8, 16384, 3);
    measure("aligned", 0, 10, 20480, 3);
    measure("aligned", 0, 1, 4096, 4);
    measure("aligned", 0, 8, 4096, 4);
    measure_mixed();
    measure("unaligned", 1, 1, 16384, 3);
    measure("unaligned", 1, 10, 16380, 3);

    // Rates on the slice model with every slice taking combines at the full rate
    fixed_latency = 1'b0;
    slice_model = 1'b1;
    combine_traffic = 1'b1;
    measure("combine", 0, 1, 16384, 3);
    measure("combine", 0, 2, 16384, 3);
    measure("combine", 0, 4, 16384, 3);
    measure("combine", 0, 8, 16384, 3);
    measure("combine", 0, 10, 20480, 3);
    measure("combine", 0, 10, 40960, 2);
    measure("combine", 1, 10, 16380, 3);
    measure("combine", 1, 2, 16384, 3);
    slice_model = 1'b0;
    combine_traffic = 1'b0;

    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #3000000;
    $error("watchdog");
    $finish;
  end

endmodule
