// Unit bench of the delivery engine against vectors from rx_vectors.py.
module rx_deliver_tb;
  import harq_pkg::*;

  localparam int MAX_JOBS = 64;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_BEATS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = !clk;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  // The reset ends at a falling edge, so that no gated register sees it change at its own edge.
  initial begin
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // DUT
  deliver_job_t deliver_job;
  logic deliver_job_valid;
  logic deliver_job_ready;
  logic [SLICES-1:0][SLOTS*COUNT_W-1:0] rep_cmb;
  logic [SLICES-1:0] dl_valid;
  logic [SLICES-1:0] dl_ready;
  logic [SLICES-1:0][ADDR_W-1:0] dl_addr;
  logic [SLICES-1:0][TAG_W-2:0] dl_tag;
  logic [SLICES-1:0] dl_rsp_valid;
  logic [SLICES-1:0][TAG_W-2:0] dl_rsp_tag;
  logic [SLICES-1:0][WORD_W-1:0] dl_rsp_data;
  logic [DM_LLRS*LLR_W-1:0] dec_tdata;
  logic dec_tvalid;
  logic dec_tready;
  logic dec_tlast;
  logic [USER_W-1:0] dec_tuser;
  logic deliver_done;
  logic [1:0] deliver_done_slot;

  harq_rx_deliver dut (.*);

  // VECTORS
  logic [31:0] meta [7];
  logic [131:0] jobs [MAX_JOBS];
  logic [143:0] words [MAX_WORDS];
  logic [395:0] beats [MAX_BEATS];
  string folder;
  int job_count;
  int word_count;
  int beat_count;
  int full_rate;
  int ready_percent;
  int latency;
  int early;
  int failures = 0;
  logic [127:0] store [SLICES][2048];

  initial begin
    if (!$value$plusargs("case=%s", folder)) folder = "build/rx_unit/deliver_rate";
    $readmemh({folder, "/meta.hex"}, meta);
    job_count = meta[0];
    word_count = meta[1];
    beat_count = meta[2];
    full_rate = meta[3];
    ready_percent = meta[4];
    latency = meta[5];
    early = meta[6];
    void'($value$plusargs("latency=%d", latency));
    $readmemh({folder, "/jobs.hex"}, jobs, 0, job_count - 1);
    $readmemh({folder, "/store.hex"}, words, 0, word_count - 1);
    $readmemh({folder, "/beats.hex"}, beats, 0, beat_count - 1);
    for (int i = 0; i < word_count; i++) store[words[i][141:140]][words[i][138:128]] = words[i][127:0];
  end

  function automatic deliver_job_t job_of(int j);
    return deliver_job_t'(jobs[j][128:0]);
  endfunction

  // JOBS AND REPORTS
  // A slot is reused only after its delivery is done; its reports start then, and the job
  // follows a few cycles later, so some reports come before the job.
  int job_next = 0;
  int job_delay = -1;
  int reported_next = 0;
  int done_count = 0;
  int remaining [MAX_JOBS][SLICES];
  logic job_ready_seen = 1'b0;

  initial begin
    deliver_job_valid = 1'b0;
    deliver_job = '0;
    rep_cmb = '0;
    for (int j = 0; j < MAX_JOBS; j++)
      for (int s = 0; s < SLICES; s++) remaining[j][s] = -1;
  end

  always @(negedge clk) begin
    rep_cmb = '0;
    if (rst_n) begin
      // reports of every job whose slot is free
      for (int j = 0; j < job_count; j++) begin
        if (j < done_count + 4) begin
          if (remaining[j][0] < 0) begin
            for (int s = 0; s < SLICES; s++) remaining[j][s] = int'(job_of(j).issued[16*s +: 16]);
          end
          for (int s = 0; s < SLICES; s++) begin
            int give;
            give = (full_rate != 0) ? 15 : $urandom_range(3);
            if (give > remaining[j][s]) give = remaining[j][s];
            if (rep_cmb[s][4*(j%4) +: 4] == 0) begin
              rep_cmb[s][4*(j%4) +: 4] = 4'(give);
              remaining[j][s] -= give;
            end
          end
        end
      end
      if (deliver_job_valid && job_ready_seen) begin
        deliver_job_valid = 1'b0;
        job_next++;
        job_delay = -1;
      end
      if (!deliver_job_valid && job_next < job_count && job_next < done_count + 4) begin
        if (job_delay < 0) job_delay = (full_rate != 0 || early == 0) ? 0 : $urandom_range(20);
        if (job_delay == 0) begin
          deliver_job = job_of(job_next);
          deliver_job_valid = 1'b1;
        end else begin
          job_delay--;
        end
      end
    end
    job_ready_seen = deliver_job_ready;
  end

  // SLICES
  typedef struct {
    int due;
    logic [4:0] tag;
    logic [10:0] addr;
  } read_t;
  read_t pending [SLICES][$];
  int reads = 0;

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      dl_rsp_valid[s] <= 1'b0;
      if (rst_n && dl_valid[s] && dl_ready[s]) begin
        read_t r;
        int owner;
        // the slice with two band stages answers a cycle later
        r.due = cycle + ((full_rate != 0) ? latency : $urandom_range(latency, 4)) + ((s == 3) ? 1 : 0);
        r.tag = dl_tag[s];
        r.addr = dl_addr[s];
        pending[s].push_back(r);
        reads++;
        owner = -1;
        for (int j = 0; j < job_count; j++)
          if (int'(dl_addr[s][10:3]) >= int'(job_of(j).base) && (j + 1 == job_count || int'(dl_addr[s][10:3]) < int'(job_of(j + 1).base)))
            owner = j;
        for (int t = 0; t < SLICES; t++) begin
          if (owner < 0 || remaining[owner][t] != 0) begin
            $display("FAIL read of slice %0d addr %h before every combine of its job was written back", s, dl_addr[s]);
            failures++;
            break;
          end
        end
      end
      if (rst_n && pending[s].size() > 0) begin
        int pick;
        pick = -1;
        for (int i = 0; i < pending[s].size(); i++)
          if (pending[s][i].due <= cycle && (pick < 0 || $urandom_range(1) == 1)) pick = i;
        if (pick >= 0) begin
          dl_rsp_valid[s] <= 1'b1;
          dl_rsp_tag[s] <= pending[s][pick].tag;
          dl_rsp_data[s] <= store[s][pending[s][pick].addr];
          pending[s].delete(pick);
        end
      end
      dl_ready[s] <= rst_n && ($urandom_range(99) < ready_percent);
    end
    dec_tready <= rst_n && ($urandom_range(99) < ready_percent);
  end

  // DECODER
  int beat_next = 0;
  int first_beat = -1;
  int last_beat = -1;
  int job_beats = 0;
  always @(posedge clk) begin
    if (rst_n && dec_tvalid && dec_tready) begin
      if (beat_next >= beat_count || {dec_tlast, dec_tuser, dec_tdata} != beats[beat_next]) begin
        if (failures < 10) $display("FAIL beat %0d: last %b user %h data %h\n      expected %h", beat_next, dec_tlast, dec_tuser, dec_tdata, beats[beat_next]);
        failures++;
      end
      if (first_beat < 0) first_beat = cycle;
      last_beat = cycle;
      beat_next++;
    end
    if (rst_n && deliver_done) begin
      if (32'(deliver_done_slot) != done_count % 4) begin
        $display("FAIL done for slot %0d, expected %0d", deliver_done_slot, done_count % 4);
        failures++;
      end
      done_count++;
    end
  end

  // A beat that waits for the decoder stays on the port unchanged.
  logic held_valid = 1'b0;
  logic [DM_LLRS*LLR_W+USER_W:0] held_beat;
  always @(posedge clk) begin
    if (rst_n && held_valid && (!dec_tvalid || {dec_tlast, dec_tuser, dec_tdata} != held_beat)) begin
      if (failures < 10) $display("FAIL a waiting beat changed or was withdrawn at cycle %0d", cycle);
      failures++;
    end
    held_valid <= rst_n && dec_tvalid && !dec_tready;
    held_beat <= {dec_tlast, dec_tuser, dec_tdata};
  end

  always @(posedge clk) begin
    if ($test$plusargs("idle") && rst_n && first_beat >= 0 && beat_next < beat_count && !(dec_tvalid && dec_tready))
      $display("IDLE %0d beat %0d gen %b ptr %0d/%0d/%0d out %b used %0d %0d %0d %0d complete %b", cycle, beat_next,
               dut.gen_active, dut.gen_ptr, dut.out_ptr, dut.wr_ptr, dut.out_active,
               dut.used[0], dut.used[1], dut.used[2], dut.used[3], dut.complete);
  end

  // RING STATE
  // Each ring's head is one-hot, and the beat sources name the heads of the beat's slices.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        if (!$onehot(dut.head[s])) begin
          $display("FAIL head of slice %0d is %b", s, dut.head[s]);
          failures++;
        end
      end
      for (int h = 0; h < 2; h++) begin
        for (int c = 0; c < 2; c++) begin
          if (dut.source[h][c] != (dut.out_pair ? {dut.head[2 + h], {$bits(dut.head[0]){1'b0}}}
                                                : {{$bits(dut.head[0]){1'b0}}, dut.head[h]})) begin
            $display("FAIL beat source %0d.%0d is %b", h, c, dut.source[h][c]);
            failures++;
          end
        end
      end
    end
  end

  // CHECK
  initial begin
    @(posedge rst_n);
    while (beat_next < beat_count || done_count < job_count) begin
      @(posedge clk);
      if (cycle > 200000) break;
    end
    repeat (50) @(posedge clk);
    if (beat_next != beat_count || done_count != job_count) begin
      $display("FAIL %0d of %0d beats, %0d of %0d jobs done", beat_next, beat_count, done_count, job_count);
      failures++;
    end
    $display("RATE %s: %0d beats in %0d cycles, %0d reads", folder, beat_count, last_beat - first_beat + 1, reads);
    if (full_rate != 0 && last_beat - first_beat + 1 != beat_count) begin
      $display("FAIL the decoder stream was idle for %0d cycles", last_beat - first_beat + 1 - beat_count);
      failures++;
    end
    if (failures == 0) $display("PASS %s", folder);
    else $display("FAIL %s: %0d failures", folder, failures);
    $finish;
  end

endmodule
