module harq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_ERROR_CB = 12'h00C;
  localparam logic [11:0] REG_FILL_DEPTH = 12'h010;
  localparam int FILL_DEPTH_MAX = 8;
  localparam logic [11:0] REG_DONE_COUNT = 12'h014;
  localparam logic [11:0] REG_SCRATCH = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4851_0001;

  // ERROR BITS
  localparam int ERR_BAD_DESC = 0;
  localparam int ERR_DM_LEN = 1;
  localparam int ERR_DM_CB = 2;
  localparam int ERR_ENC_LEN = 3;
  localparam int ERR_ENC_CB = 4;
  localparam int ERR_FILL_HDR = 5;
  localparam int ERR_FILL_CUT = 6;
  localparam int ERR_INVALID_CB = 7;

  // DESCRIPTOR OPS
  localparam logic [3:0] OP_OPEN = 4'd1;
  localparam logic [3:0] OP_COMBINE = 4'd2;
  localparam logic [3:0] OP_TRANSMIT = 4'd3;
  localparam logic [3:0] OP_SPILL = 4'd4;
  localparam logic [3:0] OP_FILL = 4'd5;
  localparam logic [3:0] OP_RELEASE = 4'd6;

  localparam real WATCHDOG_NS = 80000.0;
  localparam int REPORTS = 40;

  // CLOCKS AND RESETS
  real period_ns;
  string test;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  int unsigned cycle;
  logic judge;                              // the first core reset has acted
  int failures;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6896;
    clk = 1'b0;
    #(0.1);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // The APB clock starts at an odd phase and its period is no multiple of the core clock's.
  initial begin
    pclk = 1'b0;
    #(3.17);
    forever #(5.0) pclk = ~pclk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog: run %s still busy at %0t", test, $time);
    $display("BENCH FAIL");
    $finish;
  end

  // DESIGN
  logic [383:0] dm_tdata;
  logic         dm_tvalid;
  logic         dm_tready;
  logic         dm_tlast;
  logic [8:0]   dm_tuser;
  logic [383:0] dec_tdata;
  logic         dec_tvalid;
  logic         dec_tready;
  logic         dec_tlast;
  logic [8:0]   dec_tuser;
  logic [127:0] enc_tdata;
  logic         enc_tvalid;
  logic         enc_tready;
  logic         enc_tlast;
  logic [8:0]   enc_tuser;
  logic [127:0] mod_tdata;
  logic         mod_tvalid;
  logic         mod_tready;
  logic         mod_tlast;
  logic [8:0]   mod_tuser;
  logic [127:0] desc_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [255:0] spill_data;
  logic         spill_valid;
  logic         spill_credit;
  logic         spill_up;
  logic         spill_peer_up;
  logic [255:0] fill_data;
  logic         fill_valid;
  logic         fill_credit;
  logic         fill_up;
  logic         fill_peer_up;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [40:0]  scan_in;
  logic [40:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  harq_top dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .dm_tdata(dm_tdata),
    .dm_tvalid(dm_tvalid),
    .dm_tready(dm_tready),
    .dm_tlast(dm_tlast),
    .dm_tuser(dm_tuser),
    .dec_tdata(dec_tdata),
    .dec_tvalid(dec_tvalid),
    .dec_tready(dec_tready),
    .dec_tlast(dec_tlast),
    .dec_tuser(dec_tuser),
    .enc_tdata(enc_tdata),
    .enc_tvalid(enc_tvalid),
    .enc_tready(enc_tready),
    .enc_tlast(enc_tlast),
    .enc_tuser(enc_tuser),
    .mod_tdata(mod_tdata),
    .mod_tvalid(mod_tvalid),
    .mod_tready(mod_tready),
    .mod_tlast(mod_tlast),
    .mod_tuser(mod_tuser),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .spill_data(spill_data),
    .spill_valid(spill_valid),
    .spill_credit(spill_credit),
    .spill_up(spill_up),
    .spill_peer_up(spill_peer_up),
    .fill_data(fill_data),
    .fill_valid(fill_valid),
    .fill_credit(fill_credit),
    .fill_up(fill_up),
    .fill_peer_up(fill_peer_up),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH MODELS
  harq_tb_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  harq_tb_desc u_desc (
    .clk(clk),
    .cycle(cycle),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .rx_out(u_dec.packets),
    .tx_out(u_mod.packets)
  );

  harq_tb_source #(.DATA_W(384), .DEPTH(32768)) u_dm (
    .clk(clk),
    .cycle(cycle),
    .tdata(dm_tdata),
    .tvalid(dm_tvalid),
    .tready(dm_tready),
    .tlast(dm_tlast),
    .tuser(dm_tuser)
  );

  harq_tb_source #(.DATA_W(128), .DEPTH(16384)) u_enc (
    .clk(clk),
    .cycle(cycle),
    .tdata(enc_tdata),
    .tvalid(enc_tvalid),
    .tready(enc_tready),
    .tlast(enc_tlast),
    .tuser(enc_tuser)
  );

  harq_tb_sink #(.DATA_W(384), .DEPTH(32768), .NAME("dec")) u_dec (
    .clk(clk),
    .cycle(cycle),
    .judge(judge),
    .core_reset(!rst_n),
    .tdata(dec_tdata),
    .tvalid(dec_tvalid),
    .tready(dec_tready),
    .tlast(dec_tlast),
    .tuser(dec_tuser)
  );

  harq_tb_sink #(.DATA_W(128), .DEPTH(16384), .NAME("mod")) u_mod (
    .clk(clk),
    .cycle(cycle),
    .judge(judge),
    .core_reset(!rst_n),
    .tdata(mod_tdata),
    .tvalid(mod_tvalid),
    .tready(mod_tready),
    .tlast(mod_tlast),
    .tuser(mod_tuser)
  );

  harq_tb_spill u_spill (
    .clk(clk),
    .cycle(cycle),
    .judge(judge),
    .spill_data(spill_data),
    .spill_valid(spill_valid),
    .spill_credit(spill_credit),
    .spill_up(spill_up),
    .spill_peer_up(spill_peer_up)
  );

  harq_tb_fill u_fill (
    .clk(clk),
    .cycle(cycle),
    .judge(judge),
    .fill_data(fill_data),
    .fill_valid(fill_valid),
    .fill_credit(fill_credit),
    .fill_up(fill_up),
    .fill_peer_up(fill_peer_up)
  );

  // FAILURES
  task automatic fail(input string what);
    failures++;
    if (failures <= REPORTS) $display("BENCH FAIL %s (cycle %0d, %0t)", what, cycle, $time);
  endtask

  function automatic int bench_failures();
    return failures + u_apb.failures + u_dec.failures + u_mod.failures + u_spill.failures + u_fill.failures;
  endfunction

  // CORE OUTPUTS AROUND A RESET
  // Outputs are judged from the edge after the first edge with rst_n low, since the first edge
  // is when the synchronized reset clears them.
  bit reset_at_last_edge;
  int edges_since_release;
  bit first_ready_pending;                  // waiting for desc_ready after a core reset
  int unsigned first_ready_cycle;

  initial begin
    cycle = 0;
    judge = 1'b0;
    failures = 0;
    reset_at_last_edge = 1'b0;
    edges_since_release = 0;
    first_ready_pending = 1'b0;
    first_ready_cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_at_last_edge) begin
      if ({dm_tready, enc_tready, desc_ready, dec_tvalid, mod_tvalid, spill_valid, spill_up, fill_credit,
           fill_up} !== 9'b0)
        fail($sformatf("core reset: dm_tready %b enc_tready %b desc_ready %b dec_tvalid %b mod_tvalid %b spill_valid %b spill_up %b fill_credit %b fill_up %b",
                       dm_tready, enc_tready, desc_ready, dec_tvalid, mod_tvalid, spill_valid, spill_up,
                       fill_credit, fill_up));
      judge <= 1'b1;
    end
    if (!rst_n) edges_since_release = 0;
    else edges_since_release++;
    if (edges_since_release >= 1 && edges_since_release <= 5 && {spill_up, fill_up} !== 2'b00)
      fail($sformatf("spill_up %b fill_up %b within 4 cycles of the core reset's release", spill_up, fill_up));
    if (judge && rst_n && !reset_at_last_edge &&
        $isunknown({dm_tready, enc_tready, desc_ready, dec_tvalid, mod_tvalid, spill_valid, spill_up, fill_credit,
                    fill_up}))
      fail("core handshake output unknown");
    if (first_ready_pending && rst_n && desc_ready === 1'b1) begin
      first_ready_pending = 1'b0;
      first_ready_cycle = cycle;
      if (desc_valid !== 1'b1 && u_desc.enable && u_desc.next < u_desc.count)
        fail("no descriptor offered in the first cycle of desc_ready");
    end
    reset_at_last_edge <= !rst_n;
  end

  // The interface note has these outputs low as soon as rst_n is low, before any clk edge,
  // so they are also sampled a tenth of a cycle after rst_n falls.
  always @(negedge rst_n) begin
    #(period_ns * 0.1);
    if (judge && !rst_n &&
        {dm_tready, enc_tready, desc_ready, dec_tvalid, mod_tvalid, spill_valid, spill_up, fill_credit,
         fill_up} !== 9'b0)
      fail($sformatf("core reset: dm_tready %b enc_tready %b desc_ready %b dec_tvalid %b mod_tvalid %b spill_valid %b spill_up %b fill_credit %b fill_up %b before the first edge",
                     dm_tready, enc_tready, desc_ready, dec_tvalid, mod_tvalid, spill_valid, spill_up,
                     fill_credit, fill_up));
  end

  // RESETS
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    first_ready_pending = 1'b1;
  endtask

  // Both resets from the start, as at power-up.
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(42.0);
    presetn = 1'b1;
    core_reset_release();
  endtask

  // Core reset alone between cases, with the streams emptied while it is low.
  task automatic reset_between_cases();
    core_reset_assert();
    repeat (20) @(posedge clk);
    clear_streams();
    model_clear();
    core_reset_release();
    wait_cycles(150);
  endtask

  // APB ACCESS
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int status;
    u_apb.access(write, address, data, read_data, error, status);
    if (status == 1) fail($sformatf("APB access to 0x%03h abandoned", address));
    if (status == 2) fail($sformatf("APB access to 0x%03h never completed", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(1'b0, address, 32'h0, value, error);
    if (error) fail($sformatf("read of 0x%03h ended with pslverr", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, value, unused, error);
    if (error) fail($sformatf("write of 0x%03h ended with pslverr", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] got;
    reg_read(address, got);
    if (got !== value) fail($sformatf("%s: register 0x%03h reads %h, expected %h", what, address, got, value));
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input string what);
    logic [31:0] got;
    bit error;
    apb_access(write, address, data, got, error);
    if (!error) fail($sformatf("%s: %s of 0x%03h ended without pslverr", what, write ? "write" : "read", address));
    if (!write && got !== 32'h0) fail($sformatf("%s: read of 0x%03h with pslverr returned %h", what, address, got));
  endtask

  // STREAM CONTROL
  task automatic clear_streams();
    u_desc.clear();
    u_dm.clear();
    u_enc.clear();
    u_dec.restart();
    u_mod.restart();
    u_spill.restart();
    u_fill.clear();
  endtask

  task automatic enable_streams();
    u_desc.enable = 1'b1;
    u_dm.enable = 1'b1;
    u_enc.enable = 1'b1;
    u_dec.enable = 1'b1;
    u_mod.enable = 1'b1;
  endtask

  task automatic set_stalls(input int percent);
    u_desc.idle_percent = percent;
    u_dm.idle_percent = percent;
    u_enc.idle_percent = percent;
    u_dec.busy_percent = percent;
    u_mod.busy_percent = percent;
    u_fill.gap_percent = percent;
    u_spill.drain_mode = percent > 0 ? 1 : 0;
    u_spill.drain_percent = 100 - percent;
  endtask

  function automatic bit streams_done();
    return u_desc.next >= u_desc.count && u_dm.next >= u_dm.count && u_enc.next >= u_enc.count &&
           u_fill.next >= u_fill.count && u_dec.next >= u_dec.count && u_mod.next >= u_mod.count &&
           u_spill.next >= u_spill.count && u_spill.left == 0;
  endfunction

  task automatic report_progress(input string what);
    fail($sformatf("%s: descriptors %0d/%0d, dm %0d/%0d, enc %0d/%0d, fill %0d/%0d, dec %0d/%0d, mod %0d/%0d, spill %0d/%0d",
                   what, u_desc.next, u_desc.count, u_dm.next, u_dm.count, u_enc.next, u_enc.count,
                   u_fill.next, u_fill.count, u_dec.next, u_dec.count, u_mod.next, u_mod.count,
                   u_spill.next, u_spill.count));
  endtask

  task automatic wait_streams(input int limit, input string what);
    int waited;
    waited = 0;
    while (!streams_done()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_progress({what, ": timed out"});
        return;
      end
    end
  endtask

  task automatic wait_ready(input int limit, input string what);
    for (int i = 0; i < limit; i++) begin
      if (desc_ready === 1'b1) return;
      @(posedge clk);
    end
    fail($sformatf("%s: desc_ready still low %0d cycles after the reset", what, limit));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // END OF A CASE
  logic [31:0] expected_error;
  int expected_done;

  task automatic wait_idle(input string what);
    logic [31:0] status;
    for (int i = 0; i < 50; i++) begin
      reg_read(REG_STATUS, status);
      if (status[0] === 1'b1) return;
    end
    fail({what, ": STATUS never showed the descriptor unit idle"});
  endtask

  task automatic check_end(input string what);
    wait_idle(what);
    wait_cycles(200);
    reg_expect(REG_ERROR, expected_error, {what, ": ERROR at the end"});
    reg_expect(REG_DONE_COUNT, expected_done, {what, ": DONE_COUNT at the end"});
  endtask

  // CASE FILES
  logic [31:0] case_counts [7];
  logic [31:0] case_result [2];
  logic [31:0] case_window [4];
  int case_first_desc;                      // queue index of the case's first descriptor

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string dir;
    string files [9];
    int limits [7];
    dir = {"tests/cases/", name, "/"};
    files = '{"desc.hex", "dm.hex", "enc.hex", "fill.hex", "dec.hex", "mod.hex", "spill.hex", "count.hex",
              "result.hex"};
    limits = '{4096, 32768, 16384, 4096, 32768, 16384, 4096};
    ok = 1'b1;
    foreach (files[i]) begin
      if (!file_exists({dir, files[i]})) begin
        fail($sformatf("case %s: %s%s missing", name, dir, files[i]));
        ok = 1'b0;
      end
    end
    if (!ok) return;
    foreach (case_counts[i]) case_counts[i] = 'x;
    foreach (case_result[i]) case_result[i] = 'x;
    $readmemh({dir, "count.hex"}, case_counts);
    $readmemh({dir, "result.hex"}, case_result);
    foreach (case_counts[i]) begin
      if ($isunknown(case_counts[i]) || case_counts[i] > limits[i]) begin
        fail($sformatf("case %s: count.hex line %0d unreadable or too large", name, i));
        ok = 1'b0;
      end
    end
    if ($isunknown({case_result[0], case_result[1]})) begin
      fail($sformatf("case %s: result.hex unreadable", name));
      ok = 1'b0;
    end
    if (!ok) return;
    case_first_desc = u_desc.count;
    u_desc.load({dir, "desc.hex"}, case_counts[0]);
    u_dm.load({dir, "dm.hex"}, case_counts[1]);
    u_enc.load({dir, "enc.hex"}, case_counts[2]);
    u_fill.load({dir, "fill.hex"}, case_counts[3]);
    u_dec.load({dir, "dec.hex"}, case_counts[4]);
    u_mod.load({dir, "mod.hex"}, case_counts[5]);
    u_spill.load({dir, "spill.hex"}, case_counts[6]);
    expected_error = case_result[0];
    expected_done = case_result[1];
  endtask

  // With first above 0, the case's first descriptors (and the encoder packets) go in alone,
  // and the rest once the descriptor unit is idle after them.
  task automatic run_case(input string name, input int limit, input int first = 0);
    bit ok;
    int unsigned started;
    load_case(name, ok);
    if (!ok) return;
    started = cycle;
    if (first > 0) begin
      u_desc.stop = case_first_desc + first;
      enable_streams();
      for (int i = 0; i < limit && !(u_desc.next >= u_desc.stop && u_enc.next >= u_enc.count); i++)
        @(posedge clk);
      if (!(u_desc.next >= u_desc.stop && u_enc.next >= u_enc.count)) begin
        report_progress({"case ", name, ": first descriptors timed out"});
        return;
      end
      wait_idle({"case ", name, ": first descriptors"});
      u_desc.stop = u_desc.DEPTH;
    end
    enable_streams();
    wait_streams(limit, {"case ", name});
    check_end({"case ", name});
    $display("CASE %s: %0d descriptors, %0d decoder, %0d modulator and %0d spill beats in %0d cycles",
             name, case_counts[0], case_counts[4], case_counts[5], case_counts[6], cycle - started);
  endtask

  // RATES
  // E of the k-th descriptor of one kind among the case's descriptors
  function automatic int kind_e(input logic [3:0] op, input int number);
    int seen;
    seen = 0;
    for (int i = case_first_desc; i < u_desc.count; i++) begin
      if (u_desc.queue[i][3:0] == op) begin
        if (seen == number) return int'(u_desc.queue[i][31:14]);
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int kind_qm(input logic [3:0] op, input int number);
    int seen;
    seen = 0;
    for (int i = case_first_desc; i < u_desc.count; i++) begin
      if (u_desc.queue[i][3:0] == op) begin
        if (seen == number) return int'(u_desc.queue[i][35:32]);
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic real combine_rate(input int first, input int last);
    longint total;
    int unsigned span;
    total = 0;
    for (int k = first; k <= last; k++) total += kind_e(OP_COMBINE, k);
    if (last >= u_dm.packets) return 0.0;
    span = u_dm.packet_last[last] - u_dm.packet_first[first] + 1;
    return real'(total) / real'(span);
  endfunction

  function automatic real sent_rate(input int first, input int last);
    longint total;
    int unsigned span;
    total = 0;
    for (int k = first; k <= last; k++) total += kind_e(OP_TRANSMIT, k);
    if (last >= u_mod.packets) return 0.0;
    span = u_mod.packet_last[last] - u_mod.packet_first[first] + 1;
    return real'(total) / real'(span);
  endfunction

  // SPECIFICATION MODEL OF SIMPLE CODEBLOCKS
  // Bench-built traffic uses BG2, Zc 64, no fillers, Ncb a multiple of 256 and only RV 0 at
  // Qm 1 with E at most Ncb, so LLR and bit n are position n and every expected beat follows
  // from the interface note alone.
  localparam int SLOTS = 8;
  localparam int POSITIONS = 3072;

  logic [3:0] image_soft [SLOTS * POSITIONS];
  logic       image_bit [SLOTS * POSITIONS];
  int         cb_ncb [256];
  bit         cb_dir [256];
  int         cb_furthest [256];
  bit         cb_invalid [256];
  int unsigned data_state;

  function automatic int unsigned data_next();
    data_state ^= data_state << 13;
    data_state ^= data_state >> 17;
    data_state ^= data_state << 5;
    return data_state;
  endfunction

  function automatic int saturate(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int slot_base(input int cb);
    return (cb % SLOTS) * POSITIONS;
  endfunction

  task automatic model_clear();
    expected_error = 32'h0;
    expected_done = 0;
    for (int cb = 0; cb < 256; cb++) begin
      cb_ncb[cb] = 0;
      cb_dir[cb] = 1'b0;
      cb_furthest[cb] = -1;
      cb_invalid[cb] = 1'b0;
    end
  endtask

  function automatic logic [127:0] open_descriptor(input int cb, input bit dir, input int base, input int ncb,
                                                   input int zc = 64);
    logic [127:0] d;
    d = '0;
    d[3:0] = OP_OPEN;
    d[11:4] = 8'(cb);
    d[12] = dir;
    d[20:13] = 8'(base);
    d[35:21] = 15'(ncb);
    d[44:36] = 9'(zc);
    d[45] = 1'b1;
    return d;
  endfunction

  function automatic logic [127:0] rate_descriptor(input logic [3:0] op, input int cb, input int e);
    logic [127:0] d;
    d = '0;
    d[3:0] = op;
    d[11:4] = 8'(cb);
    d[31:14] = 18'(e);
    d[35:32] = 4'd1;
    return d;
  endfunction

  function automatic logic [127:0] plain_descriptor(input logic [3:0] op, input int cb);
    logic [127:0] d;
    d = '0;
    d[3:0] = op;
    d[11:4] = 8'(cb);
    return d;
  endfunction

  function automatic logic [127:0] random_word();
    return {data_next(), data_next(), data_next(), data_next()};
  endfunction

  function automatic int words_of(input int cb);
    return cb_dir[cb] ? cb_ncb[cb] / 128 : cb_ncb[cb] / 32;
  endfunction

  function automatic logic [255:0] link_header(input int cb, input int length);
    logic [255:0] h;
    h = '0;
    h[7:0] = 8'(cb);
    h[8] = cb_dir[cb];
    h[31:16] = 16'(words_of(cb));
    h[47:32] = 16'(length);
    return h;
  endfunction

  function automatic logic [127:0] stored_word(input int cb, input int index);
    logic [127:0] w;
    int p;
    p = slot_base(cb);
    for (int m = 0; m < 128; m++) w[m] = image_bit[p + 128 * index + m];
    if (!cb_dir[cb])
      for (int m = 0; m < 32; m++) w[4*m +: 4] = image_soft[p + 32 * index + m];
    return w;
  endfunction

  task automatic b_open(input int cb, input bit dir, input int base, input int ncb, input int zc = 64);
    logic [127:0] data;
    int p;
    u_desc.push(open_descriptor(cb, dir, base, ncb, zc));
    expected_done++;
    cb_ncb[cb] = ncb;
    cb_dir[cb] = dir;
    cb_furthest[cb] = -1;
    cb_invalid[cb] = 1'b0;
    p = slot_base(cb);
    if (!dir) begin
      for (int i = 0; i < ncb; i++) image_soft[p + i] = 4'h0;
    end else begin
      for (int b = 0; b < ncb / 128; b++) begin
        data = random_word();
        u_enc.push(b == ncb / 128 - 1, {8'(cb), b == 0}, data);
        for (int j = 0; j < 128; j++) image_bit[p + 128 * b + j] = data[j];
      end
    end
  endtask

  task automatic b_deliver(input int cb);
    logic [383:0] data;
    int length;
    int beats;
    int p;
    length = cb_furthest[cb] + 1;
    beats = (length + 63) / 64;
    p = slot_base(cb);
    for (int b = 0; b < beats; b++) begin
      data = '0;
      for (int k = 0; k < 64; k++)
        if (64 * b + k < length) data[6*k +: 6] = 6'(signed'(image_soft[p + 64 * b + k]));
      u_dec.push(b == beats - 1, {8'(cb), b == 0}, data);
    end
  endtask

  task automatic b_combine(input int cb, input int e);
    logic [383:0] data;
    int beats;
    int p;
    int n;
    u_desc.push(rate_descriptor(OP_COMBINE, cb, e));
    expected_done++;
    beats = (e + 63) / 64;
    p = slot_base(cb);
    for (int b = 0; b < beats; b++) begin
      data = {random_word(), random_word(), random_word()};
      u_dm.push(b == beats - 1, {8'(cb), b == 0}, data);
      if (!cb_invalid[cb]) begin
        for (int k = 0; k < 64; k++) begin
          n = 64 * b + k;
          if (n < e)
            image_soft[p + n] = 4'(saturate(int'(signed'(image_soft[p + n])) +
                                            saturate(int'(signed'(data[6*k +: 6])), -16, 15), -8, 7));
        end
      end
    end
    if (cb_invalid[cb]) begin
      expected_error[ERR_INVALID_CB] = 1'b1;
      return;
    end
    if (e - 1 > cb_furthest[cb]) cb_furthest[cb] = e - 1;
    b_deliver(cb);
  endtask

  task automatic b_transmit(input int cb, input int e);
    logic [127:0] data;
    int beats;
    int p;
    u_desc.push(rate_descriptor(OP_TRANSMIT, cb, e));
    expected_done++;
    beats = (e + 127) / 128;
    p = slot_base(cb);
    for (int b = 0; b < beats; b++) begin
      data = '0;
      for (int j = 0; j < 128; j++)
        if (128 * b + j < e) data[j] = image_bit[p + 128 * b + j];
      u_mod.push(b == beats - 1, {8'(cb), b == 0}, data);
    end
  endtask

  task automatic b_spill(input int cb);
    int words;
    u_desc.push(plain_descriptor(OP_SPILL, cb));
    expected_done++;
    words = words_of(cb);
    u_spill.push(link_header(cb, cb_dir[cb] ? 0 : cb_furthest[cb] + 1));
    for (int j = 0; j < words / 2; j++) u_spill.push({stored_word(cb, 2 * j + 1), stored_word(cb, 2 * j)});
  endtask

  // Queues a FILL and its transfer; header gives the queue index of the transfer's header.
  task automatic b_fill(input int cb, input int length, output int header);
    logic [127:0] low;
    logic [127:0] high;
    int words;
    int p;
    u_desc.push(plain_descriptor(OP_FILL, cb));
    expected_done++;
    words = words_of(cb);
    p = slot_base(cb);
    header = u_fill.count;
    u_fill.push(link_header(cb, cb_dir[cb] ? 0 : length));
    for (int j = 0; j < words / 2; j++) begin
      low = random_word();
      high = random_word();
      u_fill.push({high, low});
      for (int m = 0; m < 128; m++) begin
        if (cb_dir[cb]) begin
          image_bit[p + 128 * (2 * j) + m] = low[m];
          image_bit[p + 128 * (2 * j + 1) + m] = high[m];
        end
      end
      if (!cb_dir[cb]) begin
        for (int m = 0; m < 32; m++) begin
          image_soft[p + 32 * (2 * j) + m] = low[4*m +: 4];
          image_soft[p + 32 * (2 * j + 1) + m] = high[4*m +: 4];
        end
      end
    end
    cb_furthest[cb] = cb_dir[cb] ? -1 : length - 1;
    cb_invalid[cb] = 1'b0;
  endtask

  task automatic b_release(input int cb);
    u_desc.push(plain_descriptor(OP_RELEASE, cb));
    expected_done++;
  endtask

  // A COMBINE at RV 0 over Qm rows of a codeblock just opened, without fillers. The order of
  // the additions to a repeated position must not matter: with E up to 7 Ncb the LLRs are
  // -1, 0 or 1 and no sum saturates, and above that they are 0 or 1 and a sum saturates only
  // upwards.
  task automatic b_combine_rows(input int cb, input int e, input int qm);
    logic [127:0] descriptor;
    logic [383:0] data;
    int beats;
    int p;
    int n;
    int value;
    int position;
    descriptor = rate_descriptor(OP_COMBINE, cb, e);
    descriptor[35:32] = 4'(qm);
    u_desc.push(descriptor);
    expected_done++;
    beats = (e + 63) / 64;
    p = slot_base(cb);
    for (int b = 0; b < beats; b++) begin
      for (int k = 0; k < 64; k++) begin
        n = 64 * b + k;
        value = e > 7 * cb_ncb[cb] ? int'(data_next() % 2) : int'(data_next() % 3) - 1;
        data[6*k +: 6] = 6'(value);
        if (n < e) begin
          position = ((n % qm) * (e / qm) + n / qm) % cb_ncb[cb];
          image_soft[p + position] = 4'(saturate(int'(signed'(image_soft[p + position])) + value, -8, 7));
        end
      end
      u_dm.push(b == beats - 1, {8'(cb), b == 0}, data);
    end
    if (e >= cb_ncb[cb]) cb_furthest[cb] = cb_ncb[cb] - 1;
    else if (e - 1 > cb_furthest[cb]) cb_furthest[cb] = e - 1;
    b_deliver(cb);
  endtask

  // An OPEN of a BG1 codeblock at the largest lifting size with fillers, and a TRANSMIT at
  // RV 1 and Qm 1 whose k0 falls among the fillers, so that it starts at the first position
  // after them. Ncb is no multiple of 128, so the last word is partial. The codeblock's bits
  // are kept here, since the image holds smaller codeblocks.
  task automatic b_transmit_after_fillers(input int cb, input int base, input int e);
    localparam int NCB = 24128;
    localparam int WORDS = (NCB + 127) / 128;
    localparam int ZC = 384;
    localparam int FILLERS = 1536;
    logic bits [128 * WORDS];
    logic [127:0] descriptor;
    logic [127:0] data;
    int fe;
    int fs;
    int position;
    int beats;
    fe = 20 * ZC;
    fs = fe - FILLERS;
    descriptor = open_descriptor(cb, 1'b1, base, NCB);
    descriptor[44:36] = 9'(ZC);
    descriptor[45] = 1'b0;
    descriptor[59:46] = 14'(FILLERS);
    u_desc.push(descriptor);
    expected_done++;
    for (int b = 0; b < WORDS; b++) begin
      data = random_word();
      u_enc.push(b == WORDS - 1, {8'(cb), b == 0}, data);
      for (int j = 0; j < 128; j++) bits[128 * b + j] = data[j];
    end

    descriptor = rate_descriptor(OP_TRANSMIT, cb, e);
    descriptor[13:12] = 2'd1;
    u_desc.push(descriptor);
    expected_done++;
    position = 17 * NCB / (66 * ZC) * ZC;
    if (position < fs || position >= fe) fail("b_transmit_after_fillers: k0 is not among the fillers");
    beats = (e + 127) / 128;
    for (int b = 0; b < beats; b++) begin
      data = '0;
      for (int j = 0; j < 128 && 128 * b + j < e; j++) begin
        if (position >= fs && position < fe) position = fe;
        data[j] = bits[position];
        position = position + 1 == NCB ? 0 : position + 1;
      end
      u_mod.push(b == beats - 1, {8'(cb), b == 0}, data);
    end
  endtask

  task automatic wait_until_done(input int limit, input string what);
    wait_streams(limit, what);
  endtask

  // RUNS
  task automatic run_start();
    model_clear();
    data_state = 32'h2545_f491;
    power_up();
    enable_streams();
    wait_cycles(150);
  endtask

  task automatic run_workload();
    int first_combine;
    int last_combine;
    int first_transmit;
    int last_transmit;
    real llrs;
    real bits;
    run_start();
    run_case("workload", 20000);
    if (!file_exists("tests/cases/workload/window.hex")) begin
      fail("workload: window.hex missing");
      return;
    end
    foreach (case_window[i]) case_window[i] = 'x;
    $readmemh("tests/cases/workload/window.hex", case_window);
    if ($isunknown({case_window[0], case_window[1], case_window[2], case_window[3]})) begin
      fail("workload: window.hex unreadable");
      return;
    end
    first_combine = int'(case_window[0]);
    last_combine = int'(case_window[1]);
    first_transmit = int'(case_window[2]);
    last_transmit = int'(case_window[3]);
    if (last_combine >= u_dm.packets || last_transmit >= u_mod.packets) begin
      fail("workload: the window's packets were not all seen");
      return;
    end
    llrs = combine_rate(first_combine, last_combine);
    bits = sent_rate(first_transmit, last_transmit);
    $display("FIGURE combined_llrs_per_cycle %0.3f", llrs);
    $display("FIGURE sent_bits_per_cycle %0.3f", bits);
    $display("FIGURE window_start_ns %0.1f",
             real'(u_dm.packet_first[first_combine] < u_mod.packet_first[first_transmit] ?
                   u_dm.packet_first[first_combine] : u_mod.packet_first[first_transmit]) * period_ns);
    $display("FIGURE window_end_ns %0.1f",
             real'(u_dm.packet_last[last_combine] > u_mod.packet_last[last_transmit] ?
                   u_dm.packet_last[last_combine] : u_mod.packet_last[last_transmit]) * period_ns);
    if (llrs < 64.0) $display("NOTE combined rate %0.3f is below the specification's 64 LLRs a cycle", llrs);
    if (bits < 128.0) $display("NOTE sent rate %0.3f is below the specification's 128 bits a cycle", bits);
  endtask

  task automatic run_retx();
    int combines;
    real llrs;
    run_start();
    run_case("retx", 20000);
    combines = u_dm.packets;
    if (combines == 0) begin
      fail("retx: no demapper packet was taken");
      return;
    end
    llrs = combine_rate(0, combines - 1);
    $display("FIGURE retx_llrs_per_cycle %0.3f", llrs);

    reset_between_cases();
    run_slots();

    reset_between_cases();
    run_both_kinds();

    reset_between_cases();
    run_short_combines();
  endtask

  // Case slots: the first COMBINE waits for its OPEN's clears, and the later ones are
  // calculated meanwhile, so from the end of the first packet the demapper stream must take a
  // beat every cycle.
  localparam int SLOTS_FIRST = 1;
  localparam int SLOTS_LAST = 23;

  task automatic run_slots();
    real llrs;
    int idle;
    run_case("slots", 20000);
    if (SLOTS_LAST >= u_dm.packets) begin
      fail("slots: the window's packets were not all seen");
      return;
    end
    for (int k = SLOTS_FIRST; k <= SLOTS_LAST; k++) begin
      idle = int'(u_dm.packet_last[k] - u_dm.packet_last[k - 1]) - (kind_e(OP_COMBINE, k) + 63) / 64;
      if (idle != 0) fail($sformatf("slots: demapper stream idle %0d cycles before the end of packet %0d", idle, k));
    end
    llrs = combine_rate(SLOTS_FIRST, SLOTS_LAST);
    $display("FIGURE slots_llrs_per_cycle %0.3f", llrs);
  endtask

  // Case both_kinds: its 12 OPENs and their encoder packets go in first. Then 64-beat
  // COMBINEs and 32-beat TRANSMITs at Qm 10, two TRANSMITs for each COMBINE, with up to 8 of
  // each kind (+both_cap=N: N) taken and not yet ended on their output stream. The demapper
  // stream must take a beat every cycle from the end of packet 0 to the end of the last, and
  // the modulator must send at least the plan's lowest figure for both kinds at Qm 10
  // (Burlap-HARQ plan, Known weaknesses) over its packets that lie wholly between the first
  // and last demapper beats.
  localparam int BOTH_CAP = 8;
  localparam real BOTH_SENT_MIN = 102.4;

  task automatic run_both_kinds();
    real llrs;
    real bits;
    int idle;
    int combines;
    int first;
    int last;
    if (!$value$plusargs("both_cap=%d", u_desc.cap)) u_desc.cap = BOTH_CAP;
    $display("both_kinds: at most %0d of each kind waiting", u_desc.cap);
    run_case("both_kinds", 20000, 12);
    combines = u_dm.packets;
    if (combines < 2 || u_mod.packets == 0) begin
      fail("both_kinds: the packets were not all seen");
      return;
    end
    for (int k = 1; k < combines; k++) begin
      idle = int'(u_dm.packet_last[k] - u_dm.packet_last[k - 1]) - (kind_e(OP_COMBINE, k) + 63) / 64;
      if (idle != 0) fail($sformatf("both_kinds: demapper stream idle %0d cycles before the end of packet %0d", idle, k));
    end
    llrs = combine_rate(1, combines - 1);
    first = -1;
    last = -1;
    for (int j = 0; j < u_mod.packets; j++)
      if (u_mod.packet_first[j] >= u_dm.packet_first[0] && u_mod.packet_last[j] <= u_dm.packet_last[combines - 1]) begin
        if (first < 0) first = j;
        last = j;
      end
    if (first < 0 || last - first < 8) begin
      fail("both_kinds: fewer than 9 modulator packets lie between the first and last demapper beats");
      return;
    end
    bits = sent_rate(first, last);
    $display("FIGURE both_kinds_llrs_per_cycle %0.3f", llrs);
    $display("FIGURE both_kinds_sent_bits_per_cycle %0.3f", bits);
    if (bits < BOTH_SENT_MIN)
      fail($sformatf("both_kinds: %0.3f bits a cycle sent over modulator packets %0d to %0d, below %0.1f",
                     bits, first, last, BOTH_SENT_MIN));
  endtask

  // Case short_combines: its 12 OPENs and their encoder packets go in first. Then 40-beat
  // COMBINEs at Qm 10 beside 120-beat TRANSMITs at Qm 2, three COMBINEs for each TRANSMIT,
  // with up to 6 of each kind (+short_cap=N: N) taken and not yet ended on their output
  // stream. From the first beat of demapper packet 8 to the first beat of packet 64 the
  // demapper stream must take a beat every cycle (64 LLRs a cycle, Burlap-HARQ plan,
  // Descriptor unit and Buffers and queues), and the modulator must send 128 bits a cycle over
  // its packets that lie wholly in that window.
  localparam int SHORT_CAP = 6;
  localparam int SHORT_FIRST = 8;
  localparam int SHORT_LAST = 64;

  task automatic run_short_combines();
    real llrs;
    real bits;
    int idle;
    longint total;
    int first;
    int last;
    if (!$value$plusargs("short_cap=%d", u_desc.cap)) u_desc.cap = SHORT_CAP;
    $display("short_combines: at most %0d of each kind waiting", u_desc.cap);
    run_case("short_combines", 30000, 12);
    if (SHORT_LAST >= u_dm.packets || u_mod.packets == 0) begin
      fail("short_combines: the window's packets were not all seen");
      return;
    end
    total = 0;
    for (int k = SHORT_FIRST; k < SHORT_LAST; k++) begin
      total += kind_e(OP_COMBINE, k);
      if (k > SHORT_FIRST) begin
        idle = int'(u_dm.packet_first[k] - u_dm.packet_first[k - 1]) - (kind_e(OP_COMBINE, k - 1) + 63) / 64;
        if (idle != 0)
          fail($sformatf("short_combines: demapper stream idle %0d cycles before packet %0d", idle, k));
      end
    end
    idle = int'(u_dm.packet_first[SHORT_LAST] - u_dm.packet_first[SHORT_LAST - 1])
         - (kind_e(OP_COMBINE, SHORT_LAST - 1) + 63) / 64;
    if (idle != 0)
      fail($sformatf("short_combines: demapper stream idle %0d cycles before packet %0d", idle, SHORT_LAST));
    llrs = real'(total) / real'(u_dm.packet_first[SHORT_LAST] - u_dm.packet_first[SHORT_FIRST]);
    first = -1;
    last = -1;
    for (int j = 0; j < u_mod.packets; j++)
      if (u_mod.packet_first[j] >= u_dm.packet_first[SHORT_FIRST] && u_mod.packet_last[j] < u_dm.packet_first[SHORT_LAST]) begin
        if (first < 0) first = j;
        last = j;
      end
    if (first < 0 || last - first < 8) begin
      fail("short_combines: fewer than 9 modulator packets lie in the demapper window");
      return;
    end
    bits = sent_rate(first, last);
    $display("FIGURE short_combines_llrs_per_cycle %0.3f", llrs);
    $display("FIGURE short_combines_sent_bits_per_cycle %0.3f", bits);
    if (llrs < 64.0)
      fail($sformatf("short_combines: %0.3f LLRs a cycle taken from demapper packet %0d to %0d, below 64",
                     llrs, SHORT_FIRST, SHORT_LAST));
    if (bits < 128.0)
      fail($sformatf("short_combines: %0.3f bits a cycle sent over modulator packets %0d to %0d, below 128",
                     bits, first, last));
  endtask

  task automatic run_txqm();
    int transmits;
    run_start();
    run_case("txqm", 20000);
    transmits = u_mod.packets;
    for (int k = 0; k < transmits; k++) begin
      $display("FIGURE txqm_%0d_qm%0d_sent_bits_per_cycle %0.3f", k, kind_qm(OP_TRANSMIT, k),
               sent_rate(k, k));
    end
    if (transmits > 0) $display("FIGURE txqm_sent_bits_per_cycle %0.3f", sent_rate(0, transmits - 1));
    else fail("txqm: no modulator packet was sent");

    reset_between_cases();
    b_transmit_after_fillers(50, 0, 4096);
    wait_until_done(20000, "txqm: TRANSMIT from after the fillers");
    check_end("txqm: TRANSMIT from after the fillers");
  endtask

  task automatic run_plain(input string name);
    run_start();
    run_case(name, 20000);
  endtask

  // The repeat and short_word cases, then built COMBINEs whose rows wrap the circular buffer
  // three times or more: rows on one word, so every combine meets the one before in its bank,
  // and rows two words apart, so that a word's next combine follows two cycles behind.
  task automatic run_repeat();
    run_start();
    run_case("repeat", 20000);
    reset_between_cases();
    run_case("short_word", 20000);
    reset_between_cases();
    b_open(40, 1'b0, 0, 1280);
    b_open(41, 1'b0, 2, 1280);
    b_open(42, 1'b0, 4, 1280);
    b_open(43, 1'b0, 6, 1280);
    b_open(44, 1'b0, 8, 1280);
    b_combine_rows(40, 7680, 2);
    b_combine_rows(41, 7808, 2);
    b_combine_rows(42, 5120, 4);
    b_combine_rows(43, 5376, 4);
    b_combine_rows(44, 15360, 4);
    wait_until_done(20000, "repeat: rows that wrap");
    check_end("repeat: rows that wrap");
  endtask

  // The stalls case, then COMBINEs whose deliveries run beside SPILLs of other codeblocks with
  // the stalls still on, so that a delivery read and a spill read meet in one bank of a slice
  // in many relative phases, one behind the other or in the same cycle.
  localparam int STALL_ROUNDS = 32;

  task automatic run_stalls();
    run_start();
    set_stalls(35);
    run_case("stalls", 20000);
    for (int k = 0; k < STALL_ROUNDS; k++) begin
      b_open(100 + k, 1'b0, 40 + 3 * k, 3072);
      b_combine(100 + k, 3072);
      if (k > 0) b_spill(99 + k);
    end
    b_spill(99 + STALL_ROUNDS);
    wait_until_done(60000, "stalls: deliveries beside spills");
    check_end("stalls: deliveries beside spills");
  endtask

  // LINK
  // The link case with the receivers at depth 1, then at full depth with credits held at zero
  // for a while, then bench-built cuts of each link in mid-transfer.
  task automatic cycle_fill_link();
    u_fill.peer = 1'b0;
    wait_cycles(20);
    u_fill.peer = 1'b1;
    wait_cycles(10);
  endtask

  task automatic expect_fill_credits(input int depth, input string what);
    wait_cycles(60);
    if (u_fill.credits != depth)
      fail($sformatf("%s: fill link granted %0d credits, expected a depth of %0d", what, u_fill.credits, depth));
  endtask

  task automatic run_link();
    int header;
    int waited;
    int restarts;
    logic [255:0] foreign;                  // fill header of another codeblock
    int spill_before;
    logic [31:0] status;
    run_start();

    // depth 1 on both links
    wait_cycles(300);
    expect_fill_credits(FILL_DEPTH_MAX, "FILL_DEPTH at reset");
    reg_write(REG_FILL_DEPTH, 32'd1);
    reg_expect(REG_FILL_DEPTH, 32'd1, "FILL_DEPTH");
    expect_fill_credits(FILL_DEPTH_MAX, "FILL_DEPTH before the next link-up");
    cycle_fill_link();
    expect_fill_credits(1, "FILL_DEPTH 1 after link-up");
    u_fill.depth_limit = 1;
    u_spill.depth = 1;
    u_spill.peer = 1'b0;
    wait_cycles(20);
    u_spill.peer = 1'b1;
    wait_cycles(5);
    run_case("link", 40000);

    // full depth, credits held at zero in mid-transfer
    $display("NOTE link: case at full depth with credits held at cycle %0d", cycle);
    u_fill.depth_limit = FILL_DEPTH_MAX;
    u_spill.depth = 16;
    reset_between_cases();
    u_spill.drain_mode = 2;
    fork
      run_case("link", 40000);
      begin
        waited = 0;
        while (!(u_spill.left > 0 && u_spill.credits == 0 && u_spill.next > u_spill.start) && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 20000) fail("link: spill never stalled on zero credits");
        wait_cycles(300);
        u_spill.drain_mode = 0;
      end
    join

    // cut in mid-spill
    $display("NOTE link: cut in mid-spill at cycle %0d", cycle);
    u_spill.depth = 2;
    u_spill.drain_mode = 2;
    reset_between_cases();
    reg_write(REG_FILL_DEPTH, 32'd4);
    cycle_fill_link();
    u_fill.depth_limit = 4;
    b_open(9, 1'b0, 0, 3072);
    b_fill(9, 2500, header);
    b_spill(9);
    waited = 0;
    while (!(u_spill.left > 0 && u_spill.credits == 0 && u_spill.next > u_spill.start) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000) report_progress("link: spill never stalled before the cut");
    u_spill.peer = 1'b0;
    wait_cycles(100);
    reg_read(REG_STATUS, status);
    if (status[1] !== 1'b0) fail("link: STATUS shows the spill link up while the memory side is down");
    u_spill.drain_mode = 0;
    u_spill.peer = 1'b1;
    wait_until_done(5000, "link: spill after the cut");
    if (u_spill.restarts != 1) fail($sformatf("link: %0d spill restarts, expected 1", u_spill.restarts));
    reg_read(REG_STATUS, status);
    if (status[2:1] !== 2'b11) fail($sformatf("link: STATUS %h, expected both links up", status));

    // cut in mid-fill, the COMBINE that follows is dropped, then a complete FILL
    $display("NOTE link: cut in mid-fill at cycle %0d", cycle);
    b_open(10, 1'b0, 4, 3072);
    b_fill(10, 3072, header);
    u_fill.stop_at = header + 6;
    waited = 0;
    while (!(u_fill.next == header + 6 && u_fill.credits == 4) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000) report_progress("link: the FILL never took the first beats");
    u_fill.peer = 1'b0;
    wait_cycles(100);
    reg_read(REG_STATUS, status);
    if (status[2] !== 1'b0) fail("link: STATUS shows the fill link up while the memory side is down");
    u_fill.peer = 1'b1;
    u_fill.stop_at = 4096;
    if (u_fill.cuts != 1) fail($sformatf("link: %0d fill transfers cut, expected 1", u_fill.cuts));
    cb_invalid[10] = 1'b1;
    expected_error[ERR_FILL_CUT] = 1'b1;
    b_combine(10, 1024);
    wait_until_done(5000, "link: COMBINE after the cut");
    wait_idle("link: after the cut");
    reg_expect(REG_ERROR, expected_error, "link: ERROR after the cut FILL and its COMBINE");
    reg_expect(REG_ERROR_CB, 32'd10, "link: ERROR_CB after the cut FILL and its COMBINE");
    b_fill(10, 2000, header);
    b_combine(10, 1024);
    b_spill(10);
    b_open(11, 1'b1, 8, 2048);
    b_transmit(11, 2048);
    b_spill(11);
    b_release(11);
    b_open(11, 1'b1, 12, 2048);
    b_fill(11, 0, header);
    b_transmit(11, 1536);
    wait_until_done(8000, "link: after the complete FILL");

    // link-down after the last beat of a SPILL but before its credits are back
    $display("NOTE link: link-down before the credits of a complete spill are back at cycle %0d", cycle);
    u_spill.depth = 8;
    u_spill.drain_mode = 2;
    u_spill.peer = 1'b0;
    wait_cycles(20);
    u_spill.peer = 1'b1;
    wait_cycles(10);
    restarts = u_spill.restarts;
    b_open(12, 1'b1, 16, 1024);
    b_spill(12);
    waited = 0;
    while (!(u_spill.next == u_spill.count && u_spill.left == 0) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000) report_progress("link: the short spill never arrived");
    wait_cycles(20);
    u_spill.peer = 1'b0;
    wait_cycles(40);
    u_spill.drain_mode = 0;
    u_spill.peer = 1'b1;
    wait_until_done(3000, "link: spill sent again");
    if (u_spill.restarts != restarts + 1)
      fail("link: a spill whose credits were not back was not sent again after the link-down");

    // link-down around the return of a spill's last credit
    // The block must send the spill again when, and only when, the receiver still counts it
    // as unsettled.
    $display("NOTE link: link-down as the last spill credit comes back at cycle %0d", cycle);
    restarts = u_spill.restarts;
    for (int offset = 0; offset < 4; offset++) begin
      u_spill.drain_mode = 2;
      b_spill(12);
      waited = 0;
      while (!(u_spill.next == u_spill.count && u_spill.left == 0) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 3000) report_progress("link: a short spill never arrived");
      u_spill.drain_mode = 0;
      waited = 0;
      while (u_spill.occupancy > 2 && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      repeat (offset) @(posedge clk);
      u_spill.peer = 1'b0;
      wait_cycles(20);
      u_spill.peer = 1'b1;
      wait_until_done(3000, "link: spill around its last credit");
    end
    // the sweep must see both outcomes, or it no longer straddles the last credit
    if (u_spill.restarts - restarts < 1 || u_spill.restarts - restarts > 3)
      fail($sformatf("link: %0d of 4 spills sent again around their last credit, expected 1 to 3",
                     u_spill.restarts - restarts));
    $display("NOTE link: %0d of 4 spills sent again around their last credit", u_spill.restarts - restarts);

    // fill-link cut while a FILL discards a transfer of another codeblock
    $display("NOTE link: cut while a foreign fill transfer is discarded at cycle %0d", cycle);
    b_open(13, 1'b0, 20, 3072);
    b_fill(13, 600, header);
    b_combine(13, 1024);
    b_spill(13);
    wait_until_done(5000, "link: codeblock 13 before the foreign transfer");
    u_desc.push(plain_descriptor(OP_FILL, 13));
    expected_done++;
    expected_error[ERR_FILL_HDR] = 1'b1;
    header = u_fill.count;
    foreign = link_header(13, 300);
    foreign[7:0] = 8'd14;
    u_fill.push(foreign);
    for (int j = 0; j < words_of(13) / 2; j++) u_fill.push({random_word(), random_word()});
    u_fill.stop_at = header + 10;
    waited = 0;
    while (u_fill.next != header + 10 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000) report_progress("link: the foreign transfer never started");
    wait_cycles(20);
    u_fill.peer = 1'b0;
    wait_cycles(30);
    u_fill.peer = 1'b1;
    u_fill.stop_at = 4096;
    wait_idle("link: after the cut foreign transfer");
    reg_expect(REG_ERROR_CB, 32'd13, "link: ERROR_CB after the cut foreign transfer");
    b_spill(13);
    b_fill(13, 2500, header);
    b_combine(13, 2048);
    b_spill(13);
    wait_until_done(8000, "link: FILL after the cut foreign transfer");

    // a FILL whose transfer comes only once a later SPILL of another codeblock has started
    $display("NOTE link: FILL transfer held back behind a SPILL at cycle %0d", cycle);
    b_open(15, 1'b0, 24, 3072);
    u_fill.stop_at = u_fill.count;
    b_fill(15, 1800, header);
    spill_before = u_spill.count;
    b_spill(13);
    waited = 0;
    while (u_spill.next <= spill_before && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000) report_progress("link: the SPILL behind the held FILL never started");
    u_fill.stop_at = 4096;
    b_combine(15, 1024);
    b_spill(15);
    wait_until_done(8000, "link: FILL held back behind a SPILL");

    // FILLs two at a time, so that the descriptor unit's queue of fill jobs holds two. A
    // single FILL between the pairs moves the older of a pair to every place of the queue.
    $display("NOTE link: FILLs two at a time at cycle %0d", cycle);
    b_open(16, 1'b0, 30, 640);
    b_open(17, 1'b0, 31, 640);
    for (int round = 0; round < 9; round++) begin
      u_fill.stop_at = u_fill.count;
      b_fill(16, 100 + 50 * round, header);
      if (round != 4) b_fill(17, 600 - 50 * round, header);
      wait_cycles(100);
      u_fill.stop_at = 4096;
      wait_until_done(3000, "link: FILLs two at a time");
    end
    b_combine(16, 64);
    b_spill(16);
    b_spill(17);
    wait_until_done(3000, "link: codeblocks after the FILLs two at a time");
    check_end("link: bench-built cuts");
  endtask

  // CORE RESET
  function automatic bit all_mid_packet();
    return u_dm.in_packet && u_enc.in_packet && u_dec.in_packet && u_mod.in_packet && u_spill.left > 0 &&
           u_spill.next > u_spill.start && u_fill.left > 0;
  endfunction

  task automatic run_core_reset();
    int header;
    int waited;
    int unsigned released;
    logic [31:0] value;
    bit error;
    bit ok;
    run_start();
    reg_write(REG_SCRATCH, 32'h5eed_0001);
    reg_write(REG_FILL_DEPTH, 32'd7);

    // traffic on every stream
    u_spill.depth = 2;
    u_spill.drain_mode = 2;
    b_open(1, 1'b1, 40, 3072);
    b_open(2, 1'b0, 44, 3072);
    b_open(3, 1'b0, 48, 3072);
    b_open(4, 1'b0, 52, 3072);
    b_spill(2);
    b_fill(3, 1000, header);
    u_fill.stop_at = header + 6;
    for (int i = 0; i < 8; i++) b_transmit(1, 3072);
    for (int i = 0; i < 4; i++) b_combine(4, 3072);
    b_open(5, 1'b1, 56, 3072);
    u_enc.stop_at = u_enc.count - 12;
    waited = 0;
    while (!all_mid_packet() && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 6000) begin
      fail($sformatf("core_reset: streams never all in mid-packet (dm %b enc %b dec %b mod %b spill %0d fill %0d)",
                     u_dm.in_packet, u_enc.in_packet, u_dec.in_packet, u_mod.in_packet, u_spill.left,
                     u_fill.left));
    end
    $display("NOTE core reset at cycle %0d after dm beat %0d, dec beat %0d, mod beat %0d, spill beat %0d",
             cycle, u_dm.next, u_dec.next, u_mod.next, u_spill.next);

    // reset in mid-traffic
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reg_expect(REG_ID, ID_VALUE, "core_reset: ID during the reset");
    reg_expect_error(1'b0, REG_STATUS, 32'h0, "core_reset: STATUS during the reset");
    reg_expect_error(1'b1, REG_SCRATCH, 32'h0bad_0001, "core_reset: SCRATCH write during the reset");
    reg_expect_error(1'b0, REG_SCRATCH, 32'h0, "core_reset: SCRATCH read during the reset");

    // the partners go on with the packets in flight, then the new case
    u_desc.clear();
    u_dm.keep_current_packet();
    u_enc.keep_current_packet();
    u_fill.drop_queued();
    if (u_fill.left != 0) fail("core_reset: the fill transfer in flight was not cut by fill_up");
    u_dec.restart();
    u_mod.restart();
    u_spill.restart();
    u_spill.drain_mode = 0;
    u_spill.depth = 16;
    u_fill.depth_limit = FILL_DEPTH_MAX;
    model_clear();
    load_case("after_reset", ok);
    if (!ok) return;
    core_reset_release();
    released = cycle;

    // first access after the release: it completes, and SCRATCH is back at 0
    apb_access(1'b0, REG_SCRATCH, 32'h0, value, error);
    if (value !== 32'h0) fail($sformatf("core_reset: SCRATCH reads %h in the first access after the reset", value));
    wait_streams(20000, "case after_reset");
    check_end("case after_reset");

    // codeblock 4 was open only before the reset, so its COMBINE is rejected and its packet dropped
    u_desc.push(rate_descriptor(OP_COMBINE, 4, 64));
    u_dm.push(1'b1, {8'd4, 1'b1}, '0);
    expected_done++;
    expected_error[ERR_BAD_DESC] = 1'b1;
    wait_streams(3000, "core_reset: COMBINE of a codeblock opened before the reset");
    check_end("core_reset: COMBINE of a codeblock opened before the reset");
    reg_expect(REG_ERROR_CB, 32'd4, "core_reset: ERROR_CB after a COMBINE of a codeblock opened before the reset");
    reg_expect(REG_SCRATCH, 32'h0, "core_reset: SCRATCH after the reset");
    reg_expect(REG_FILL_DEPTH, FILL_DEPTH_MAX, "core_reset: FILL_DEPTH after the reset");

    // the fill link after a reset in mid-fill: a whole FILL, its COMBINE and a SPILL to read it back
    b_open(7, 1'b0, 60, 3072);
    b_fill(7, 1200, header);
    b_combine(7, 1024);
    b_spill(7);
    wait_streams(5000, "core_reset: FILL after the reset");
    check_end("core_reset: FILL after the reset");
    $display("NOTE desc_ready rose %0d cycles after the release", first_ready_cycle - released);
  endtask

  // APB RESET
  bit traffic_stop;
  logic [31:0] background_data;
  bit background_error;
  int background_status;

  bit background_busy;

  task automatic background_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    background_busy = 1'b1;
    fork
      begin
        u_apb.access(write, address, data, background_data, background_error, background_status);
        background_busy = 1'b0;
      end
    join_none
  endtask

  task automatic apb_reset_pulse();
    presetn = 1'b0;
    #(43.0);
    @(posedge pclk);
    #(4.1);
    presetn = 1'b1;
  endtask

  task automatic traffic_while_busy();
    while (!traffic_stop) begin
      if (u_desc.count - u_desc.next < 4) begin
        b_combine(20, 3072);
        b_transmit(21, 3072);
        b_combine(22, 3072);
      end
      @(posedge clk);
    end
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    logic [31:0] first_value;
    bit error;
    run_start();
    set_stalls(30);
    b_open(20, 1'b0, 0, 3072);
    b_open(21, 1'b1, 4, 3072);
    b_open(22, 1'b0, 8, 3072);
    traffic_stop = 1'b0;
    fork
      traffic_while_busy();
      begin
        reg_write(REG_SCRATCH, 32'h5ca7_c40e);
        reg_write(REG_FILL_DEPTH, 32'd5);
        reg_expect(REG_SCRATCH, 32'h5ca7_c40e, "apb_reset: SCRATCH");

        // reset with the bus idle
        @(posedge pclk);
        #(2.3);
        apb_reset_pulse();
        reg_expect(REG_SCRATCH, 32'h5ca7_c40e, "apb_reset: SCRATCH in the first access after an idle reset");
        reg_expect(REG_FILL_DEPTH, 32'd5, "apb_reset: FILL_DEPTH after an idle reset");

        // reset in the setup phase of a write
        background_access(1'b1, REG_SCRATCH, 32'hbad0_0001);
        @(posedge apb_psel);
        #(2.0);
        apb_reset_pulse();
        wait (!background_busy);
        if (background_status != 1) fail("apb_reset: the write cut in its setup phase was not abandoned");
        reg_expect(REG_SCRATCH, 32'h5ca7_c40e, "apb_reset: SCRATCH in the first access after a reset in a setup phase");
        wait_cycles(1500);
        reg_expect(REG_SCRATCH, 32'h5ca7_c40e, "apb_reset: SCRATCH long after a reset in a setup phase");

        // reset in the access phase of a write
        background_access(1'b1, REG_SCRATCH, 32'hbad0_0002);
        @(posedge apb_penable);
        #(2.0);
        if (apb_pready === 1'b1) fail("apb_reset: the write completed before the reset could cut it");
        apb_reset_pulse();
        wait (!background_busy);
        if (background_status != 1) fail("apb_reset: the write cut in its access phase was not abandoned");
        reg_read(REG_SCRATCH, first_value);
        if (first_value !== 32'h5ca7_c40e && first_value !== 32'hbad0_0002)
          fail($sformatf("apb_reset: SCRATCH reads %h after a reset in an access phase", first_value));
        wait_cycles(1500);
        reg_expect(REG_SCRATCH, first_value, "apb_reset: SCRATCH long after a reset in an access phase");
        reg_expect(REG_FILL_DEPTH, 32'd5, "apb_reset: FILL_DEPTH after a reset in an access phase");

        // reset in a read
        background_access(1'b0, REG_DONE_COUNT, 32'h0);
        @(posedge apb_penable);
        #(1.0);
        apb_reset_pulse();
        wait (!background_busy);
        if (background_status != 1) fail("apb_reset: the read cut in its access phase was not abandoned");
        reg_expect(REG_ID, ID_VALUE, "apb_reset: ID after a reset in a read");
        reg_write(REG_SCRATCH, 32'h0123_4567);
        reg_expect(REG_SCRATCH, 32'h0123_4567, "apb_reset: SCRATCH written after the resets");
        traffic_stop = 1'b1;
      end
    join
    wait_until_done(20000, "apb_reset: core traffic");
    check_end("apb_reset: core traffic");
    reg_expect(REG_FILL_DEPTH, 32'd5, "apb_reset: FILL_DEPTH at the end");

    // core reset while an access waits
    background_access(1'b0, REG_SCRATCH, 32'h0);
    @(posedge apb_psel);
    #(1.0);
    rst_n = 1'b0;
    wait (!background_busy);
    if (background_status != 0) fail("apb_reset: the access cut by a core reset never completed");
    else if (!background_error || background_data !== 32'h0)
      fail($sformatf("apb_reset: access cut by a core reset ended with pslverr %b data %h",
                     background_error, background_data));
    wait_cycles(50);
    core_reset_release();
    wait_cycles(400);
    reg_expect(REG_SCRATCH, 32'h0, "apb_reset: SCRATCH after the core reset");
    reg_expect(REG_FILL_DEPTH, FILL_DEPTH_MAX, "apb_reset: FILL_DEPTH after the core reset");

    // A short core reset just after a write has reached the core. The core leaves the reset
    // while the APB side still holds its request, which must not be performed a second time.
    background_access(1'b1, REG_SCRATCH, 32'hbad0_0003);
    @(posedge apb_penable);
    @(posedge pclk);
    #(4.0);
    rst_n = 1'b0;
    core_reset_release();
    wait (!background_busy);
    if (background_status != 0) fail("apb_reset: the write cut by a short core reset never completed");
    else if (!background_error)
      fail("apb_reset: the write cut by a short core reset ended without pslverr");
    wait_cycles(400);
    reg_expect(REG_SCRATCH, 32'h0, "apb_reset: SCRATCH after a short core reset behind a write");
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] patterns [4];
    int header;
    run_start();
    reg_expect(REG_ID, ID_VALUE, "registers: ID");
    wait_ready(2000, "registers");
    wait_cycles(10);
    reg_expect(REG_STATUS, 32'h0000_0007, "registers: STATUS after reset");
    reg_expect(REG_ERROR, 32'h0, "registers: ERROR after reset");
    reg_expect(REG_ERROR_CB, 32'h0, "registers: ERROR_CB after reset");
    reg_expect(REG_FILL_DEPTH, FILL_DEPTH_MAX, "registers: FILL_DEPTH after reset");
    reg_expect(REG_DONE_COUNT, 32'h0, "registers: DONE_COUNT after reset");
    reg_expect(REG_SCRATCH, 32'h0, "registers: SCRATCH after reset");

    // read-write
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_5a5a, 32'h5a5a_a5a5};
    foreach (patterns[i]) begin
      reg_write(REG_SCRATCH, patterns[i]);
      reg_expect(REG_SCRATCH, patterns[i], "registers: SCRATCH");
    end
    for (int depth = 1; depth <= FILL_DEPTH_MAX; depth++) begin
      reg_write(REG_FILL_DEPTH, depth);
      reg_expect(REG_FILL_DEPTH, depth, "registers: FILL_DEPTH");
    end
    reg_write(REG_FILL_DEPTH, 32'd0);
    reg_expect(REG_FILL_DEPTH, FILL_DEPTH_MAX, "registers: FILL_DEPTH written 0");
    reg_write(REG_FILL_DEPTH, 32'd5);
    reg_write(REG_FILL_DEPTH, FILL_DEPTH_MAX + 1);
    reg_expect(REG_FILL_DEPTH, FILL_DEPTH_MAX, "registers: FILL_DEPTH written one past its largest value");
    reg_write(REG_FILL_DEPTH, 32'd5);
    reg_write(REG_FILL_DEPTH, 32'd17);
    reg_expect(REG_FILL_DEPTH, FILL_DEPTH_MAX, "registers: FILL_DEPTH written 17");
    reg_write(REG_FILL_DEPTH, 32'd31);
    reg_expect(REG_FILL_DEPTH, FILL_DEPTH_MAX, "registers: FILL_DEPTH written 31");
    reg_write(REG_FILL_DEPTH, 32'd6);
    cycle_fill_link();
    expect_fill_credits(6, "registers: FILL_DEPTH 6 after link-up");
    u_fill.depth_limit = 6;

    // read-only and unmapped
    reg_write(REG_SCRATCH, 32'hc0de_0042);
    reg_expect_error(1'b1, REG_ID, 32'h0, "registers: ID is read-only");
    reg_expect_error(1'b1, REG_STATUS, 32'hffff_ffff, "registers: STATUS is read-only");
    reg_expect_error(1'b1, REG_ERROR_CB, 32'hff, "registers: ERROR_CB is read-only");
    reg_expect_error(1'b1, REG_DONE_COUNT, 32'h1234, "registers: DONE_COUNT is read-only");
    reg_expect(REG_ID, ID_VALUE, "registers: ID after a write");
    reg_expect(REG_DONE_COUNT, 32'h0, "registers: DONE_COUNT after a write");
    reg_expect(REG_ERROR_CB, 32'h0, "registers: ERROR_CB after a write");
    reg_expect_error(1'b0, 12'h01C, 32'h0, "registers: unmapped 0x01C");
    reg_expect_error(1'b1, 12'h01C, 32'hffff_ffff, "registers: unmapped 0x01C");
    reg_expect_error(1'b0, 12'h020, 32'h0, "registers: unmapped 0x020");
    reg_expect_error(1'b0, 12'h800, 32'h0, "registers: unmapped 0x800");
    reg_expect_error(1'b1, 12'hFFC, 32'hffff_ffff, "registers: unmapped 0xFFC");
    reg_expect_error(1'b1, 12'h418, 32'hffff_ffff, "registers: unmapped 0x418");
    reg_expect(REG_SCRATCH, 32'hc0de_0042, "registers: SCRATCH after unmapped writes");
    reg_expect(REG_FILL_DEPTH, 32'd6, "registers: FILL_DEPTH after unmapped writes");

    // error bits and write-one-to-clear
    b_open(3, 1'b0, 0, 1024);
    u_desc.push({124'h0, 4'd7} | (128'd9 << 4));
    expected_done++;
    expected_error[ERR_BAD_DESC] = 1'b1;
    wait_until_done(3000, "registers: rejected descriptor");
    wait_idle("registers: rejected descriptor");
    reg_expect(REG_ERROR, 32'h01, "registers: ERROR after a descriptor with op 7");
    reg_expect(REG_ERROR_CB, 32'd9, "registers: ERROR_CB after a descriptor with op 7");
    u_desc.push(rate_descriptor(OP_COMBINE, 3, 64));
    u_dm.push(1'b1, {8'd4, 1'b1}, '0);
    u_dm.push(1'b0, {8'd3, 1'b1}, '0);
    u_dm.push(1'b1, {8'd3, 1'b0}, '0);
    expected_done++;
    cb_furthest[3] = 63;
    b_deliver(3);
    expected_error[ERR_DM_CB] = 1'b1;
    expected_error[ERR_DM_LEN] = 1'b1;
    wait_until_done(3000, "registers: demapper packet errors");
    wait_idle("registers: demapper packet errors");
    reg_expect(REG_ERROR, 32'h07, "registers: ERROR after demapper packet errors");
    reg_expect(REG_ERROR_CB, 32'd3, "registers: ERROR_CB after a long packet");
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'h07, "registers: ERROR after writing 0");
    reg_write(REG_ERROR, 32'h02);
    reg_expect(REG_ERROR, 32'h05, "registers: ERROR after clearing dm_len");
    reg_write(REG_ERROR, 32'hffff_ffff);
    reg_expect(REG_ERROR, 32'h00, "registers: ERROR after clearing all");
    reg_expect(REG_ERROR_CB, 32'd3, "registers: ERROR_CB after clearing ERROR");
    expected_error = 32'h0;

    // STATUS while a transmit OPEN waits for its packet, then with both streams aligned
    b_open(5, 1'b1, 4, 1024);
    u_enc.stop_at = u_enc.count - 3;
    wait_cycles(100);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("registers: STATUS %h shows idle while an OPEN waits", value));
    u_enc.stop_at = 16384;
    b_transmit(5, 1024);
    wait_until_done(3000, "registers: transmit");
    wait_idle("registers: transmit");
    reg_expect(REG_STATUS, 32'h0000_001f, "registers: STATUS with both streams aligned");
    reg_expect(REG_DONE_COUNT, expected_done, "registers: DONE_COUNT");
    check_end("registers");

    // STATUS after first packets of one beat, on codeblocks of Zc 8
    u_fill.depth_limit = FILL_DEPTH_MAX;
    reset_between_cases();
    reg_expect(REG_STATUS, 32'h0000_0007, "registers: STATUS after a core reset");
    b_open(5, 1'b0, 0, 400, 8);
    b_combine_rows(5, 64, 2);
    wait_until_done(3000, "registers: one-beat demapper packet");
    wait_idle("registers: one-beat demapper packet");
    reg_expect(REG_STATUS, 32'h0000_000f, "registers: STATUS after a one-beat demapper packet");
    b_open(6, 1'b1, 1, 128, 8);
    b_transmit(6, 128);
    wait_until_done(3000, "registers: one-beat encoder packet");
    wait_idle("registers: one-beat encoder packet");
    reg_expect(REG_STATUS, 32'h0000_001f, "registers: STATUS after a one-beat encoder packet");
    check_end("registers: one-beat packets");
  endtask

  // RUN SELECTION
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    #(0.01);
    case (test)
      "workload": run_workload();
      "retx": run_retx();
      "txqm": run_txqm();
      "repeat": run_repeat();
      "qmall": run_plain("qmall");
      "order": run_plain("order");
      "link": run_link();
      "errors": run_plain("errors");
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "registers": run_registers();
      default: fail({"unknown test ", test});
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (bench_failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in run %s", bench_failures(), test);
    end
    $finish;
  end

endmodule
