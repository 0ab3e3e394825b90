// Store slice: port registers, input queues, steering, banks, read responses and reports.
module harq_slice
  import harq_pkg::ADDR_W, harq_pkg::BANK_W, harq_pkg::ROW_W, harq_pkg::WORD_W, harq_pkg::CMB_W;
  import harq_pkg::TAG_W, harq_pkg::SLOTS, harq_pkg::COUNT_W, harq_pkg::WR_CLEAR;
#(
  parameter int BANKS = harq_pkg::BANKS
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // COMBINE PORT
  input logic cmb_valid,
  input logic [ADDR_W-1:0] cmb_addr,
  input logic [1:0] cmb_slot,
  input logic [CMB_W-1:0] cmb_data,
  output logic cmb_credit,

  // READ PORTS
  input logic rd_valid,
  input logic [ADDR_W-1:0] rd_addr,
  input logic [TAG_W-1:0] rd_tag,
  output logic rd_credit,
  input logic tr_valid,
  input logic [ADDR_W-1:0] tr_addr,
  input logic [TAG_W-1:0] tr_tag,
  output logic tr_credit,

  // WRITE PORT
  input logic wr_valid,
  input logic [1:0] wr_op,
  input logic [1:0] wr_slot,
  input logic [ADDR_W-1:0] wr_addr,
  input logic [WORD_W-1:0] wr_data,
  output logic wr_credit,

  // RESPONSES
  output logic rsp0_valid,
  output logic [TAG_W-1:0] rsp0_tag,
  output logic [WORD_W-1:0] rsp0_data,
  output logic rsp1_valid,
  output logic [TAG_W-1:0] rsp1_tag,
  output logic [WORD_W-1:0] rsp1_data,

  // REPORTS
  output logic [SLOTS*COUNT_W-1:0] done_cmb,
  output logic [SLOTS*COUNT_W-1:0] done_wr,
  output logic done_clear
);

  localparam int CMB_DEPTH = 3;     // bank queue depths
  localparam int READ_DEPTH = 4;
  localparam int WRITE_DEPTH = 2;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // PORT REGISTERS
  logic reset_n;
  logic cmb_in_valid;
  logic [ADDR_W-1:0] cmb_in_addr;
  logic [1:0] cmb_in_slot;
  logic [CMB_W-1:0] cmb_in_data;
  logic rd_in_valid;
  logic [ADDR_W-1:0] rd_in_addr;
  logic [TAG_W-1:0] rd_in_tag;
  logic tr_in_valid;
  logic [ADDR_W-1:0] tr_in_addr;
  logic [TAG_W-1:0] tr_in_tag;
  logic wr_in_valid;
  logic wr_in_clear;
  logic [1:0] wr_in_slot;
  logic [ADDR_W-1:0] wr_in_addr;
  logic [WORD_W-1:0] wr_in_data;
  logic cmb_port_clk;
  logic rd_port_clk;
  logic tr_port_clk;
  logic wr_port_clk;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmb_in_valid <= 1'b0;
      rd_in_valid <= 1'b0;
      tr_in_valid <= 1'b0;
      wr_in_valid <= 1'b0;
    end else begin
      cmb_in_valid <= cmb_valid;
      rd_in_valid <= rd_valid;
      tr_in_valid <= tr_valid;
      wr_in_valid <= wr_valid;
    end
  end

  harq_clock_gate u_cmb_port_gate (
    .clk(clk),
    .enable(cmb_valid),
    .scan_en(scan_en),
    .gated_clk(cmb_port_clk)
  );

  always_ff @(posedge cmb_port_clk) begin
    cmb_in_addr <= cmb_addr;
    cmb_in_slot <= cmb_slot;
    cmb_in_data <= cmb_data;
  end

  harq_clock_gate u_rd_port_gate (
    .clk(clk),
    .enable(rd_valid),
    .scan_en(scan_en),
    .gated_clk(rd_port_clk)
  );

  always_ff @(posedge rd_port_clk) begin
    rd_in_addr <= rd_addr;
    rd_in_tag <= rd_tag;
  end

  harq_clock_gate u_tr_port_gate (
    .clk(clk),
    .enable(tr_valid),
    .scan_en(scan_en),
    .gated_clk(tr_port_clk)
  );

  always_ff @(posedge tr_port_clk) begin
    tr_in_addr <= tr_addr;
    tr_in_tag <= tr_tag;
  end

  harq_clock_gate u_wr_port_gate (
    .clk(clk),
    .enable(wr_valid),
    .scan_en(scan_en),
    .gated_clk(wr_port_clk)
  );

  always_ff @(posedge wr_port_clk) begin
    wr_in_clear <= wr_op == WR_CLEAR;
    wr_in_slot <= wr_slot;
    wr_in_addr <= wr_addr;
    wr_in_data <= wr_data;
  end

  // INPUT QUEUES AND STEERING
  localparam int CMB_ENTRY_W = ROW_W + 2 + CMB_W;
  localparam int READ_ENTRY_W = ROW_W + TAG_W;
  localparam int WRITE_ENTRY_W = 1 + 2 + ROW_W + WORD_W;

  logic [BANKS-1:0] cmb_steer_valid;
  logic [ROW_W-1:0] cmb_steer_row;
  logic [1:0] cmb_steer_slot;
  logic [CMB_W-1:0] cmb_steer_addends;
  logic [BANKS-1:0] rd_steer_valid;
  logic [ROW_W-1:0] rd_steer_row;
  logic [TAG_W-1:0] rd_steer_tag;
  logic [BANKS-1:0] tr_steer_valid;
  logic [ROW_W-1:0] tr_steer_row;
  logic [TAG_W-1:0] tr_steer_tag;
  logic [BANKS-1:0] wr_steer_valid;
  logic [1:0] wr_steer_slot;
  logic [ROW_W-1:0] wr_steer_row;
  logic [WORD_W-1:0] wr_steer_data;
  logic [BANKS-1:0] bank_cmb_pop;
  logic [BANKS-1:0] bank_rd_pop;
  logic [BANKS-1:0] bank_tr_pop;
  logic [BANKS-1:0] bank_wr_pop;
  logic wr_head_clear;
  logic [1:0] wr_head_slot;
  logic [ROW_W-1:0] wr_head_row;
  logic [WORD_W-1:0] wr_head_data;
  logic wr_take;

  harq_slice_steer #(.WIDTH(CMB_ENTRY_W), .BANKS(BANKS), .BANK_DEPTH(CMB_DEPTH)) u_cmb_steer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(cmb_in_valid),
    .push_bank(cmb_in_addr[BANK_W-1:0]),
    .push_data({cmb_in_addr[ADDR_W-1:BANK_W], cmb_in_slot, cmb_in_data}),
    .head_data(),
    .head_broadcast(1'b0),
    .take(),
    .credit(cmb_credit),
    .steer_valid(cmb_steer_valid),
    .steer_data({cmb_steer_row, cmb_steer_slot, cmb_steer_addends}),
    .bank_pop(bank_cmb_pop)
  );

  harq_slice_steer #(.WIDTH(READ_ENTRY_W), .BANKS(BANKS), .BANK_DEPTH(READ_DEPTH)) u_rd_steer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(rd_in_valid),
    .push_bank(rd_in_addr[BANK_W-1:0]),
    .push_data({rd_in_addr[ADDR_W-1:BANK_W], rd_in_tag}),
    .head_data(),
    .head_broadcast(1'b0),
    .take(),
    .credit(rd_credit),
    .steer_valid(rd_steer_valid),
    .steer_data({rd_steer_row, rd_steer_tag}),
    .bank_pop(bank_rd_pop)
  );

  harq_slice_steer #(.WIDTH(READ_ENTRY_W), .BANKS(BANKS), .BANK_DEPTH(READ_DEPTH)) u_tr_steer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(tr_in_valid),
    .push_bank(tr_in_addr[BANK_W-1:0]),
    .push_data({tr_in_addr[ADDR_W-1:BANK_W], tr_in_tag}),
    .head_data(),
    .head_broadcast(1'b0),
    .take(),
    .credit(tr_credit),
    .steer_valid(tr_steer_valid),
    .steer_data({tr_steer_row, tr_steer_tag}),
    .bank_pop(bank_tr_pop)
  );

  // A clear leaves the write queue in order behind earlier writes, and those reach their bank
  // queues no later than the clear engines start, so the writes land first.
  harq_slice_steer #(
    .WIDTH(WRITE_ENTRY_W),
    .BANKS(BANKS),
    .STEER_W(WRITE_ENTRY_W - 1),
    .HEAD_W(1),
    .BANK_DEPTH(WRITE_DEPTH)
  ) u_wr_steer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(wr_in_valid),
    .push_bank(wr_in_addr[BANK_W-1:0]),
    .push_data({wr_in_clear, wr_in_slot, wr_in_addr[ADDR_W-1:BANK_W], wr_in_data}),
    .head_data({wr_head_clear, wr_head_slot, wr_head_row, wr_head_data}),
    .head_broadcast(wr_head_clear),
    .take(wr_take),
    .credit(wr_credit),
    .steer_valid(wr_steer_valid),
    .steer_data({wr_steer_slot, wr_steer_row, wr_steer_data}),
    .bank_pop(bank_wr_pop)
  );

  // CLEAR COMMAND
  logic clear_start;
  logic [ROW_W-1:0] clear_first;
  logic [ROW_W-1:0] clear_count;

  always_ff @(posedge clk) begin
    if (!reset_n)
      clear_start <= 1'b0;
    else
      clear_start <= wr_take && wr_head_clear;
  end

  always_ff @(posedge clk) begin
    if (wr_take && wr_head_clear) begin
      clear_first <= wr_head_row;
      clear_count <= wr_head_data[ROW_W-1:0];
    end
  end

  // BANKS
  logic [BANKS-1:0] rd_want1;
  logic [BANKS-1:0] rd_want2;
  logic [BANKS-1:0] tr_want1;
  logic [BANKS-1:0] tr_want2;
  logic [BANKS-1:0] rd_permit;
  logic [BANKS-1:0] tr_permit;
  logic [BANKS-1:0][WORD_W-1:0] bank_read_data;
  logic [BANKS-1:0][TAG_W-1:0] bank_read_tag;
  logic [BANKS-1:0] bank_rd_done;
  logic [BANKS-1:0] bank_tr_done;
  logic [BANKS-1:0] bank_writeback;
  logic [BANKS-1:0][1:0] bank_writeback_slot;
  logic [BANKS-1:0] bank_write_done;
  logic [BANKS-1:0][1:0] bank_write_slot;
  logic [BANKS-1:0] bank_clear_done;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    harq_bank #(.CMB_DEPTH(CMB_DEPTH), .READ_DEPTH(READ_DEPTH), .WRITE_DEPTH(WRITE_DEPTH)) u_bank (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .cmb_push(cmb_steer_valid[b]),
      .cmb_row(cmb_steer_row),
      .cmb_slot(cmb_steer_slot),
      .cmb_addends(cmb_steer_addends),
      .rd_push(rd_steer_valid[b]),
      .rd_row(rd_steer_row),
      .rd_tag(rd_steer_tag),
      .tr_push(tr_steer_valid[b]),
      .tr_row(tr_steer_row),
      .tr_tag(tr_steer_tag),
      .wr_push(wr_steer_valid[b]),
      .wr_row(wr_steer_row),
      .wr_slot(wr_steer_slot),
      .wr_data(wr_steer_data),
      .clear_start(clear_start),
      .clear_first(clear_first),
      .clear_count(clear_count),
      .cmb_pop(bank_cmb_pop[b]),
      .rd_pop(bank_rd_pop[b]),
      .tr_pop(bank_tr_pop[b]),
      .wr_pop(bank_wr_pop[b]),
      .rd_want1(rd_want1[b]),
      .rd_want2(rd_want2[b]),
      .tr_want1(tr_want1[b]),
      .tr_want2(tr_want2[b]),
      .rd_permit_next(rd_permit[b]),
      .tr_permit_next(tr_permit[b]),
      .read_data(bank_read_data[b]),
      .read_tag(bank_read_tag[b]),
      .rd_done(bank_rd_done[b]),
      .tr_done(bank_tr_done[b]),
      .writeback_valid(bank_writeback[b]),
      .writeback_slot(bank_writeback_slot[b]),
      .write_done(bank_write_done[b]),
      .write_done_slot(bank_write_slot[b]),
      .clear_done(bank_clear_done[b])
    );
  end

  // READ PERMITS
  harq_slice_permit #(.BANKS(BANKS)) u_rd_permit (
    .clk(clk),
    .rst_n(reset_n),
    .want1(rd_want1),
    .want2(rd_want2),
    .permit(rd_permit)
  );

  harq_slice_permit #(.BANKS(BANKS)) u_tr_permit (
    .clk(clk),
    .rst_n(reset_n),
    .want1(tr_want1),
    .want2(tr_want2),
    .permit(tr_permit)
  );

  // RESPONSES
  // Permits let at most one bank a cycle finish a read of each kind, so the responses are
  // collected by an OR of the banks' capture registers.
  logic [TAG_W-1:0] rsp0_tag_next;
  logic [WORD_W-1:0] rsp0_data_next;
  logic [TAG_W-1:0] rsp1_tag_next;
  logic [WORD_W-1:0] rsp1_data_next;
  logic rsp0_clk;
  logic rsp1_clk;

  always_comb begin
    rsp0_tag_next = '0;
    rsp0_data_next = '0;
    rsp1_tag_next = '0;
    rsp1_data_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      rsp0_tag_next |= {TAG_W{bank_rd_done[b]}} & bank_read_tag[b];
      rsp0_data_next |= {WORD_W{bank_rd_done[b]}} & bank_read_data[b];
      rsp1_tag_next |= {TAG_W{bank_tr_done[b]}} & bank_read_tag[b];
      rsp1_data_next |= {WORD_W{bank_tr_done[b]}} & bank_read_data[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp0_valid <= 1'b0;
      rsp1_valid <= 1'b0;
    end else begin
      rsp0_valid <= bank_rd_done != '0;
      rsp1_valid <= bank_tr_done != '0;
    end
  end

  harq_clock_gate u_rsp0_gate (
    .clk(clk),
    .enable(bank_rd_done != '0),
    .scan_en(scan_en),
    .gated_clk(rsp0_clk)
  );

  always_ff @(posedge rsp0_clk) begin
    rsp0_tag <= rsp0_tag_next;
    rsp0_data <= rsp0_data_next;
  end

  harq_clock_gate u_rsp1_gate (
    .clk(clk),
    .enable(bank_tr_done != '0),
    .scan_en(scan_en),
    .gated_clk(rsp1_clk)
  );

  always_ff @(posedge rsp1_clk) begin
    rsp1_tag <= rsp1_tag_next;
    rsp1_data <= rsp1_data_next;
  end

  // REPORTS
  logic [SLOTS*COUNT_W-1:0] done_cmb_next;
  logic [SLOTS*COUNT_W-1:0] done_wr_next;
  logic [BANKS-1:0] clear_seen;
  logic [BANKS-1:0] clear_seen_next;

  always_comb begin
    done_cmb_next = '0;
    done_wr_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        done_cmb_next[COUNT_W*s +: COUNT_W] += COUNT_W'(bank_writeback[b] && bank_writeback_slot[b] == 2'(s));
        done_wr_next[COUNT_W*s +: COUNT_W] += COUNT_W'(bank_write_done[b] && bank_write_slot[b] == 2'(s));
      end
    end
  end

  assign clear_seen_next = clear_seen | bank_clear_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_cmb <= '0;
      done_wr <= '0;
      done_clear <= 1'b0;
      clear_seen <= '0;
    end else begin
      done_cmb <= done_cmb_next;
      done_wr <= done_wr_next;
      done_clear <= &clear_seen_next;
      clear_seen <= &clear_seen_next ? '0 : clear_seen_next;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // A two-state simulation can start with the reset read as released and the state at
  // random, so the checks wait until a reset has been seen.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (reset_n == 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  a_one_rd_response: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) $onehot0(bank_rd_done));
  a_one_tr_response: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) $onehot0(bank_tr_done));
`endif

endmodule
