// Store bank: macro, request queues, fixed-priority arbiter, combine pipeline and clear engine.
module harq_bank
  import harq_pkg::*;
#(
  parameter int CMB_DEPTH = 3,
  parameter int READ_DEPTH = 4,
  parameter int WRITE_DEPTH = 2
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // STEERED REQUESTS
  input logic cmb_push,
  input logic [ROW_W-1:0] cmb_row,
  input logic [1:0] cmb_slot,
  input logic [CMB_W-1:0] cmb_addends,
  input logic rd_push,
  input logic [ROW_W-1:0] rd_row,
  input logic [TAG_W-1:0] rd_tag,
  input logic tr_push,
  input logic [ROW_W-1:0] tr_row,
  input logic [TAG_W-1:0] tr_tag,
  input logic wr_push,
  input logic [ROW_W-1:0] wr_row,
  input logic [1:0] wr_slot,
  input logic [WORD_W-1:0] wr_data,
  input logic clear_start,
  input logic [ROW_W-1:0] clear_first,
  input logic [ROW_W-1:0] clear_count,

  // QUEUE POPS
  output logic cmb_pop,
  output logic rd_pop,
  output logic tr_pop,
  output logic wr_pop,

  // READ PERMITS
  output logic rd_want1,
  output logic rd_want2,
  output logic tr_want1,
  output logic tr_want2,
  input logic rd_permit_next,
  input logic tr_permit_next,

  // RESPONSES AND REPORTS
  output logic [WORD_W-1:0] read_data,
  output logic [TAG_W-1:0] read_tag,
  output logic rd_done,
  output logic tr_done,
  output logic writeback_valid,        // combine written back this cycle
  output logic [1:0] writeback_slot,
  output logic write_done,             // write reached the macro in the last cycle
  output logic [1:0] write_done_slot,
  output logic clear_done
);

  localparam int CMB_ENTRY_W = ROW_W + 2 + CMB_W;
  localparam int READ_ENTRY_W = ROW_W + TAG_W;
  localparam int WRITE_ENTRY_W = ROW_W + 2 + WORD_W;
  localparam int CMB_COUNT_W = $clog2(CMB_DEPTH + 1);
  localparam int READ_COUNT_W = $clog2(READ_DEPTH + 1);
  localparam int WRITE_COUNT_W = $clog2(WRITE_DEPTH + 1);

  // REQUEST QUEUES
  logic [CMB_COUNT_W-1:0] cmb_count;
  logic [ROW_W-1:0] cmb_head_row;
  logic [1:0] cmb_head_slot;
  logic [CMB_W-1:0] cmb_head_addends;
  logic [READ_COUNT_W-1:0] rd_count;
  logic [ROW_W-1:0] rd_head_row;
  logic [TAG_W-1:0] rd_head_tag;
  logic [READ_COUNT_W-1:0] tr_count;
  logic [ROW_W-1:0] tr_head_row;
  logic [TAG_W-1:0] tr_head_tag;
  logic [WRITE_COUNT_W-1:0] wr_count;
  logic [ROW_W-1:0] wr_head_row;
  logic [1:0] wr_head_slot;
  logic [WORD_W-1:0] wr_head_data;

  logic grant_tr;
  logic grant_rd;
  logic grant_cmb;
  logic grant_wr;
  logic grant_clear;

  harq_slice_fifo #(.WIDTH(CMB_ENTRY_W), .DEPTH(CMB_DEPTH), .FAST_W(ROW_W)) u_cmb_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(cmb_push),
    .push_data({cmb_row, cmb_slot, cmb_addends}),
    .pop(grant_cmb),
    .count(cmb_count),
    .head({cmb_head_row, cmb_head_slot, cmb_head_addends})
  );

  harq_slice_fifo #(.WIDTH(READ_ENTRY_W), .DEPTH(READ_DEPTH), .FAST_W(ROW_W)) u_rd_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(rd_push),
    .push_data({rd_row, rd_tag}),
    .pop(grant_rd),
    .count(rd_count),
    .head({rd_head_row, rd_head_tag})
  );

  harq_slice_fifo #(.WIDTH(READ_ENTRY_W), .DEPTH(READ_DEPTH), .FAST_W(ROW_W)) u_tr_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(tr_push),
    .push_data({tr_row, tr_tag}),
    .pop(grant_tr),
    .count(tr_count),
    .head({tr_head_row, tr_head_tag})
  );

  harq_slice_fifo #(.WIDTH(WRITE_ENTRY_W), .DEPTH(WRITE_DEPTH), .FAST_W(ROW_W)) u_wr_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(wr_push),
    .push_data({wr_row, wr_slot, wr_data}),
    .pop(grant_wr),
    .count(wr_count),
    .head({wr_head_row, wr_head_slot, wr_head_data})
  );

  // PIPELINE STATE
  logic rd_permit;
  logic tr_permit;
  logic stage1_cmb;                    // read granted in the last cycle
  logic stage1_rd;
  logic stage1_tr;
  logic [ROW_W-1:0] stage1_row;
  logic [TAG_W-1:0] stage1_tag;
  logic [1:0] stage1_slot;
  logic [CMB_W-1:0] stage1_addends;
  logic stage2_cmb;                    // macro data in the capture register
  logic [ROW_W-1:0] stage2_row;
  logic [1:0] stage2_slot;
  logic [CMB_W-1:0] stage2_addends;
  logic stage2_near;
  logic stage2_far;
  logic [WORD_W-1:0] capture;
  logic stage3_valid;                  // adder output register, written back now
  logic [ROW_W-1:0] stage3_row;
  logic [1:0] stage3_slot;
  logic [WORD_W-1:0] stage3_sum;
  logic [WORD_W-1:0] writeback;        // sum written back in the last cycle
  logic clear_busy;
  logic [ROW_W-1:0] clear_row;
  logic [ROW_W-1:0] clear_left;

  // ARBITER
  // The write-back of a combine granted three cycles ago always takes the port. A read goes only
  // with a permit from the slice, which is never given for a write-back cycle.
  logic port_free;

  assign grant_tr = tr_permit;
  assign grant_rd = rd_permit && !tr_permit;
  assign port_free = !stage3_valid && !tr_permit && !rd_permit;
  assign grant_cmb = port_free && cmb_count != '0;
  assign grant_wr = port_free && cmb_count == '0 && wr_count != '0;
  assign grant_clear = port_free && cmb_count == '0 && wr_count == '0 && clear_busy;

  // MACRO
  logic macro_enable;
  logic macro_write;
  logic [ROW_W-1:0] macro_addr;
  logic [WORD_W-1:0] macro_write_data;
  logic [WORD_W-1:0] macro_read_data;

  assign macro_enable = stage3_valid || grant_tr || grant_rd || grant_cmb || grant_wr || grant_clear;
  assign macro_write = stage3_valid || grant_wr || grant_clear;

  always_comb begin
    if (stage3_valid)
      macro_addr = stage3_row;
    else if (grant_tr)
      macro_addr = tr_head_row;
    else if (grant_rd)
      macro_addr = rd_head_row;
    else if (grant_cmb)
      macro_addr = cmb_head_row;
    else if (grant_wr)
      macro_addr = wr_head_row;
    else
      macro_addr = clear_row;
  end

  assign macro_write_data = ({WORD_W{stage3_valid}} & stage3_sum) | ({WORD_W{grant_wr}} & wr_head_data);

  harq_sram_256x128 u_macro (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .addr(macro_addr),
    .write_data(macro_write_data),
    .read_data(macro_read_data)
  );

  // READ GRANT STAGE
  logic grant_read;
  logic stage1_clk;
  logic stage1_cmb_clk;

  assign grant_read = grant_tr || grant_rd || grant_cmb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_permit <= 1'b0;
      tr_permit <= 1'b0;
      stage1_cmb <= 1'b0;
      stage1_rd <= 1'b0;
      stage1_tr <= 1'b0;
      stage2_cmb <= 1'b0;
      rd_done <= 1'b0;
      tr_done <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      rd_permit <= rd_permit_next;
      tr_permit <= tr_permit_next;
      stage1_cmb <= grant_cmb;
      stage1_rd <= grant_rd;
      stage1_tr <= grant_tr;
      stage2_cmb <= stage1_cmb;
      rd_done <= stage1_rd;
      tr_done <= stage1_tr;
      stage3_valid <= stage2_cmb;
    end
  end

  harq_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(grant_read),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (grant_tr)
      stage1_row <= tr_head_row;
    else if (grant_rd)
      stage1_row <= rd_head_row;
    else
      stage1_row <= cmb_head_row;
    stage1_tag <= grant_tr ? tr_head_tag : rd_head_tag;
  end

  harq_clock_gate u_stage1_cmb_gate (
    .clk(clk),
    .enable(grant_cmb),
    .scan_en(scan_en),
    .gated_clk(stage1_cmb_clk)
  );

  always_ff @(posedge stage1_cmb_clk) begin
    stage1_slot <= cmb_head_slot;
    stage1_addends <= cmb_head_addends;
  end

  // CAPTURE STAGE
  // The macro's output is registered beside the macro and added in the next cycle. A combine
  // of the word that is one grant ahead takes that one's sum from the adder output register,
  // and one two grants ahead from the write-back register; three ahead is impossible because
  // the write-back holds the port in that cycle.
  logic stage2_clk;
  logic stage2_cmb_clk;
  logic stage1_any;

  assign stage1_any = stage1_cmb || stage1_rd || stage1_tr;

  harq_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_any),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    capture <= macro_read_data;
    read_tag <= stage1_tag;
  end

  harq_clock_gate u_stage2_cmb_gate (
    .clk(clk),
    .enable(stage1_cmb),
    .scan_en(scan_en),
    .gated_clk(stage2_cmb_clk)
  );

  always_ff @(posedge stage2_cmb_clk) begin
    stage2_row <= stage1_row;
    stage2_slot <= stage1_slot;
    stage2_addends <= stage1_addends;
    stage2_near <= stage2_cmb && stage2_row == stage1_row;
    stage2_far <= stage3_valid && stage3_row == stage1_row;
  end

  assign read_data = capture;

  // ADDER
  logic [WORD_W-1:0] operand;
  logic [WORD_W-1:0] sum;
  logic stage3_clk;
  logic writeback_clk;

  always_comb begin
    if (stage2_near)
      operand = stage3_sum;
    else if (stage2_far)
      operand = writeback;
    else
      operand = capture;
  end

  harq_combine u_combine (
    .stored(operand),
    .addends(stage2_addends),
    .sum(sum)
  );

  harq_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_cmb),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_row <= stage2_row;
    stage3_slot <= stage2_slot;
    stage3_sum <= sum;
  end

  harq_clock_gate u_writeback_gate (
    .clk(clk),
    .enable(stage3_valid),
    .scan_en(scan_en),
    .gated_clk(writeback_clk)
  );

  always_ff @(posedge writeback_clk)
    writeback <= stage3_sum;

  assign writeback_valid = stage3_valid;
  assign writeback_slot = stage3_slot;

  // CLEAR ENGINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clear_start) begin
        clear_busy <= clear_count != '0;
        clear_done <= clear_count == '0;
      end else if (grant_clear && clear_left == ROW_W'(1)) begin
        clear_busy <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_row <= clear_first;
      clear_left <= clear_count;
    end else if (grant_clear) begin
      clear_row <= clear_row + 1'b1;
      clear_left <= clear_left - 1'b1;
    end
  end

  // QUEUE POPS AND WRITE REPORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmb_pop <= 1'b0;
      rd_pop <= 1'b0;
      tr_pop <= 1'b0;
      wr_pop <= 1'b0;
      write_done <= 1'b0;
    end else begin
      cmb_pop <= grant_cmb;
      rd_pop <= grant_rd;
      tr_pop <= grant_tr;
      wr_pop <= grant_wr;
      write_done <= grant_wr;
    end
  end

  always_ff @(posedge clk)
    if (grant_wr)
      write_done_slot <= wr_head_slot;

  // PERMIT REQUESTS
  // A combine granted in the last cycle writes back in the cycle after next, so the bank asks
  // for no permit for that cycle.
  logic [READ_COUNT_W-1:0] rd_count_next;
  logic [READ_COUNT_W-1:0] tr_count_next;

  assign rd_count_next = rd_count + READ_COUNT_W'(rd_push) - READ_COUNT_W'(grant_rd);
  assign tr_count_next = tr_count + READ_COUNT_W'(tr_push) - READ_COUNT_W'(grant_tr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_want1 <= 1'b0;
      rd_want2 <= 1'b0;
      tr_want1 <= 1'b0;
      tr_want2 <= 1'b0;
    end else begin
      rd_want1 <= rd_count_next >= READ_COUNT_W'(1) && !stage1_cmb;
      rd_want2 <= rd_count_next >= READ_COUNT_W'(2) && !stage1_cmb;
      tr_want1 <= tr_count_next >= READ_COUNT_W'(1) && !stage1_cmb;
      tr_want2 <= tr_count_next >= READ_COUNT_W'(2) && !stage1_cmb;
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
    if (rst_n == 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  a_tr_permit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) tr_permit |-> tr_count != '0 && !stage3_valid);
  a_rd_permit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) rd_permit |-> rd_count != '0 && !stage3_valid);
  a_clear_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) clear_start |-> !clear_busy);
`endif

endmodule
