// Smoke bench of the top: reset outputs, ID, a COMBINE and its delivery, COMBINEs whose rows meet in one bank, and a core reset in a TRANSMIT.
`timescale 1ns / 1ps

module top_smoke_tb;
  import harq_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int errors = 0;
  int seed = 1;
  longint cycle = 0;

  always #0.3448 clk = ~clk;
  always #5 pclk = ~pclk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================================
  // DUT
  // ==========================================================================================

  logic [DM_LLRS*LLR_W-1:0] dm_tdata = '0;
  logic dm_tvalid = 1'b0;
  logic dm_tready;
  logic dm_tlast = 1'b0;
  logic [USER_W-1:0] dm_tuser = '0;
  logic [DM_LLRS*LLR_W-1:0] dec_tdata;
  logic dec_tvalid;
  logic dec_tready = 1'b1;
  logic dec_tlast;
  logic [USER_W-1:0] dec_tuser;
  logic [WORD_W-1:0] enc_tdata = '0;
  logic enc_tvalid = 1'b0;
  logic enc_tready;
  logic enc_tlast = 1'b0;
  logic [USER_W-1:0] enc_tuser = '0;
  logic [WORD_W-1:0] mod_tdata;
  logic mod_tvalid;
  logic mod_tready = 1'b1;
  logic mod_tlast;
  logic [USER_W-1:0] mod_tuser;
  logic [127:0] desc_data = '0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [2*WORD_W-1:0] spill_data;
  logic spill_valid;
  logic spill_credit = 1'b0;
  logic spill_up;
  logic spill_peer_up = 1'b0;
  logic [2*WORD_W-1:0] fill_data = '0;
  logic fill_valid = 1'b0;
  logic fill_credit;
  logic fill_up;
  logic fill_peer_up = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [40:0] scan_in = '0;
  logic [40:0] scan_out;

  harq_top dut (.*);

  // ==========================================================================================
  // CHECKS
  // ==========================================================================================

  task automatic check(bit condition, string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  logic [6:0] handshake_outputs;

  assign handshake_outputs = {dm_tready, dec_tvalid, enc_tready, mod_tvalid, desc_ready, spill_valid, fill_credit};

  // Every ready, valid, credit and up output is low in a core reset, from its start.
  always @(negedge rst_n) begin
    #0.01;
    check(handshake_outputs == '0 && !spill_up && !fill_up, "handshake output high at the start of a core reset");
  end

  always @(posedge clk)
    if (!rst_n)
      check(handshake_outputs == '0 && !spill_up && !fill_up, "handshake output high in a core reset");

  // ==========================================================================================
  // APB
  // ==========================================================================================

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata, output bit err);
    int n = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready && n < 50) begin
      @(negedge pclk);
      n++;
    end
    check(apb_pready, $sformatf("APB read of %h not answered", addr));
    rdata = apb_prdata;
    err = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================================
  // STIMULUS
  // ==========================================================================================

  localparam int CB = 3;
  localparam int BASE = 5;
  localparam int ZC = 16;
  localparam int NCB = 50 * ZC;             // BG2, full buffer
  localparam int E = 256;
  localparam int QM = 2;

  localparam int ALIGNED_CB = 7;
  localparam int ALIGNED_BASE = 20;
  localparam int ALIGNED_ROWS = 9;
  localparam int ALIGNED_ZC = 128;
  localparam int ALIGNED_NCB = 66 * ALIGNED_ZC;   // BG1, fe 2560, no fillers
  localparam int ALIGNED_QM [3] = '{2, 4, 8};
  localparam int ALIGNED_WARMUP = 16;       // beats before the rate is measured, past the job's start

  localparam int TX_CB = 12;
  localparam int TX_BASE = 100;
  localparam int TX_ZC = 128;
  localparam int TX_NCB = 66 * TX_ZC;       // BG1, fe 2560, no fillers
  localparam int TX_BEATS = TX_NCB / WORD_W;
  localparam int STALL_E = 8192;            // more than the pool and row stores hold
  localparam int STALL_QM = 2;
  localparam int STALL_TAKEN = 8;           // modulator beats taken before the stall
  localparam int AFTER_E = 4096;
  localparam int AFTER_QM = 4;

  logic signed [LLR_W-1:0] llr [E];
  logic signed [LLR_W-1:0] delivered [$];
  int packets = 0;
  int sink_cb = CB;
  bit first_seen = 1'b0;

  task automatic send_descriptor(logic [127:0] data);
    int n = 0;
    @(negedge clk);
    desc_data = data;
    desc_valid = 1'b1;
    while (!desc_ready && n < 2000) begin
      @(negedge clk);
      n++;
    end
    check(desc_ready, "descriptor not taken");
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  // DECODER SINK
  always @(posedge clk)
    if (dec_tvalid && dec_tready) begin
      check(dec_tuser[8:1] == sink_cb, $sformatf("decoder beat of codeblock %0d", dec_tuser[8:1]));
      check(dec_tuser[0] == (delivered.size() == 0 && !first_seen), "first-beat flag");
      first_seen = 1'b1;
      for (int k = 0; k < DM_LLRS; k++)
        delivered.push_back(dec_tdata[LLR_W*k +: LLR_W]);
      if (dec_tlast)
        packets++;
    end

  function automatic int saturate(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // With E/Qm 1024 every row starts on a word of global bank 0 and the rows close their
  // words in the same beats, so each bank in turn takes Qm combines at once. E is below Ncb,
  // so the demapper stream must run at one beat a cycle.
  task automatic combine_aligned(int cb, int qm);
    int e = 1024 * qm;
    int beats = e / DM_LLRS;
    longint start = 0;
    int cycles;
    int n;
    send_descriptor({92'd0, 4'(qm), 18'(e), 2'd0, 8'(cb), OP_COMBINE});
    packets = 0;
    delivered.delete();
    first_seen = 1'b0;
    sink_cb = cb;
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      dm_tvalid = 1'b1;
      for (int k = 0; k < DM_LLRS; k++)
        dm_tdata[LLR_W*k +: LLR_W] = LLR_W'($urandom_range(2)) - 1'b1;
      dm_tuser = {8'(cb), b == 0};
      dm_tlast = b == beats - 1;
      n = 0;
      while (!dm_tready && n < 5000) begin
        @(negedge clk);
        n++;
      end
      check(dm_tready, $sformatf("aligned beat %0d not taken", b));
      if (b == ALIGNED_WARMUP)
        start = cycle;
    end
    cycles = int'(cycle - start) + 1;
    $display("RATE rows aligned on one bank at Qm %0d: demapper beats %0d to %0d in %0d cycles", qm, ALIGNED_WARMUP,
             beats - 1, cycles);
    check(cycles == beats - ALIGNED_WARMUP, $sformatf("rows aligned on one bank at Qm %0d: beats %0d to %0d took %0d cycles",
                                                      qm, ALIGNED_WARMUP, beats - 1, cycles));
    @(negedge clk);
    dm_tvalid = 1'b0;
    dm_tlast = 1'b0;
    n = 0;
    while (packets == 0 && n < 20000) begin
      @(negedge clk);
      n++;
    end
    check(packets == 1 && delivered.size() == e, $sformatf("aligned delivery of %0d LLRs", delivered.size()));
  endtask

  // MODULATOR SINK
  logic [WORD_W-1:0] mod_beats [$];
  logic [USER_W-1:0] mod_users [$];
  bit mod_lasts [$];
  bit [TX_NCB-1:0] tx_bits;

  always @(posedge clk)
    if (mod_tvalid && mod_tready) begin
      mod_beats.push_back(mod_tdata);
      mod_users.push_back(mod_tuser);
      mod_lasts.push_back(mod_tlast);
    end

  // RV 0 and no fillers, so selected bit k is position k.
  function automatic bit sent_bit(int n, int e, int qm);
    return tx_bits[((n % qm) * (e / qm) + n / qm) % TX_NCB];
  endfunction

  task automatic check_mod_beats(int count, int cb, int e, int qm, string what);
    int beats = (e + WORD_W - 1) / WORD_W;
    for (int b = 0; b < count && b < mod_beats.size(); b++) begin
      logic [WORD_W-1:0] expected;
      for (int j = 0; j < WORD_W; j++)
        expected[j] = WORD_W * b + j < e ? sent_bit(WORD_W * b + j, e, qm) : 1'b0;
      check(mod_users[b] == {8'(cb), b == 0}, $sformatf("%s: tuser %h on beat %0d", what, mod_users[b], b));
      check(mod_lasts[b] == (b == beats - 1), $sformatf("%s: tlast on beat %0d", what, b));
      if (mod_beats[b] != expected) begin
        $error("%s: beat %0d is %h, expected %h", what, b, mod_beats[b], expected);
        errors++;
        break;
      end
    end
  endtask

  task automatic open_transmit(int cb);
    int n;
    send_descriptor({68'd0, 14'd0, 1'b0, 9'(TX_ZC), 15'(TX_NCB), 8'(TX_BASE), 1'b1, 8'(cb), OP_OPEN});
    for (int w = 0; w < TX_NCB / 32; w++)
      tx_bits[32 * w +: 32] = $urandom;
    for (int b = 0; b < TX_BEATS; b++) begin
      @(negedge clk);
      enc_tvalid = 1'b1;
      enc_tdata = tx_bits[WORD_W * b +: WORD_W];
      enc_tuser = {8'(cb), b == 0};
      enc_tlast = b == TX_BEATS - 1;
      n = 0;
      while (!enc_tready && n < 2000) begin
        @(negedge clk);
        n++;
      end
      check(enc_tready, $sformatf("encoder beat %0d not taken", b));
    end
    @(negedge clk);
    enc_tvalid = 1'b0;
    enc_tlast = 1'b0;
  endtask

  initial begin
    logic [31:0] rdata;
    bit err;
    int n;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < E; i++)
      llr[i] = LLR_W'($urandom);

    // RESET
    #3;
    check(handshake_outputs == '0 && !spill_up && !fill_up, "handshake output high before the first edge");
    repeat (10) @(negedge clk);
    presetn = 1'b1;
    repeat (3) @(negedge pclk);
    apb_read(12'h000, rdata, err);
    check(!err && rdata == 32'h4851_0001, $sformatf("ID in a core reset: %h", rdata));
    apb_read(12'h004, rdata, err);
    check(err && rdata == 0, "STATUS in a core reset without an error");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge pclk);

    // BRING-UP
    n = 0;
    while (!desc_ready && n < 2000) begin
      @(negedge clk);
      n++;
    end
    check(desc_ready, "desc_ready not up after the reset");
    $display("desc_ready %0d cycles after the reset", n);
    apb_read(12'h000, rdata, err);
    check(!err && rdata == 32'h4851_0001, "ID");
    apb_read(12'h004, rdata, err);
    check(!err && rdata[0], $sformatf("STATUS %h", rdata));

    // OPEN AND COMBINE
    send_descriptor({68'd0, 14'd0, 1'b1, 9'(ZC), 15'(NCB), 8'(BASE), 1'b0, 8'(CB), OP_OPEN});
    send_descriptor({92'd0, 4'(QM), 18'(E), 2'd0, 8'(CB), OP_COMBINE});

    for (int b = 0; b < E / DM_LLRS; b++) begin
      @(negedge clk);
      dm_tvalid = 1'b1;
      for (int k = 0; k < DM_LLRS; k++)
        dm_tdata[LLR_W*k +: LLR_W] = llr[DM_LLRS*b + k];
      dm_tuser = {8'(CB), b == 0};
      dm_tlast = b == E / DM_LLRS - 1;
      n = 0;
      while (!dm_tready && n < 5000) begin
        @(negedge clk);
        n++;
      end
      check(dm_tready, $sformatf("demapper beat %0d not taken", b));
    end
    @(negedge clk);
    dm_tvalid = 1'b0;
    dm_tlast = 1'b0;

    // DELIVERY
    n = 0;
    while (packets == 0 && n < 20000) begin
      @(negedge clk);
      n++;
    end
    check(packets == 1, "no decoder packet");
    check(delivered.size() == E, $sformatf("decoder packet of %0d LLRs", delivered.size()));
    for (int p = 0; p < E && p < delivered.size(); p++) begin
      automatic int source = p < E / QM ? QM * p : QM * (p - E / QM) + 1;
      automatic int expected = saturate(saturate(int'(llr[source]), -16, 15), -8, 7);
      if (int'(delivered[p]) != expected) begin
        $error("position %0d: %0d, expected %0d", p, delivered[p], expected);
        errors++;
        break;
      end
    end

    // ROWS ALIGNED ON ONE BANK
    // The OPENs go first, so that their clears are over before the COMBINEs start.
    foreach (ALIGNED_QM[k])
      send_descriptor({68'd0, 14'd0, 1'b0, 9'(ALIGNED_ZC), 15'(ALIGNED_NCB), 8'(ALIGNED_BASE + ALIGNED_ROWS * k), 1'b0,
                       8'(ALIGNED_CB + k), OP_OPEN});
    repeat (200) @(negedge clk);
    foreach (ALIGNED_QM[k])
      combine_aligned(ALIGNED_CB + k, ALIGNED_QM[k]);

    repeat (50) @(negedge clk);
    apb_read(12'h008, rdata, err);
    check(!err && rdata == 0, $sformatf("ERROR %h", rdata));
    apb_read(12'h014, rdata, err);
    check(!err && rdata == 2 + 2 * $size(ALIGNED_QM), $sformatf("DONE_COUNT %0d", rdata));

    // CORE RESET WITH RUNS QUEUED
    // The modulator stalls in a TRANSMIT, so that the rate matcher's pool fills and runs wait
    // in its run queue when rst_n falls. After the reset a new TRANSMIT must come out whole.
    open_transmit(TX_CB);
    mod_beats.delete();
    mod_users.delete();
    mod_lasts.delete();
    send_descriptor({92'd0, 4'(STALL_QM), 18'(STALL_E), 2'd0, 8'(TX_CB), OP_TRANSMIT});
    n = 0;
    while (mod_beats.size() < STALL_TAKEN && n < 2000) begin
      @(negedge clk);
      n++;
    end
    mod_tready = 1'b0;
    repeat (60) @(negedge clk);
    check(mod_beats.size() == STALL_TAKEN && mod_tvalid, $sformatf("%0d modulator beats before the stall", mod_beats.size()));
    check_mod_beats(STALL_TAKEN, TX_CB, STALL_E, STALL_QM, "before the reset");
    #0.2;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    mod_tready = 1'b1;
    mod_beats.delete();
    mod_users.delete();
    mod_lasts.delete();
    n = 0;
    while (!desc_ready && n < 2000) begin
      @(negedge clk);
      n++;
    end
    check(desc_ready, "desc_ready not up after the reset in a TRANSMIT");
    open_transmit(TX_CB + 1);
    send_descriptor({92'd0, 4'(AFTER_QM), 18'(AFTER_E), 2'd0, 8'(TX_CB + 1), OP_TRANSMIT});
    n = 0;
    while (mod_beats.size() < AFTER_E / WORD_W && n < 2000) begin
      @(negedge clk);
      n++;
    end
    check(mod_beats.size() == AFTER_E / WORD_W, $sformatf("TRANSMIT after the reset: %0d modulator beats", mod_beats.size()));
    check_mod_beats(AFTER_E / WORD_W, TX_CB + 1, AFTER_E, AFTER_QM, "after the reset");
    apb_read(12'h008, rdata, err);
    check(!err && rdata == 0, $sformatf("ERROR %h after the reset", rdata));
    apb_read(12'h014, rdata, err);
    check(!err && rdata == 2, $sformatf("DONE_COUNT %0d after the reset", rdata));
    check(mod_beats.size() == AFTER_E / WORD_W, $sformatf("%0d modulator beats at the end", mod_beats.size()));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
