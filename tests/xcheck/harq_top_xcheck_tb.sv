// Four-state testbench of the top netlist from an unknown start through two resets, APB accesses and a few descriptors.
module harq_top_xcheck_tb;
  import harq_pkg::*;
  import xcheck_control::*;

  localparam real PERIOD_NS = 0.6896;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int UNKNOWN_CYCLES = 4;   // before the reset
  localparam int RESET_CYCLES = 120;   // long enough for the APB side's synchronizer
  localparam int DRAIN_CYCLES = 3000;
  localparam int READY_CYCLES = 2000;  // context initialisation takes about 260
  // The output gates take rst_n at once, so the first edge in reset already shows them.
  localparam int ACT_EDGES = 1;

  // CODEBLOCKS
  // Codeblock 3 is a receive codeblock of BG2 with Zc 16 and no fillers, codeblock 4 a
  // transmit codeblock of the same size on other rows.
  localparam int ZC = 16;
  localparam int NCB = 50 * ZC;
  localparam int RX_CB = 3;
  localparam int TX_CB = 4;
  localparam int E = 256;
  localparam int QM = 2;
  localparam int DM_BEATS = E / DM_LLRS;
  localparam int ENC_BEATS = (NCB + WORD_W - 1) / WORD_W;
  localparam int MOD_BEATS = E / WORD_W;
  localparam int SPILL_WORDS = (NCB + 31) / 32;
  localparam int SPILL_BEATS = 1 + (SPILL_WORDS + 1) / 2;
  localparam int SPILL_DEPTH = 4;      // credits of the memory-side spill receiver

  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(APB_PERIOD_NS / 3);
    forever #(APB_PERIOD_NS / 2) pclk = ~pclk;
  end

  // DUT
  // Every input starts unknown. Data inputs stay unknown except where a request needs them.
  logic rst_n = 1'bx;
  logic presetn = 1'bx;
  logic [DM_LLRS*LLR_W-1:0] dm_tdata = 'x;
  logic dm_tvalid = 1'bx;
  logic dm_tready;
  logic dm_tlast = 1'bx;
  logic [USER_W-1:0] dm_tuser = 'x;
  logic [DM_LLRS*LLR_W-1:0] dec_tdata;
  logic dec_tvalid;
  logic dec_tready = 1'bx;
  logic dec_tlast;
  logic [USER_W-1:0] dec_tuser;
  logic [WORD_W-1:0] enc_tdata = 'x;
  logic enc_tvalid = 1'bx;
  logic enc_tready;
  logic enc_tlast = 1'bx;
  logic [USER_W-1:0] enc_tuser = 'x;
  logic [WORD_W-1:0] mod_tdata;
  logic mod_tvalid;
  logic mod_tready = 1'bx;
  logic mod_tlast;
  logic [USER_W-1:0] mod_tuser;
  logic [127:0] desc_data = 'x;
  logic desc_valid = 1'bx;
  logic desc_ready;
  logic [2*WORD_W-1:0] spill_data;
  logic spill_valid;
  logic spill_credit = 1'bx;
  logic spill_up;
  logic spill_peer_up = 1'bx;
  logic [2*WORD_W-1:0] fill_data = 'x;
  logic fill_valid = 1'bx;
  logic fill_credit;
  logic fill_up;
  logic fill_peer_up = 1'bx;
  logic apb_psel = 1'bx;
  logic apb_penable = 1'bx;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [40:0] scan_in = 'x;
  logic [40:0] scan_out;
  logic [CONTROL_BITS-1:0] control;
  logic [SIDEBAND_BITS-1:0] sideband;
  logic [SIDEBAND_BITS-1:0] sideband_valid;

  xcheck_dut dut (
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
    .scan_out(scan_out),
    .control(control),
    .sideband(sideband),
    .sideband_valid(sideband_valid)
  );

  // CHECKS
  // Outputs are sampled at the falling edge of clk, half a cycle after the core registers
  // behind them. Every control bit must be known from the first edge of the first reset, and
  // a sideband bit in every cycle with its valid high.
  int edges = 0;
  int reset_edge = -1;
  int last_unknown = -1;
  int failures = 0;
  int unknown_edges [CONTROL_BITS];
  int last_unknown_edge [CONTROL_BITS];
  int sideband_failures [SIDEBAND_BITS];
  int dec_beats;
  int dec_packets;
  int mod_beats;
  int mod_packets;
  int spill_beats;
  int fill_credits;
  int unknown_data [3];

  always @(posedge clk)
    edges++;

  always @(negedge clk) begin
    if (reset_edge >= 0 && edges >= reset_edge) begin
      if ($isunknown(control))
        last_unknown = edges;
      if (edges >= reset_edge + ACT_EDGES - 1) begin
        for (int index = 0; index < CONTROL_BITS; index++) begin
          if ($isunknown(control[index])) begin
            failures++;
            if (unknown_edges[index] == 0)
              $display("FAIL edge %0d: %s is %b", edges, CONTROL_NAMES[index], control[index]);
            unknown_edges[index]++;
            last_unknown_edge[index] = edges;
          end
        end
        for (int index = 0; index < SIDEBAND_BITS; index++) begin
          if (sideband_valid[index] === 1'b1 && $isunknown(sideband[index])) begin
            failures++;
            if (sideband_failures[index] == 0)
              $display("FAIL edge %0d: %s is %b with its valid high", edges, SIDEBAND_NAMES[index], sideband[index]);
            sideband_failures[index]++;
          end
        end
      end
      dec_beats += int'(dec_tvalid === 1'b1 && dec_tready === 1'b1);
      dec_packets += int'(dec_tvalid === 1'b1 && dec_tready === 1'b1 && dec_tlast === 1'b1);
      mod_beats += int'(mod_tvalid === 1'b1 && mod_tready === 1'b1);
      mod_packets += int'(mod_tvalid === 1'b1 && mod_tready === 1'b1 && mod_tlast === 1'b1);
      spill_beats += int'(spill_valid === 1'b1);
      fill_credits += int'(fill_credit === 1'b1);
      unknown_data[0] += int'(dec_tvalid === 1'b1 && $isunknown(dec_tdata));
      unknown_data[1] += int'(mod_tvalid === 1'b1 && $isunknown(mod_tdata));
      unknown_data[2] += int'(spill_valid === 1'b1 && $isunknown(spill_data));
    end
  end

  // The handshake outputs must fall with rst_n itself, before any clk edge.
  task automatic check_at_reset();
    #(PERIOD_NS / 10);
    for (int index = 0; index < CONTROL_BITS; index++) begin
      if ($isunknown(control[index])) begin
        failures++;
        $display("FAIL rst_n fall after edge %0d: %s is %b", edges, CONTROL_NAMES[index], control[index]);
      end
    end
  endtask

  task automatic report_unknown();
    for (int index = 0; index < CONTROL_BITS; index++)
      if (unknown_edges[index] != 0)
        $display("control: %s unknown at %0d edges, the last at edge %0d", CONTROL_NAMES[index],
                 unknown_edges[index], last_unknown_edge[index]);
    for (int index = 0; index < SIDEBAND_BITS; index++)
      if (sideband_failures[index] != 0)
        $display("control: %s unknown with its valid high at %0d edges", SIDEBAND_NAMES[index],
                 sideband_failures[index]);
  endtask

  // SPILL RECEIVER
  // Grants its depth in consecutive cycles once both sides are up, then one credit two
  // cycles after each beat. Everything is dropped while our side is down.
  int spill_grants = 0;
  logic [1:0] spill_returns = '0;

  always @(negedge clk) begin
    if (spill_peer_up !== 1'b1 || spill_up !== 1'b1) begin
      spill_grants = 0;
      spill_returns = '0;
      spill_credit = $isunknown(spill_peer_up) ? 1'bx : 1'b0;
    end else if (spill_grants < SPILL_DEPTH) begin
      spill_credit = 1'b1;
      spill_grants++;
    end else begin
      spill_credit = spill_returns[1];
      spill_returns = {spill_returns[0], spill_valid === 1'b1};
    end
  end

  // STIMULUS
  task automatic idle_streams();
    dm_tvalid = 1'b0;
    dm_tlast = 1'b0;
    dm_tuser = 'x;
    dm_tdata = 'x;
    enc_tvalid = 1'b0;
    enc_tlast = 1'b0;
    enc_tuser = 'x;
    enc_tdata = 'x;
    desc_valid = 1'b0;
    desc_data = 'x;
    fill_valid = 1'b0;
    fill_data = 'x;
  endtask

  task automatic idle_apb();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // Both resets fall together on the first reset; later ones are core resets alone.
  task automatic reset(int cycles, bit with_apb);
    rst_n = 1'b0;
    if (with_apb)
      presetn = 1'b0;
    idle_streams();
    spill_peer_up = 1'b0;
    fill_peer_up = 1'b0;
    dec_tready = 1'b1;
    mod_tready = 1'b1;
    if (with_apb)
      idle_apb();
    if (reset_edge < 0)
      reset_edge = edges + 1;
    check_at_reset();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    if (with_apb)
      presetn = 1'b1;
  endtask

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waited < 50) begin
      @(negedge pclk);
      waited++;
    end
    $display("apb %s %h: pready %b, pslverr %b, prdata %h", write ? "write" : "read", address, apb_pready,
             apb_pslverr, apb_prdata);
    if (apb_pready !== 1'b1) begin
      $display("FAIL apb access to %h not answered", address);
      failures++;
    end else if (!write && $isunknown(apb_prdata)) begin
      $display("FAIL apb read of %h returned unknown data", address);
      failures++;
    end
    idle_apb();
  endtask

  task automatic send_descriptor(logic [127:0] data);
    int waited = 0;
    desc_data = data;
    desc_valid = 1'b1;
    while (desc_ready !== 1'b1 && waited < READY_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data = 'x;
    if (waited >= READY_CYCLES) begin
      $display("FAIL descriptor %h not taken", data);
      failures++;
    end
  endtask

  // The LLRs and coded bits are unknown, so every delivered and sent word is unknown too.
  task automatic send_demapper(int beats);
    for (int beat = 0; beat < beats; beat++) begin
      int waited = 0;
      dm_tvalid = 1'b1;
      dm_tdata = 'x;
      dm_tuser = {8'(RX_CB), beat == 0};
      dm_tlast = beat == beats - 1;
      while (dm_tready !== 1'b1 && waited < READY_CYCLES) begin
        @(negedge clk);
        waited++;
      end
      @(negedge clk);
    end
    dm_tvalid = 1'b0;
    dm_tlast = 1'b0;
    dm_tuser = 'x;
  endtask

  task automatic send_encoder(int beats);
    for (int beat = 0; beat < beats; beat++) begin
      int waited = 0;
      enc_tvalid = 1'b1;
      enc_tdata = 'x;
      enc_tuser = {8'(TX_CB), beat == 0};
      enc_tlast = beat == beats - 1;
      while (enc_tready !== 1'b1 && waited < READY_CYCLES) begin
        @(negedge clk);
        waited++;
      end
      @(negedge clk);
    end
    enc_tvalid = 1'b0;
    enc_tlast = 1'b0;
    enc_tuser = 'x;
  endtask

  // OPEN of both codeblocks, a COMBINE, a TRANSMIT and a SPILL, with both links up.
  task automatic send_requests();
    wait_ready();
    spill_peer_up = 1'b1;
    fill_peer_up = 1'b1;
    fork
      begin
        send_descriptor({68'd0, 14'd0, 1'b1, 9'(ZC), 15'(NCB), 8'd5, 1'b0, 8'(RX_CB), OP_OPEN});
        send_descriptor({68'd0, 14'd0, 1'b1, 9'(ZC), 15'(NCB), 8'd40, 1'b1, 8'(TX_CB), OP_OPEN});
        send_descriptor({92'd0, 4'(QM), 18'(E), 2'd0, 8'(RX_CB), OP_COMBINE});
        send_descriptor({92'd0, 4'(QM), 18'(E), 2'd0, 8'(TX_CB), OP_TRANSMIT});
        send_descriptor({116'd0, 8'(RX_CB), OP_SPILL});
      end
      send_demapper(DM_BEATS);
      send_encoder(ENC_BEATS);
    join
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (desc_ready !== 1'b1 && waited < READY_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    $display("reset: desc_ready after %0d cycles", waited);
  endtask

  task automatic clear_counts();
    dec_beats = 0;
    dec_packets = 0;
    mod_beats = 0;
    mod_packets = 0;
    spill_beats = 0;
    fill_credits = 0;
    unknown_data = '{0, 0, 0};
  endtask

  task automatic report_requests(string label);
    $display("requests %s: %0d decoder beats in %0d packets, %0d modulator beats in %0d packets, %0d spill beats, %0d fill credits, unknown data in %0d, %0d and %0d beats",
             label, dec_beats, dec_packets, mod_beats, mod_packets, spill_beats, fill_credits, unknown_data[0],
             unknown_data[1], unknown_data[2]);
  endtask

  task automatic check_requests(string label);
    report_requests(label);
    if (dec_beats != DM_BEATS || dec_packets != 1 || mod_beats != MOD_BEATS || mod_packets != 1 ||
        spill_beats != SPILL_BEATS || fill_credits != 8) begin
      $display("FAIL the requests %s did not all finish", label);
      failures++;
    end
    clear_counts();
  endtask

  initial begin
    idle_apb();
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    repeat (UNKNOWN_CYCLES) @(negedge clk);
    clear_counts();
    reset(RESET_CYCLES, 1'b1);
    apb_access(1'b0, 12'h000, 'x);
    apb_access(1'b1, 12'h018, 32'h5a5a_0f0f);
    apb_access(1'b0, 12'h018, 'x);
    send_requests();
    repeat (DRAIN_CYCLES) @(negedge clk);
    apb_access(1'b0, 12'h014, 'x);
    check_requests("after the first reset");

    // A core reset alone in the first decoder packet of the same requests, then an APB access
    // and the requests again.
    fork
      send_requests();
    join_none
    wait (dec_beats > 0);
    @(negedge clk);
    disable fork;
    reset(RESET_CYCLES, 1'b0);
    report_requests("cut by the core reset");
    clear_counts();
    apb_access(1'b0, 12'h018, 'x);
    send_requests();
    repeat (DRAIN_CYCLES) @(negedge clk);
    apb_access(1'b0, 12'h014, 'x);
    check_requests("after the core reset in mid-traffic");

    // REPORT
    report_unknown();
    $display("reset: first edge with rst_n low %0d, control outputs known from edge %0d",
             reset_edge, last_unknown + 1);
    $display("control: %0d failures after the reset acted", failures);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #(PERIOD_NS * (UNKNOWN_CYCLES + 2 * (RESET_CYCLES + 2 * READY_CYCLES + DRAIN_CYCLES) + 3000));
    $display("FAIL watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
