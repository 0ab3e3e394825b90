// Unit bench of the rate dematcher against vectors from rx_vectors.py.
module rx_dematch_tb;
  import harq_pkg::*;

  localparam int MAX_JOBS = 64;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = !clk;

  // DUT
  logic [DM_LLRS*LLR_W-1:0] dm_tdata;
  logic dm_tvalid;
  logic dm_tready;
  logic dm_tlast;
  logic [USER_W-1:0] dm_tuser;
  rx_job_t rx_job;
  logic rx_job_valid;
  logic rx_job_ready;
  logic [SLICES-1:0] cmb_valid;
  logic [SLICES-1:0] cmb_ready;
  logic [SLICES-1:0][ADDR_W-1:0] cmb_addr;
  logic [SLICES-1:0][1:0] cmb_slot;
  logic [SLICES-1:0][CMB_W-1:0] cmb_data;
  deliver_job_t deliver_job;
  logic deliver_job_valid;
  logic deliver_job_ready;
  logic rx_skip;
  logic err_len;
  logic err_cb;
  logic [CB_W-1:0] err_code_cb;
  logic aligned;

  harq_rx_dematch dut (.*);

  // VECTORS
  logic [31:0] meta [7];
  logic [16+251:0] jobs [MAX_JOBS];
  logic [8+12+383:0] beats [MAX_BEATS];
  logic [16+127:0] expect_words [MAX_WORDS];
  logic [8+4+16+64-1:0] expect_issued [MAX_JOBS];
  logic [11:0] expect_errors [MAX_JOBS];
  string folder;

  int job_count;
  int beat_count;
  int word_count;
  int deliver_count;
  int error_count;
  int full_rate;
  int ready_percent;
  int failures = 0;

  initial begin
    if (!$value$plusargs("case=%s", folder)) folder = "build/rx_unit/qm_all";
    $readmemh({folder, "/meta.hex"}, meta);
    job_count = meta[0];
    beat_count = meta[1];
    word_count = meta[2];
    deliver_count = meta[3];
    error_count = meta[4];
    full_rate = meta[5];
    ready_percent = meta[6];
    $readmemh({folder, "/jobs.hex"}, jobs, 0, job_count - 1);
    $readmemh({folder, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({folder, "/store.hex"}, expect_words, 0, word_count - 1);
    if (deliver_count > 0) $readmemh({folder, "/issued.hex"}, expect_issued, 0, deliver_count - 1);
    if (error_count > 0) $readmemh({folder, "/errors.hex"}, expect_errors, 0, error_count - 1);
  end

  // RESET
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
  end

  // JOB AND BEAT SOURCES
  // Inputs change on the falling edge; a transfer happened at the rising edge before it when
  // valid was high and the ready seen at the previous falling edge was high.
  int job_next = 0;
  int job_wait = -1;
  int beat_next = 0;
  int beat_wait = -1;
  int first_take = -1;
  int last_take = -1;
  logic job_ready_seen = 1'b0;
  logic beat_ready_seen = 1'b0;

  initial begin
    rx_job_valid = 1'b0;
    rx_job = '0;
    dm_tvalid = 1'b0;
    dm_tdata = '0;
    dm_tlast = 1'b0;
    dm_tuser = '0;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (rx_job_valid && job_ready_seen) begin
        rx_job_valid = 1'b0;
        job_next++;
        job_wait = -1;
      end
      if (!rx_job_valid && job_next < job_count) begin
        if (job_wait < 0) job_wait = int'(jobs[job_next][16+251:252]);
        if (job_wait == 0) begin
          rx_job = rx_job_t'(jobs[job_next][251:0]);
          rx_job_valid = 1'b1;
        end else begin
          job_wait--;
        end
      end
      if (dm_tvalid && beat_ready_seen) begin
        dm_tvalid = 1'b0;
        if (first_take < 0) first_take = cycle;
        last_take = cycle;
        beat_next++;
        beat_wait = -1;
      end
      if (!dm_tvalid && beat_next < beat_count && cycle > 16) begin
        if (beat_wait < 0) beat_wait = int'(beats[beat_next][8+12+383:12+384]);
        if (beat_wait == 0) begin
          dm_tdata = beats[beat_next][383:0];
          dm_tuser = beats[beat_next][384 +: 9];
          dm_tlast = beats[beat_next][393];
          dm_tvalid = 1'b1;
        end else begin
          beat_wait--;
        end
      end
    end
    job_ready_seen = rx_job_ready;
    beat_ready_seen = dm_tready;
  end

  // SLICES
  logic [127:0] store [SLICES][2048];
  int requests [SLICES];
  initial begin
    for (int s = 0; s < SLICES; s++) begin
      requests[s] = 0;
      for (int a = 0; a < 2048; a++) store[s][a] = '0;
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      cmb_ready[s] <= rst_n && ($urandom_range(99) < ready_percent);
      if (rst_n && cmb_valid[s] && cmb_ready[s]) begin
        for (int m = 0; m < 32; m++) begin
          logic signed [3:0] old;
          logic signed [4:0] add;
          int sum;
          old = store[s][cmb_addr[s]][4*m +: 4];
          add = cmb_data[s][5*m +: 5];
          sum = int'(old) + int'(add);
          if (sum > 7) sum = 7;
          if (sum < -8) sum = -8;
          store[s][cmb_addr[s]][4*m +: 4] = 4'(sum);
        end
        requests[s]++;
        if ($test$plusargs("requests")) begin
          $write("REQ %0d slice %0d addr %03h lanes", cycle, s, cmb_addr[s]);
          for (int m = 0; m < 32; m++)
            if (cmb_data[s][5*m +: 5] != 0) $write(" %0d:%0d", m, $signed(cmb_data[s][5*m +: 5]));
          $write("\n");
        end
      end
    end
  end

  // DELIVERY JOBS
  int deliver_seen = 0;
  assign deliver_job_ready = 1'b1;
  always @(posedge clk) begin
    if (rst_n && deliver_job_valid && deliver_job_ready) begin
      logic [8+4+16+64-1:0] want;
      logic [63:0] counts;
      want = expect_issued[deliver_seen];
      for (int s = 0; s < SLICES; s++) counts[16*(3-s) +: 16] = deliver_job.issued[16*s +: 16];
      if (deliver_seen >= deliver_count || deliver_job.cb != want[91:84] || 4'(deliver_job.slot) != want[83:80]
          || deliver_job.deliver_len != want[79:64] || counts != want[63:0]) begin
        $display("FAIL deliver job %0d: cb %0d slot %0d len %0d issued %h, expected %h",
                 deliver_seen, deliver_job.cb, deliver_job.slot, deliver_job.deliver_len, counts, want);
        failures++;
      end
      deliver_seen++;
    end
  end

  // ERROR PULSES
  int error_seen = 0;
  always @(posedge clk) begin
    if (rst_n && (err_len || err_cb || rx_skip)) begin
      logic [11:0] got;
      got = {err_len ? 4'd1 : err_cb ? 4'd2 : 4'd3, rx_skip ? 8'd0 : err_code_cb};
      if (error_seen >= error_count || got != expect_errors[error_seen]) begin
        $display("FAIL error pulse %0d: %h, expected %h", error_seen, got, expect_errors[error_seen]);
        failures++;
      end
      if (int'(err_len) + int'(err_cb) + int'(rx_skip) > 1) begin
        $display("FAIL two error pulses in one cycle");
        failures++;
      end
      error_seen++;
    end
  end

  // TRACE
  always @(posedge clk) begin
    if ($test$plusargs("stalls") && rst_n && dut.head_valid && !dut.head_take)
      $display("STALL %0d state %0d job %b qm %b second %b room %b lag %b free %h beat left %0d",
               cycle, dut.state, dut.job_valid, dut.job_qm, dut.second, dut.room, dut.lag_ok,
               dut.free, dut.beats_left);
    if ($test$plusargs("queues") && rst_n)
      $display("Q %0d go %b free %h push %b/%b pop %b head %h cmb %b/%b", cycle, dut.pass_go,
               dut.free, dut.row_write ? dut.push_first : 10'b0,
               dut.row_write ? dut.push_second : 10'b0, dut.pop, dut.head_for,
               cmb_valid, cmb_ready);
  end

  // CHECK
  int idle = 0;
  initial begin
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      idle = (|cmb_valid || beat_next < beat_count) ? 0 : idle + 1;
      if (idle > 200 || cycle > 400000) break;
    end
    for (int i = 0; i < word_count; i++) begin
      logic [1:0] s;
      logic [10:0] a;
      s = expect_words[i][141:140];
      a = expect_words[i][138:128];
      if (store[s][a] != expect_words[i][127:0]) begin
        if (failures < 20) $display("FAIL slice %0d addr %h: %h, expected %h", s, a, store[s][a], expect_words[i][127:0]);
        failures++;
      end
    end
    if (deliver_seen != deliver_count) begin
      $display("FAIL %0d delivery jobs, expected %0d", deliver_seen, deliver_count);
      failures++;
    end
    if (error_seen != error_count) begin
      $display("FAIL %0d error pulses, expected %0d", error_seen, error_count);
      failures++;
    end
    if (beat_next != beat_count) begin
      $display("FAIL %0d of %0d beats taken", beat_next, beat_count);
      failures++;
    end
    $display("RATE %s: %0d beats in %0d cycles", folder, beat_count, last_take - first_take + 1);
    if (full_rate != 0 && last_take - first_take + 1 != beat_count) begin
      $display("FAIL the stream stalled for %0d cycles", last_take - first_take + 1 - beat_count);
      failures++;
    end
    $display("REQUESTS %0d %0d %0d %0d", requests[0], requests[1], requests[2], requests[3]);
    if (failures == 0) $display("PASS %s", folder);
    else $display("FAIL %s: %0d failures", folder, failures);
    $finish;
  end

endmodule
