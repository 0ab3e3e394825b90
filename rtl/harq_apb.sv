// APB completer, four-phase crossing to the core clock and the core registers.
module harq_apb
  import harq_pkg::*;
(
  // APB DOMAIN
  input logic pclk,
  input logic presetn,                      // APB reset, synchronized to pclk
  input logic pclk_core_rst_n,              // core reset, synchronized to pclk
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // CORE DOMAIN
  input logic clk,
  input logic rst_n,                        // core reset, synchronized to clk
  input logic clk_apb_rst_n,                // APB reset, synchronized to clk
  input logic [4:0] status,
  input logic [ERR_W-1:0] error_set,
  input logic [CB_W-1:0] desc_error_cb,     // bad_desc, invalid_cb
  input logic [CB_W-1:0] dm_error_cb,       // dm_len, dm_cb
  input logic [CB_W-1:0] enc_error_cb,      // enc_len, enc_cb
  input logic [CB_W-1:0] link_error_cb,     // fill_hdr, fill_cut
  input logic done_count_inc,
  output logic [3:0] fill_depth
);

  localparam logic [31:0] ID_VALUE = 32'h4851_0001;
  localparam logic [3:0] DEPTH_MAX = 4'd8;    // the link's fill buffer

  // REGISTER MAP
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_ERROR = 3'd2;
  localparam logic [2:0] REG_ERROR_CB = 3'd3;
  localparam logic [2:0] REG_FILL_DEPTH = 3'd4;
  localparam logic [2:0] REG_DONE_COUNT = 3'd5;
  localparam logic [2:0] REG_SCRATCH = 3'd6;

  // ==========================================================================================
  // APB SIDE
  // ==========================================================================================

  logic [2:0] index;
  logic mapped;
  logic read_only;
  logic started;                            // a core access is open
  logic request;
  logic acknowledge_seen;
  logic pready_q;
  logic pslverr_q;
  logic [31:0] prdata_n;                   // read data, inverted, as the flops have only an inverted output
  logic [2:0] held_index;
  logic held_write;
  logic [31:0] held_wdata;
  logic [31:0] core_rdata;
  logic new_access;
  logic answer_local;
  logic answer_core;
  logic answer_reset;
  logic begin_core;
  logic acknowledge;
  logic pclk_core_rst_timed_n;              // core reset, asserted at a pclk edge too

  assign index = apb_paddr[4:2];
  assign mapped = apb_paddr[11:5] == '0 && apb_paddr[1:0] == 2'b00 && index != 3'd7;
  assign read_only = index == REG_ID || index == REG_STATUS || index == REG_ERROR_CB || index == REG_DONE_COUNT;

  // CORE RESET COPY
  // The synchronized core reset falls at any point of the pclk cycle. It clears only the
  // request registers below. The answers and the gates of the registers that it does not
  // clear take this copy, which falls at a pclk edge, so that a core reset gives either a
  // whole answer or an error.
  harq_sync u_core_reset_timed (
    .clk(pclk),
    .clear_n(1'b1),
    .d(pclk_core_rst_n),
    .q(pclk_core_rst_timed_n)
  );

  // An access is taken in its setup phase, or in its access phase when the setup fell in the
  // last cycle of a reset, so an access that starts right after the reset is still served.
  // A core reset clears an open core access, which is then taken again and answered with
  // an error. The copy falls one or two pclk edges after that clear, and a core access
  // opened in between is also answered with an error.
  assign new_access = apb_psel && !pready_q && !started;
  assign answer_local = new_access && (!mapped || (apb_pwrite && read_only) || index == REG_ID);
  assign answer_reset = !pclk_core_rst_timed_n && (started || (new_access && !answer_local));
  assign begin_core = new_access && !answer_local && pclk_core_rst_timed_n;
  assign answer_core = started && request && acknowledge_seen && pclk_core_rst_timed_n;

  // HELD ACCESS
  // Not reset: the core reads these only while the request is high. The wide registers of
  // this unit take explicit clock gates, because synthesis infers none where the enable
  // comes from an APB input or a synchronizer.
  logic held_clk;

  harq_clock_gate u_held_gate (
    .clk(pclk),
    .enable(begin_core),
    .scan_en(1'b0),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_index <= index;
    held_write <= apb_pwrite;
    held_wdata <= apb_pwdata;
  end

  // REQUEST
  // The request rises only after the acknowledge of the last access has fallen, and is reset
  // by both resets. The core reset clears it at the first pclk edge, ahead of the copy,
  // because a request raised in between could be performed by a core already out of a
  // short reset and then answered with an error.
  always_ff @(posedge pclk)
    if (!presetn || !pclk_core_rst_n) begin
      started <= 1'b0;
      request <= 1'b0;
    end else begin
      if (begin_core)
        started <= 1'b1;
      else if (answer_core || answer_reset)
        started <= 1'b0;

      if (answer_core || answer_reset)
        request <= 1'b0;
      else if (started && !acknowledge_seen)
        request <= 1'b1;
    end

  harq_sync u_acknowledge_sync (
    .clk(pclk),
    .clear_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // RESPONSE
  always_ff @(posedge pclk)
    if (!presetn) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= answer_local || answer_reset || answer_core;
      pslverr_q <= answer_reset || (answer_local && !(mapped && index == REG_ID && !apb_pwrite));
    end

  logic prdata_clk;

  harq_clock_gate u_prdata_gate (
    .clk(pclk),
    .enable(answer_local || answer_reset || answer_core),
    .scan_en(1'b0),
    .gated_clk(prdata_clk)
  );

  always_ff @(posedge prdata_clk)
    prdata_n <= ~((answer_core && !held_write) ? core_rdata : (answer_local && mapped && !apb_pwrite) ? ID_VALUE : '0);

  // Ready and error fall with the reset itself, before the first pclk edge.
  assign apb_pready = pready_q && presetn;
  assign apb_pslverr = pslverr_q && presetn;
  assign apb_prdata = ~prdata_n;

  // Answers fall in the requester's access phase.
  always_ff @(posedge pclk)
    if (presetn)
      assert (!pready_q || (apb_psel && apb_penable));

  // ==========================================================================================
  // CORE SIDE
  // ==========================================================================================

  logic request_seen;
  logic armed;
  logic perform;
  logic crossing_rst_n;                     // both resets, asserted at a clk edge too

  // CROSSING RESET COPY
  // Both synchronized resets fall at any point of the clk cycle. Both clear armed, and the
  // core reset clears the core registers. The acknowledge and perform, which selects and
  // gates the registers that a reset does not clear, take this copy of them, which falls at
  // a clk edge, so an access that the core has taken is decided at an edge and lands whole
  // or not at all.
  harq_sync u_crossing_reset (
    .clk(clk),
    .clear_n(1'b1),
    .d(rst_n && clk_apb_rst_n),
    .q(crossing_rst_n)
  );

  harq_sync u_request_sync (
    .clk(clk),
    .clear_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  // A request is taken only after the core side has seen it low since its own reset, so a
  // request that an APB or core reset has already withdrawn is never performed. The
  // acknowledge falls with the copy, after armed, so that a raised acknowledge keeps the
  // core from performing again while the APB side may still take the read data.
  always_ff @(posedge clk)
    if (!rst_n || !clk_apb_rst_n)
      armed <= 1'b0;
    else if (!request_seen)
      armed <= 1'b1;

  always_ff @(posedge clk)
    if (!crossing_rst_n)
      acknowledge <= 1'b0;
    else if (perform)
      acknowledge <= 1'b1;
    else if (!request_seen)
      acknowledge <= 1'b0;

  // The copy is released up to two edges after armed, and the acknowledge can rise only then.
  assign perform = armed && request_seen && !acknowledge && crossing_rst_n;

  // CORE REGISTERS
  logic [ERR_W-1:0] error;
  logic [CB_W-1:0] error_cb;
  logic [31:0] done_count;
  logic [31:0] scratch;
  logic write_error;
  logic write_depth;
  logic write_scratch;

  assign write_error = perform && held_write && held_index == REG_ERROR;
  assign write_depth = perform && held_write && held_index == REG_FILL_DEPTH;
  assign write_scratch = perform && held_write && held_index == REG_SCRATCH;

  always_ff @(posedge clk)
    if (!rst_n)
      error <= '0;
    else
      error <= (error & ~(write_error ? held_wdata[ERR_W-1:0] : '0)) | error_set;

  // Of errors in one cycle, the last unit in this order names the codeblock.
  always_ff @(posedge clk)
    if (!rst_n)
      error_cb <= '0;
    else if (error_set[ERR_FILL_HDR] || error_set[ERR_FILL_CUT])
      error_cb <= link_error_cb;
    else if (error_set[ERR_ENC_LEN] || error_set[ERR_ENC_CB])
      error_cb <= enc_error_cb;
    else if (error_set[ERR_DM_LEN] || error_set[ERR_DM_CB])
      error_cb <= dm_error_cb;
    else if (error_set[ERR_BAD_DESC] || error_set[ERR_INVALID_CB])
      error_cb <= desc_error_cb;

  // Values outside 1 to DEPTH_MAX are stored as DEPTH_MAX.
  always_ff @(posedge clk)
    if (!rst_n)
      fill_depth <= DEPTH_MAX;
    else if (write_depth)
      fill_depth <= (held_wdata >= 32'd1 && held_wdata <= 32'(DEPTH_MAX)) ? held_wdata[3:0] : DEPTH_MAX;

  logic scratch_clk;

  harq_clock_gate u_scratch_gate (
    .clk,
    .enable(!rst_n || write_scratch),
    .scan_en(1'b0),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk)
    scratch <= rst_n ? held_wdata : '0;

  always_ff @(posedge clk)
    if (!rst_n)
      done_count <= '0;
    else if (done_count_inc)
      done_count <= done_count + 1'b1;

  // READ DATA
  // Held until the next access, so the APB side can take it once the acknowledge arrives.
  logic rdata_clk;

  harq_clock_gate u_rdata_gate (
    .clk,
    .enable(perform),
    .scan_en(1'b0),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    case (held_index)
      REG_STATUS: core_rdata <= 32'(status);
      REG_ERROR: core_rdata <= 32'(error);
      REG_ERROR_CB: core_rdata <= 32'(error_cb);
      REG_FILL_DEPTH: core_rdata <= 32'(fill_depth);
      REG_DONE_COUNT: core_rdata <= done_count;
      REG_SCRATCH: core_rdata <= scratch;
      default: core_rdata <= '0;
    endcase

endmodule
