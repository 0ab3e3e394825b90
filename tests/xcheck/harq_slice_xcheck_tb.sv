// Four-state testbench of the slice netlist from an unknown start through two resets and a few requests.
module harq_slice_xcheck_tb;
  import harq_pkg::*;
  import xcheck_control::*;

  localparam real PERIOD_NS = 0.6896;
  localparam int UNKNOWN_CYCLES = 4;  // before the reset
  localparam int RESET_CYCLES = 16;
  localparam int CLOSED_CYCLES = 16;  // the band's port stays closed after a reset
  localparam int DRAIN_CYCLES = 300;
  // The slice registers rst_n once, and its registers take that copy at the next edge.
  localparam int ACT_EDGES = 2;

  logic clk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  // DUT
  // The band's valid registers are reset with the slice's rst_n; its data registers are not,
  // so every data input stays unknown except where a request needs it.
  logic rst_n = 1'bx;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;
  logic cmb_valid = 1'bx;
  logic [ADDR_W-1:0] cmb_addr = 'x;
  logic [1:0] cmb_slot = 'x;
  logic [CMB_W-1:0] cmb_data = 'x;
  logic cmb_credit;
  logic rd_valid = 1'bx;
  logic [ADDR_W-1:0] rd_addr = 'x;
  logic [TAG_W-1:0] rd_tag = 'x;
  logic rd_credit;
  logic tr_valid = 1'bx;
  logic [ADDR_W-1:0] tr_addr = 'x;
  logic [TAG_W-1:0] tr_tag = 'x;
  logic tr_credit;
  logic wr_valid = 1'bx;
  logic [1:0] wr_op = 'x;
  logic [1:0] wr_slot = 'x;
  logic [ADDR_W-1:0] wr_addr = 'x;
  logic [WORD_W-1:0] wr_data = 'x;
  logic wr_credit;
  logic rsp0_valid;
  logic [TAG_W-1:0] rsp0_tag;
  logic [WORD_W-1:0] rsp0_data;
  logic rsp1_valid;
  logic [TAG_W-1:0] rsp1_tag;
  logic [WORD_W-1:0] rsp1_data;
  logic [SLOTS*COUNT_W-1:0] done_cmb;
  logic [SLOTS*COUNT_W-1:0] done_wr;
  logic done_clear;
  logic [CONTROL_BITS-1:0] control;

  xcheck_dut dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmb_valid(cmb_valid),
    .cmb_addr(cmb_addr),
    .cmb_slot(cmb_slot),
    .cmb_data(cmb_data),
    .cmb_credit(cmb_credit),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_tag(rd_tag),
    .rd_credit(rd_credit),
    .tr_valid(tr_valid),
    .tr_addr(tr_addr),
    .tr_tag(tr_tag),
    .tr_credit(tr_credit),
    .wr_valid(wr_valid),
    .wr_op(wr_op),
    .wr_slot(wr_slot),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_credit(wr_credit),
    .rsp0_valid(rsp0_valid),
    .rsp0_tag(rsp0_tag),
    .rsp0_data(rsp0_data),
    .rsp1_valid(rsp1_valid),
    .rsp1_tag(rsp1_tag),
    .rsp1_data(rsp1_data),
    .done_cmb(done_cmb),
    .done_wr(done_wr),
    .done_clear(done_clear),
    .control(control)
  );

  // CHECKS
  // Outputs are sampled at the falling edge, half a cycle after the registers behind them.
  int edges = 0;
  int reset_edge = -1;
  int last_unknown = -1;
  int failures = 0;
  int responses [2];
  int unknown_data [2];
  int credits [4];
  int combines_done;
  int writes_done;
  int clears_done;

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
            if (failures <= 20)
              $display("FAIL edge %0d: %s is %b", edges, CONTROL_NAMES[index], control[index]);
          end
        end
        if (rsp0_valid === 1'b1 && $isunknown(rsp0_tag)) begin
          failures++;
          $display("FAIL edge %0d: rsp0_tag is %b with rsp0_valid", edges, rsp0_tag);
        end
        if (rsp1_valid === 1'b1 && $isunknown(rsp1_tag)) begin
          failures++;
          $display("FAIL edge %0d: rsp1_tag is %b with rsp1_valid", edges, rsp1_tag);
        end
      end
      responses[0] += int'(rsp0_valid === 1'b1);
      responses[1] += int'(rsp1_valid === 1'b1);
      unknown_data[0] += int'(rsp0_valid === 1'b1 && $isunknown(rsp0_data));
      unknown_data[1] += int'(rsp1_valid === 1'b1 && $isunknown(rsp1_data));
      credits[0] += int'(cmb_credit === 1'b1);
      credits[1] += int'(rd_credit === 1'b1);
      credits[2] += int'(tr_credit === 1'b1);
      credits[3] += int'(wr_credit === 1'b1);
      clears_done += int'(done_clear === 1'b1);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!$isunknown(done_cmb[COUNT_W*slot +: COUNT_W]))
          combines_done += int'(done_cmb[COUNT_W*slot +: COUNT_W]);
        if (!$isunknown(done_wr[COUNT_W*slot +: COUNT_W]))
          writes_done += int'(done_wr[COUNT_W*slot +: COUNT_W]);
      end
    end
  end

  // STIMULUS
  task automatic idle();
    cmb_valid = 1'b0;
    rd_valid = 1'b0;
    tr_valid = 1'b0;
    wr_valid = 1'b0;
    cmb_addr = 'x;
    cmb_slot = 'x;
    rd_addr = 'x;
    rd_tag = 'x;
    tr_addr = 'x;
    tr_tag = 'x;
    wr_op = 'x;
    wr_slot = 'x;
    wr_addr = 'x;
    wr_data = 'x;
  endtask

  task automatic reset(int cycles);
    rst_n = 1'b0;
    idle();
    if (reset_edge < 0)
      reset_edge = edges + 1;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (CLOSED_CYCLES) @(negedge clk);
  endtask

  // A clear of rows 0 to 3, then combines, reads and writes of rows 8 to 10 with unknown
  // addends and data, so that the read data is unknown too.
  task automatic send_requests(int count);
    for (int bank = 0; bank < count; bank++) begin
      cmb_valid = 1'b1;
      cmb_addr = {8'd8, 3'(bank)};
      cmb_slot = 2'd1;
      rd_valid = 1'b1;
      rd_addr = {8'd9, 3'(bank)};
      rd_tag = 6'(bank + 1);
      tr_valid = 1'b1;
      tr_addr = {8'd8, 3'(bank)};
      tr_tag = 6'(bank + 10);
      wr_valid = bank < 3;
      wr_op = bank == 0 ? WR_CLEAR : WR_WRITE;
      wr_slot = bank == 0 ? 2'd0 : 2'd2;
      wr_addr = bank == 0 ? {8'd0, 3'd0} : {8'd10, 3'(bank)};
      wr_data = bank == 0 ? {120'bx, 8'd4} : 'x;
      @(negedge clk);
    end
    idle();
  endtask

  task automatic clear_counts();
    responses = '{0, 0};
    unknown_data = '{0, 0};
    credits = '{0, 0, 0, 0};
    combines_done = 0;
    writes_done = 0;
    clears_done = 0;
  endtask

  task automatic report_requests(string label);
    $display("requests %s: %0d and %0d responses (%0d and %0d with unknown data), credits %0d %0d %0d %0d, %0d combines and %0d writes done, %0d clears",
             label, responses[0], responses[1], unknown_data[0], unknown_data[1], credits[0], credits[1], credits[2],
             credits[3], combines_done, writes_done, clears_done);
  endtask

  task automatic check_requests(string label);
    report_requests(label);
    if (responses[0] != 4 || responses[1] != 4 || credits[0] != 4 || credits[1] != 4 || credits[2] != 4 ||
        credits[3] != 3 || combines_done != 4 || writes_done != 2 || clears_done != 1) begin
      $display("FAIL the requests %s did not all finish", label);
      failures++;
    end
    clear_counts();
  endtask

  initial begin
    repeat (UNKNOWN_CYCLES) @(negedge clk);
    reset(RESET_CYCLES);
    send_requests(4);
    repeat (DRAIN_CYCLES) @(negedge clk);
    check_requests("after the first reset");

    // A second reset while the same requests are still in the slice, then the requests again.
    send_requests(4);
    reset(RESET_CYCLES);
    report_requests("cut by the second reset");
    clear_counts();
    send_requests(4);
    repeat (DRAIN_CYCLES) @(negedge clk);
    check_requests("after the reset in mid-traffic");

    // REPORT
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
    #(PERIOD_NS * (UNKNOWN_CYCLES + 2 * (RESET_CYCLES + CLOSED_CYCLES + DRAIN_CYCLES) + 100));
    $display("FAIL watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
