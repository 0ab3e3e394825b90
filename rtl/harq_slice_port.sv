// Band registers, credit counters and channel merge between the units and one slice.
module harq_slice_port
  import harq_pkg::*;
#(
  parameter int WEST_STAGES = 1,     // combine and delivery channels
  parameter int MIDDLE_STAGES = 1,   // spill, fill and clear channels, slice reset
  parameter int EAST_STAGES = 1      // rate-matcher and encoder channels
) (
  input logic clk,
  input logic rst_n,

  // COMBINE REQUESTS
  input logic cmb_valid,
  output logic cmb_ready,
  input logic [ADDR_W-1:0] cmb_addr,
  input logic [1:0] cmb_slot,
  input logic [CMB_W-1:0] cmb_data,

  // DELIVERY READS
  input logic dl_valid,
  output logic dl_ready,
  input logic [ADDR_W-1:0] dl_addr,
  input logic [TAG_W-2:0] dl_tag,

  // SPILL READS
  input logic sp_valid,
  output logic sp_ready,
  input logic [ADDR_W-1:0] sp_addr,
  input logic [TAG_W-2:0] sp_tag,

  // RATE-MATCHER READS
  input logic tr_valid,
  output logic tr_ready,
  input logic [ADDR_W-1:0] tr_addr,
  input logic [TAG_W-1:0] tr_tag,

  // ENCODER WRITES
  input logic ew_valid,
  output logic ew_ready,
  input logic [ADDR_W-1:0] ew_addr,
  input logic [1:0] ew_slot,
  input logic [WORD_W-1:0] ew_data,

  // FILL WRITES
  input logic fw_valid,
  output logic fw_ready,
  input logic [ADDR_W-1:0] fw_addr,
  input logic [1:0] fw_slot,
  input logic [WORD_W-1:0] fw_data,

  // CLEARS
  input logic cl_valid,
  output logic cl_ready,
  input logic [ROW_W-1:0] cl_row,
  input logic [7:0] cl_count,

  // RESPONSES AND REPORTS
  output logic dl_rsp_valid,
  output logic [TAG_W-2:0] dl_rsp_tag,
  output logic [WORD_W-1:0] dl_rsp_data,
  output logic sp_rsp_valid,
  output logic [TAG_W-2:0] sp_rsp_tag,
  output logic [WORD_W-1:0] sp_rsp_data,
  output logic tr_rsp_valid,
  output logic [TAG_W-1:0] tr_rsp_tag,
  output logic [WORD_W-1:0] tr_rsp_data,
  output logic [SLOTS*COUNT_W-1:0] rep_cmb,
  output logic [2*COUNT_W-1:0] ew_rep_wr,   // write slots 0 and 1
  output logic [2*COUNT_W-1:0] fw_rep_wr,   // write slots 2 and 3
  output logic rep_clear,

  // SLICE SIDE
  output logic slice_rst_n,
  output logic slice_cmb_valid,
  output logic [ADDR_W-1:0] slice_cmb_addr,
  output logic [1:0] slice_cmb_slot,
  output logic [CMB_W-1:0] slice_cmb_data,
  output logic slice_rd_valid,
  output logic [ADDR_W-1:0] slice_rd_addr,
  output logic [TAG_W-1:0] slice_rd_tag,
  output logic slice_tr_valid,
  output logic [ADDR_W-1:0] slice_tr_addr,
  output logic [TAG_W-1:0] slice_tr_tag,
  output logic slice_wr_valid,
  output logic [1:0] slice_wr_op,
  output logic [1:0] slice_wr_slot,
  output logic [ADDR_W-1:0] slice_wr_addr,
  output logic [WORD_W-1:0] slice_wr_data,
  input logic slice_cmb_credit,
  input logic slice_rd_credit,
  input logic slice_tr_credit,
  input logic slice_wr_credit,
  input logic slice_rsp0_valid,
  input logic [TAG_W-1:0] slice_rsp0_tag,
  input logic [WORD_W-1:0] slice_rsp0_data,
  input logic slice_rsp1_valid,
  input logic [TAG_W-1:0] slice_rsp1_tag,
  input logic [WORD_W-1:0] slice_rsp1_data,
  input logic [SLOTS*COUNT_W-1:0] slice_done_cmb,
  input logic [SLOTS*COUNT_W-1:0] slice_done_wr,
  input logic slice_done_clear
);

  // PLACEMENT
  // A channel's credit counter sits by its unit and its stage registers are spread along the
  // band towards the slice; only the merge registers (merge_*) belong under the slice.

  // CREDIT SHARES
  // Each slice input queue has PORT_CREDITS entries. A port fed by several units splits
  // them into fixed shares, so a request that waits at the merge always has a queue entry.
  localparam int CMB_CREDITS = PORT_CREDITS;
  localparam int TR_CREDITS = PORT_CREDITS;
  localparam int DL_CREDITS = 6;
  localparam int SP_CREDITS = PORT_CREDITS - DL_CREDITS;
  localparam int CL_CREDITS = 1;
  localparam int EW_CREDITS = 4;
  localparam int FW_CREDITS = PORT_CREDITS - CL_CREDITS - EW_CREDITS;
  localparam int CREDIT_W = $clog2(PORT_CREDITS + 1);

  localparam int CMB_REQ_W = ADDR_W + 2 + CMB_W;
  localparam int RD_REQ_W = ADDR_W + TAG_W - 1;
  localparam int TR_REQ_W = ADDR_W + TAG_W;
  localparam int WR_REQ_W = ADDR_W + 2 + WORD_W;
  localparam int CL_REQ_W = ROW_W + 8;
  localparam int RSP0_W = TAG_W - 1 + WORD_W;
  localparam int RSP1_W = TAG_W + WORD_W;

  // SETTLING AFTER RESET
  // The slice leaves reset some cycles after the band, and credits, responses and reports
  // that it sent before its reset are still in the return registers. The port therefore
  // keeps every request channel closed and drops whatever comes back for QUIET_CYCLES.
  localparam int QUIET_CYCLES = 16;
  localparam int QUIET_W = $clog2(QUIET_CYCLES + 1);

  logic [QUIET_W-1:0] quiet_count;
  logic settled;

  always_ff @(posedge clk)
    if (!rst_n)
      quiet_count <= QUIET_W'(QUIET_CYCLES);
    else if (quiet_count != 0)
      quiet_count <= quiet_count - 1'b1;

  always_ff @(posedge clk)
    if (!rst_n)
      settled <= 1'b0;
    else
      settled <= quiet_count == 0;

  // SLICE RESET
  logic [MIDDLE_STAGES-1:0] reset_pipe;
  logic [MIDDLE_STAGES-1:0] reset_chain;

  assign reset_chain = MIDDLE_STAGES'({reset_pipe, rst_n});

  always_ff @(posedge clk)
    reset_pipe <= reset_chain;

  assign slice_rst_n = reset_pipe[MIDDLE_STAGES-1];

  // COMBINE CHANNEL
  logic [CREDIT_W-1:0] cmb_credits;
  logic cmb_take;
  logic [WEST_STAGES-1:0] cmb_pipe_valid;
  logic [WEST_STAGES-1:0][CMB_REQ_W-1:0] cmb_pipe;
  logic [WEST_STAGES-1:0] cmb_chain_valid;
  logic [WEST_STAGES-1:0][CMB_REQ_W-1:0] cmb_chain;
  logic [WEST_STAGES-1:0] cmb_return;
  logic [WEST_STAGES-1:0] cmb_return_chain;

  assign cmb_ready = settled && cmb_credits != 0;
  assign cmb_take = cmb_valid && cmb_ready;
  assign cmb_chain_valid = WEST_STAGES'({cmb_pipe_valid, cmb_take});
  assign cmb_chain = (WEST_STAGES * CMB_REQ_W)'({cmb_pipe, {cmb_addr, cmb_slot, cmb_data}});

  always_ff @(posedge clk)
    if (!rst_n)
      cmb_pipe_valid <= '0;
    else
      cmb_pipe_valid <= cmb_chain_valid;

  always_ff @(posedge clk)
    for (int i = 0; i < WEST_STAGES; i++)
      if (cmb_chain_valid[i])
        cmb_pipe[i] <= cmb_chain[i];

  assign cmb_return_chain = WEST_STAGES'({cmb_return, slice_cmb_credit && settled});

  always_ff @(posedge clk)
    if (!rst_n)
      cmb_return <= '0;
    else
      cmb_return <= cmb_return_chain;

  always_ff @(posedge clk)
    if (!rst_n || !settled)
      cmb_credits <= CREDIT_W'(CMB_CREDITS);
    else
      cmb_credits <= cmb_credits - CREDIT_W'(cmb_take) + CREDIT_W'(cmb_return[WEST_STAGES-1]);

  assign slice_cmb_valid = cmb_pipe_valid[WEST_STAGES-1];
  assign {slice_cmb_addr, slice_cmb_slot, slice_cmb_data} = cmb_pipe[WEST_STAGES-1];

  // RATE-MATCHER READ CHANNEL
  logic [CREDIT_W-1:0] tr_credits;
  logic tr_take;
  logic [EAST_STAGES-1:0] tr_pipe_valid;
  logic [EAST_STAGES-1:0][TR_REQ_W-1:0] tr_pipe;
  logic [EAST_STAGES-1:0] tr_chain_valid;
  logic [EAST_STAGES-1:0][TR_REQ_W-1:0] tr_chain;
  logic [EAST_STAGES-1:0] tr_return;
  logic [EAST_STAGES-1:0] tr_return_chain;

  assign tr_ready = settled && tr_credits != 0;
  assign tr_take = tr_valid && tr_ready;
  assign tr_chain_valid = EAST_STAGES'({tr_pipe_valid, tr_take});
  assign tr_chain = (EAST_STAGES * TR_REQ_W)'({tr_pipe, {tr_addr, tr_tag}});

  always_ff @(posedge clk)
    if (!rst_n)
      tr_pipe_valid <= '0;
    else
      tr_pipe_valid <= tr_chain_valid;

  always_ff @(posedge clk)
    for (int i = 0; i < EAST_STAGES; i++)
      if (tr_chain_valid[i])
        tr_pipe[i] <= tr_chain[i];

  assign tr_return_chain = EAST_STAGES'({tr_return, slice_tr_credit && settled});

  always_ff @(posedge clk)
    if (!rst_n)
      tr_return <= '0;
    else
      tr_return <= tr_return_chain;

  always_ff @(posedge clk)
    if (!rst_n || !settled)
      tr_credits <= CREDIT_W'(TR_CREDITS);
    else
      tr_credits <= tr_credits - CREDIT_W'(tr_take) + CREDIT_W'(tr_return[EAST_STAGES-1]);

  assign slice_tr_valid = tr_pipe_valid[EAST_STAGES-1];
  assign {slice_tr_addr, slice_tr_tag} = tr_pipe[EAST_STAGES-1];

  // DELIVERY READ CHANNEL
  logic [CREDIT_W-1:0] dl_credits;
  logic dl_take;
  logic [WEST_STAGES-1:0] dl_pipe_valid;
  logic [WEST_STAGES-1:0][RD_REQ_W-1:0] dl_pipe;
  logic [WEST_STAGES-1:0] dl_chain_valid;
  logic [WEST_STAGES-1:0][RD_REQ_W-1:0] dl_chain;
  logic [WEST_STAGES-1:0] dl_return;
  logic [WEST_STAGES-1:0] dl_return_chain;
  logic dl_credit_back;

  assign dl_ready = settled && dl_credits != 0;
  assign dl_take = dl_valid && dl_ready;
  assign dl_chain_valid = WEST_STAGES'({dl_pipe_valid, dl_take});
  assign dl_chain = (WEST_STAGES * RD_REQ_W)'({dl_pipe, {dl_addr, dl_tag}});

  always_ff @(posedge clk)
    if (!rst_n)
      dl_pipe_valid <= '0;
    else
      dl_pipe_valid <= dl_chain_valid;

  always_ff @(posedge clk)
    for (int i = 0; i < WEST_STAGES; i++)
      if (dl_chain_valid[i])
        dl_pipe[i] <= dl_chain[i];

  assign dl_return_chain = WEST_STAGES'({dl_return, dl_credit_back});

  always_ff @(posedge clk)
    if (!rst_n)
      dl_return <= '0;
    else
      dl_return <= dl_return_chain;

  always_ff @(posedge clk)
    if (!rst_n || !settled)
      dl_credits <= CREDIT_W'(DL_CREDITS);
    else
      dl_credits <= dl_credits - CREDIT_W'(dl_take) + CREDIT_W'(dl_return[WEST_STAGES-1]);

  // SPILL READ CHANNEL
  logic [CREDIT_W-1:0] sp_credits;
  logic sp_take;
  logic [MIDDLE_STAGES-1:0] sp_pipe_valid;
  logic [MIDDLE_STAGES-1:0][RD_REQ_W-1:0] sp_pipe;
  logic [MIDDLE_STAGES-1:0] sp_chain_valid;
  logic [MIDDLE_STAGES-1:0][RD_REQ_W-1:0] sp_chain;
  logic [MIDDLE_STAGES-1:0] sp_return;
  logic [MIDDLE_STAGES-1:0] sp_return_chain;
  logic sp_credit_back;

  assign sp_ready = settled && sp_credits != 0;
  assign sp_take = sp_valid && sp_ready;
  assign sp_chain_valid = MIDDLE_STAGES'({sp_pipe_valid, sp_take});
  assign sp_chain = (MIDDLE_STAGES * RD_REQ_W)'({sp_pipe, {sp_addr, sp_tag}});

  always_ff @(posedge clk)
    if (!rst_n)
      sp_pipe_valid <= '0;
    else
      sp_pipe_valid <= sp_chain_valid;

  always_ff @(posedge clk)
    for (int i = 0; i < MIDDLE_STAGES; i++)
      if (sp_chain_valid[i])
        sp_pipe[i] <= sp_chain[i];

  assign sp_return_chain = MIDDLE_STAGES'({sp_return, sp_credit_back});

  always_ff @(posedge clk)
    if (!rst_n)
      sp_return <= '0;
    else
      sp_return <= sp_return_chain;

  always_ff @(posedge clk)
    if (!rst_n || !settled)
      sp_credits <= CREDIT_W'(SP_CREDITS);
    else
      sp_credits <= sp_credits - CREDIT_W'(sp_take) + CREDIT_W'(sp_return[MIDDLE_STAGES-1]);

  // SPILL WAITING QUEUE
  // Spill reads wait here while a delivery read takes the slice's read port. The share
  // bounds the entries, since every request in the band holds one of its credits.
  localparam int SP_PTR_W = $clog2(SP_CREDITS);

  logic [SP_CREDITS-1:0][RD_REQ_W-1:0] merge_sp_queue;
  logic [SP_PTR_W-1:0] merge_sp_head;
  logic [SP_PTR_W-1:0] merge_sp_tail;
  logic [CREDIT_W-1:0] merge_sp_queued;
  logic sp_push;
  logic sp_pop;

  assign sp_push = sp_pipe_valid[MIDDLE_STAGES-1];

  always_ff @(posedge clk)
    if (sp_push)
      merge_sp_queue[merge_sp_tail] <= sp_pipe[MIDDLE_STAGES-1];

  always_ff @(posedge clk)
    if (!rst_n) begin
      merge_sp_head <= '0;
      merge_sp_tail <= '0;
      merge_sp_queued <= '0;
    end else begin
      if (sp_push)
        merge_sp_tail <= merge_sp_tail == SP_PTR_W'(SP_CREDITS - 1) ? '0 : merge_sp_tail + 1'b1;
      if (sp_pop)
        merge_sp_head <= merge_sp_head == SP_PTR_W'(SP_CREDITS - 1) ? '0 : merge_sp_head + 1'b1;
      merge_sp_queued <= merge_sp_queued + CREDIT_W'(sp_push) - CREDIT_W'(sp_pop);
    end

  // READ MERGE
  // Delivery reads go first. The slice's returned read credits are handed back to the two
  // units in turn among those with requests in the slice; the shares stay exact whatever
  // order the slice serves its queue in.
  logic dl_sent;
  logic [CREDIT_W-1:0] merge_dl_held;
  logic [CREDIT_W-1:0] merge_sp_held;
  logic merge_rd_turn_sp;
  logic rd_credit;

  assign dl_sent = dl_pipe_valid[WEST_STAGES-1];
  assign sp_pop = !dl_sent && merge_sp_queued != 0;

  assign slice_rd_valid = dl_sent || sp_pop;
  assign slice_rd_addr = dl_sent ? dl_pipe[WEST_STAGES-1][RD_REQ_W-1 -: ADDR_W] : merge_sp_queue[merge_sp_head][RD_REQ_W-1 -: ADDR_W];
  assign slice_rd_tag = dl_sent ? {1'b0, dl_pipe[WEST_STAGES-1][TAG_W-2:0]} : {1'b1, merge_sp_queue[merge_sp_head][TAG_W-2:0]};

  assign rd_credit = slice_rd_credit && settled;
  assign sp_credit_back = rd_credit && merge_sp_held != 0 && (merge_rd_turn_sp || merge_dl_held == 0);
  assign dl_credit_back = rd_credit && !sp_credit_back;

  always_ff @(posedge clk)
    if (!rst_n || !settled) begin
      merge_dl_held <= '0;
      merge_sp_held <= '0;
      merge_rd_turn_sp <= 1'b0;
    end else begin
      merge_dl_held <= merge_dl_held + CREDIT_W'(dl_sent) - CREDIT_W'(dl_credit_back);
      merge_sp_held <= merge_sp_held + CREDIT_W'(sp_pop) - CREDIT_W'(sp_credit_back);
      if (rd_credit)
        merge_rd_turn_sp <= !sp_credit_back;
    end

  // CLEAR CHANNEL
  logic [CREDIT_W-1:0] cl_credits;
  logic cl_take;
  logic [MIDDLE_STAGES-1:0] cl_pipe_valid;
  logic [MIDDLE_STAGES-1:0][CL_REQ_W-1:0] cl_pipe;
  logic [MIDDLE_STAGES-1:0] cl_chain_valid;
  logic [MIDDLE_STAGES-1:0][CL_REQ_W-1:0] cl_chain;
  logic [MIDDLE_STAGES-1:0] cl_return;
  logic [MIDDLE_STAGES-1:0] cl_return_chain;
  logic cl_credit_back;

  assign cl_ready = settled && cl_credits != 0;
  assign cl_take = cl_valid && cl_ready;
  assign cl_chain_valid = MIDDLE_STAGES'({cl_pipe_valid, cl_take});
  assign cl_chain = (MIDDLE_STAGES * CL_REQ_W)'({cl_pipe, {cl_row, cl_count}});

  always_ff @(posedge clk)
    if (!rst_n)
      cl_pipe_valid <= '0;
    else
      cl_pipe_valid <= cl_chain_valid;

  always_ff @(posedge clk)
    for (int i = 0; i < MIDDLE_STAGES; i++)
      if (cl_chain_valid[i])
        cl_pipe[i] <= cl_chain[i];

  assign cl_return_chain = MIDDLE_STAGES'({cl_return, cl_credit_back});

  always_ff @(posedge clk)
    if (!rst_n)
      cl_return <= '0;
    else
      cl_return <= cl_return_chain;

  always_ff @(posedge clk)
    if (!rst_n || !settled)
      cl_credits <= CREDIT_W'(CL_CREDITS);
    else
      cl_credits <= cl_credits - CREDIT_W'(cl_take) + CREDIT_W'(cl_return[MIDDLE_STAGES-1]);

  // ENCODER WRITE CHANNEL
  logic [CREDIT_W-1:0] ew_credits;
  logic ew_take;
  logic [EAST_STAGES-1:0] ew_pipe_valid;
  logic [EAST_STAGES-1:0][WR_REQ_W-1:0] ew_pipe;
  logic [EAST_STAGES-1:0] ew_chain_valid;
  logic [EAST_STAGES-1:0][WR_REQ_W-1:0] ew_chain;
  logic [EAST_STAGES-1:0] ew_return;
  logic [EAST_STAGES-1:0] ew_return_chain;
  logic ew_credit_back;

  assign ew_ready = settled && ew_credits != 0;
  assign ew_take = ew_valid && ew_ready;
  assign ew_chain_valid = EAST_STAGES'({ew_pipe_valid, ew_take});
  assign ew_chain = (EAST_STAGES * WR_REQ_W)'({ew_pipe, {ew_addr, ew_slot, ew_data}});

  always_ff @(posedge clk)
    if (!rst_n)
      ew_pipe_valid <= '0;
    else
      ew_pipe_valid <= ew_chain_valid;

  always_ff @(posedge clk)
    for (int i = 0; i < EAST_STAGES; i++)
      if (ew_chain_valid[i])
        ew_pipe[i] <= ew_chain[i];

  assign ew_return_chain = EAST_STAGES'({ew_return, ew_credit_back});

  always_ff @(posedge clk)
    if (!rst_n)
      ew_return <= '0;
    else
      ew_return <= ew_return_chain;

  always_ff @(posedge clk)
    if (!rst_n || !settled)
      ew_credits <= CREDIT_W'(EW_CREDITS);
    else
      ew_credits <= ew_credits - CREDIT_W'(ew_take) + CREDIT_W'(ew_return[EAST_STAGES-1]);

  // FILL WRITE CHANNEL
  logic [CREDIT_W-1:0] fw_credits;
  logic fw_take;
  logic [MIDDLE_STAGES-1:0] fw_pipe_valid;
  logic [MIDDLE_STAGES-1:0][WR_REQ_W-1:0] fw_pipe;
  logic [MIDDLE_STAGES-1:0] fw_chain_valid;
  logic [MIDDLE_STAGES-1:0][WR_REQ_W-1:0] fw_chain;
  logic [MIDDLE_STAGES-1:0] fw_return;
  logic [MIDDLE_STAGES-1:0] fw_return_chain;
  logic fw_credit_back;

  assign fw_ready = settled && fw_credits != 0;
  assign fw_take = fw_valid && fw_ready;
  assign fw_chain_valid = MIDDLE_STAGES'({fw_pipe_valid, fw_take});
  assign fw_chain = (MIDDLE_STAGES * WR_REQ_W)'({fw_pipe, {fw_addr, fw_slot, fw_data}});

  always_ff @(posedge clk)
    if (!rst_n)
      fw_pipe_valid <= '0;
    else
      fw_pipe_valid <= fw_chain_valid;

  always_ff @(posedge clk)
    for (int i = 0; i < MIDDLE_STAGES; i++)
      if (fw_chain_valid[i])
        fw_pipe[i] <= fw_chain[i];

  assign fw_return_chain = MIDDLE_STAGES'({fw_return, fw_credit_back});

  always_ff @(posedge clk)
    if (!rst_n)
      fw_return <= '0;
    else
      fw_return <= fw_return_chain;

  always_ff @(posedge clk)
    if (!rst_n || !settled)
      fw_credits <= CREDIT_W'(FW_CREDITS);
    else
      fw_credits <= fw_credits - CREDIT_W'(fw_take) + CREDIT_W'(fw_return[MIDDLE_STAGES-1]);

  // ENCODER AND FILL WAITING QUEUES
  localparam int EW_PTR_W = $clog2(EW_CREDITS);
  localparam int FW_PTR_W = $clog2(FW_CREDITS);

  logic [EW_CREDITS-1:0][WR_REQ_W-1:0] merge_ew_queue;
  logic [EW_PTR_W-1:0] merge_ew_head;
  logic [EW_PTR_W-1:0] merge_ew_tail;
  logic [CREDIT_W-1:0] merge_ew_queued;
  logic ew_push;
  logic ew_pop;
  logic [FW_CREDITS-1:0][WR_REQ_W-1:0] merge_fw_queue;
  logic [FW_PTR_W-1:0] merge_fw_head;
  logic [FW_PTR_W-1:0] merge_fw_tail;
  logic [CREDIT_W-1:0] merge_fw_queued;
  logic fw_push;
  logic fw_pop;

  assign ew_push = ew_pipe_valid[EAST_STAGES-1];
  assign fw_push = fw_pipe_valid[MIDDLE_STAGES-1];

  always_ff @(posedge clk)
    if (ew_push)
      merge_ew_queue[merge_ew_tail] <= ew_pipe[EAST_STAGES-1];

  always_ff @(posedge clk)
    if (fw_push)
      merge_fw_queue[merge_fw_tail] <= fw_pipe[MIDDLE_STAGES-1];

  always_ff @(posedge clk)
    if (!rst_n) begin
      merge_ew_head <= '0;
      merge_ew_tail <= '0;
      merge_ew_queued <= '0;
    end else begin
      if (ew_push)
        merge_ew_tail <= merge_ew_tail == EW_PTR_W'(EW_CREDITS - 1) ? '0 : merge_ew_tail + 1'b1;
      if (ew_pop)
        merge_ew_head <= merge_ew_head == EW_PTR_W'(EW_CREDITS - 1) ? '0 : merge_ew_head + 1'b1;
      merge_ew_queued <= merge_ew_queued + CREDIT_W'(ew_push) - CREDIT_W'(ew_pop);
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      merge_fw_head <= '0;
      merge_fw_tail <= '0;
      merge_fw_queued <= '0;
    end else begin
      if (fw_push)
        merge_fw_tail <= merge_fw_tail == FW_PTR_W'(FW_CREDITS - 1) ? '0 : merge_fw_tail + 1'b1;
      if (fw_pop)
        merge_fw_head <= merge_fw_head == FW_PTR_W'(FW_CREDITS - 1) ? '0 : merge_fw_head + 1'b1;
      merge_fw_queued <= merge_fw_queued + CREDIT_W'(fw_push) - CREDIT_W'(fw_pop);
    end

  // WRITE MERGE
  // Clears go first, then encoder writes, then fill writes. Returned write credits go to
  // the three units in turn, as for reads.
  logic cl_sent;
  logic [WR_REQ_W-1:0] wr_request;
  logic [CREDIT_W-1:0] merge_cl_held;
  logic [CREDIT_W-1:0] merge_ew_held;
  logic [CREDIT_W-1:0] merge_fw_held;
  logic [1:0] merge_wr_turn;                     // 0 clear, 1 encoder, 2 fill first
  logic wr_credit;
  logic cl_first;
  logic ew_first;
  logic fw_first;

  assign cl_sent = cl_pipe_valid[MIDDLE_STAGES-1];
  assign ew_pop = !cl_sent && merge_ew_queued != 0;
  assign fw_pop = !cl_sent && merge_ew_queued == 0 && merge_fw_queued != 0;
  assign wr_request = ew_pop ? merge_ew_queue[merge_ew_head] : merge_fw_queue[merge_fw_head];

  assign slice_wr_valid = cl_sent || ew_pop || fw_pop;
  assign slice_wr_op = cl_sent ? WR_CLEAR : WR_WRITE;
  assign slice_wr_slot = cl_sent ? 2'd0 : wr_request[WORD_W+1:WORD_W];
  assign slice_wr_addr = cl_sent ? {cl_pipe[MIDDLE_STAGES-1][CL_REQ_W-1 -: ROW_W], BANK_W'(0)} : wr_request[WR_REQ_W-1 -: ADDR_W];
  assign slice_wr_data = cl_sent ? WORD_W'(cl_pipe[MIDDLE_STAGES-1][7:0]) : wr_request[WORD_W-1:0];

  assign wr_credit = slice_wr_credit && settled;
  assign cl_first = merge_cl_held != 0 && (merge_wr_turn == 2'd0 || (merge_wr_turn == 2'd1 && merge_ew_held == 0 && merge_fw_held == 0) || (merge_wr_turn == 2'd2 && merge_fw_held == 0));
  assign ew_first = merge_ew_held != 0 && !cl_first && (merge_wr_turn != 2'd2 || merge_fw_held == 0);
  assign fw_first = !cl_first && !ew_first;
  assign cl_credit_back = wr_credit && cl_first;
  assign ew_credit_back = wr_credit && ew_first;
  assign fw_credit_back = wr_credit && fw_first;

  always_ff @(posedge clk)
    if (!rst_n || !settled) begin
      merge_cl_held <= '0;
      merge_ew_held <= '0;
      merge_fw_held <= '0;
      merge_wr_turn <= 2'd0;
    end else begin
      merge_cl_held <= merge_cl_held + CREDIT_W'(cl_sent) - CREDIT_W'(cl_credit_back);
      merge_ew_held <= merge_ew_held + CREDIT_W'(ew_pop) - CREDIT_W'(ew_credit_back);
      merge_fw_held <= merge_fw_held + CREDIT_W'(fw_pop) - CREDIT_W'(fw_credit_back);
      if (wr_credit)
        merge_wr_turn <= cl_first ? 2'd1 : ew_first ? 2'd2 : 2'd0;
    end

  // READ RESPONSES
  logic [WEST_STAGES-1:0] dl_rsp_pipe_valid;
  logic [WEST_STAGES-1:0][RSP0_W-1:0] dl_rsp_pipe;
  logic [WEST_STAGES-1:0] dl_rsp_chain_valid;
  logic [WEST_STAGES-1:0][RSP0_W-1:0] dl_rsp_chain;
  logic [MIDDLE_STAGES-1:0] sp_rsp_pipe_valid;
  logic [MIDDLE_STAGES-1:0][RSP0_W-1:0] sp_rsp_pipe;
  logic [MIDDLE_STAGES-1:0] sp_rsp_chain_valid;
  logic [MIDDLE_STAGES-1:0][RSP0_W-1:0] sp_rsp_chain;
  logic [EAST_STAGES-1:0] tr_rsp_pipe_valid;
  logic [EAST_STAGES-1:0][RSP1_W-1:0] tr_rsp_pipe;
  logic [EAST_STAGES-1:0] tr_rsp_chain_valid;
  logic [EAST_STAGES-1:0][RSP1_W-1:0] tr_rsp_chain;

  assign dl_rsp_chain_valid = WEST_STAGES'({dl_rsp_pipe_valid, slice_rsp0_valid && !slice_rsp0_tag[TAG_W-1] && settled});
  assign dl_rsp_chain = (WEST_STAGES * RSP0_W)'({dl_rsp_pipe, {slice_rsp0_tag[TAG_W-2:0], slice_rsp0_data}});
  assign sp_rsp_chain_valid = MIDDLE_STAGES'({sp_rsp_pipe_valid, slice_rsp0_valid && slice_rsp0_tag[TAG_W-1] && settled});
  assign sp_rsp_chain = (MIDDLE_STAGES * RSP0_W)'({sp_rsp_pipe, {slice_rsp0_tag[TAG_W-2:0], slice_rsp0_data}});
  assign tr_rsp_chain_valid = EAST_STAGES'({tr_rsp_pipe_valid, slice_rsp1_valid && settled});
  assign tr_rsp_chain = (EAST_STAGES * RSP1_W)'({tr_rsp_pipe, {slice_rsp1_tag, slice_rsp1_data}});

  always_ff @(posedge clk)
    if (!rst_n) begin
      dl_rsp_pipe_valid <= '0;
      sp_rsp_pipe_valid <= '0;
      tr_rsp_pipe_valid <= '0;
    end else begin
      dl_rsp_pipe_valid <= dl_rsp_chain_valid;
      sp_rsp_pipe_valid <= sp_rsp_chain_valid;
      tr_rsp_pipe_valid <= tr_rsp_chain_valid;
    end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WEST_STAGES; i++)
      if (dl_rsp_chain_valid[i])
        dl_rsp_pipe[i] <= dl_rsp_chain[i];
    for (int i = 0; i < MIDDLE_STAGES; i++)
      if (sp_rsp_chain_valid[i])
        sp_rsp_pipe[i] <= sp_rsp_chain[i];
    for (int i = 0; i < EAST_STAGES; i++)
      if (tr_rsp_chain_valid[i])
        tr_rsp_pipe[i] <= tr_rsp_chain[i];
  end

  assign dl_rsp_valid = dl_rsp_pipe_valid[WEST_STAGES-1];
  assign {dl_rsp_tag, dl_rsp_data} = dl_rsp_pipe[WEST_STAGES-1];
  assign sp_rsp_valid = sp_rsp_pipe_valid[MIDDLE_STAGES-1];
  assign {sp_rsp_tag, sp_rsp_data} = sp_rsp_pipe[MIDDLE_STAGES-1];
  assign tr_rsp_valid = tr_rsp_pipe_valid[EAST_STAGES-1];
  assign {tr_rsp_tag, tr_rsp_data} = tr_rsp_pipe[EAST_STAGES-1];

  // REPORTS
  logic [WEST_STAGES-1:0][SLOTS*COUNT_W-1:0] cmb_report;
  logic [WEST_STAGES-1:0][SLOTS*COUNT_W-1:0] cmb_report_chain;
  logic [EAST_STAGES-1:0][2*COUNT_W-1:0] ew_report;
  logic [EAST_STAGES-1:0][2*COUNT_W-1:0] ew_report_chain;
  logic [MIDDLE_STAGES-1:0][2*COUNT_W-1:0] fw_report;
  logic [MIDDLE_STAGES-1:0][2*COUNT_W-1:0] fw_report_chain;
  logic [MIDDLE_STAGES-1:0] clear_report;
  logic [MIDDLE_STAGES-1:0] clear_report_chain;

  assign cmb_report_chain = (WEST_STAGES * SLOTS*COUNT_W)'({cmb_report, settled ? slice_done_cmb : '0});
  assign ew_report_chain = (EAST_STAGES * 2*COUNT_W)'({ew_report, settled ? slice_done_wr[2*COUNT_W-1:0] : '0});
  assign fw_report_chain = (MIDDLE_STAGES * 2*COUNT_W)'({fw_report, settled ? slice_done_wr[SLOTS*COUNT_W-1 -: 2*COUNT_W] : '0});
  assign clear_report_chain = MIDDLE_STAGES'({clear_report, slice_done_clear && settled});

  always_ff @(posedge clk)
    if (!rst_n) begin
      cmb_report <= '0;
      ew_report <= '0;
      fw_report <= '0;
      clear_report <= '0;
    end else begin
      cmb_report <= cmb_report_chain;
      ew_report <= ew_report_chain;
      fw_report <= fw_report_chain;
      clear_report <= clear_report_chain;
    end

  assign rep_cmb = cmb_report[WEST_STAGES-1];
  assign ew_rep_wr = ew_report[EAST_STAGES-1];
  assign fw_rep_wr = fw_report[MIDDLE_STAGES-1];
  assign rep_clear = clear_report[MIDDLE_STAGES-1];

  // CHECKS
  // The shares keep every waiting queue within its size.
  always_ff @(posedge clk)
    if (rst_n && settled) begin
      assert (merge_sp_queued <= CREDIT_W'(SP_CREDITS));
      assert (merge_ew_queued <= CREDIT_W'(EW_CREDITS));
      assert (merge_fw_queued <= CREDIT_W'(FW_CREDITS));
      assert (!slice_rd_credit || merge_dl_held != 0 || merge_sp_held != 0);
      assert (!slice_wr_credit || merge_cl_held != 0 || merge_ew_held != 0 || merge_fw_held != 0);
    end

endmodule
