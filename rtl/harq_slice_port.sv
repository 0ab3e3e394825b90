// Band registers, credit counters and channel merge between the units and one slice.
module harq_slice_port
  import harq_pkg::*;
#(
  parameter int WEST_STAGES = 1,            // receive units to the slice, edge register included
  parameter int MIDDLE_STAGES = 1,          // link and descriptor unit to the slice, slice reset
  parameter int EAST_STAGES = 1,            // transmit units to the slice
  parameter int WEST_RETURN_STAGES = 1,     // slice back to the receive units
  parameter int MIDDLE_RETURN_STAGES = 1,   // slice back to the link and descriptor unit
  parameter int EAST_RETURN_STAGES = 1,     // slice back to the transmit units
  parameter bit MIDDLE_WRITE_PHASE = 1'b0   // cycle parity in which fills and clears are taken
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
  // The registers that meet the slice's pins stand under the slice: the request chains' last
  // registers (edge_*), the credit split of the merged ports and the first register of the
  // return chains. The other band_* registers are spread along the band, and the credit
  // counters, settled flags and write phases stand by their units. A return chain of no
  // stages leads the slice's own output registers straight to a unit close by.

  // CREDIT SHARES
  // Each slice input queue has PORT_CREDITS entries. A port fed by several units splits
  // them into fixed shares, so a request that waits at the merge always has a queue entry.
  // Clears and fill writes come from the middle of the band and share one part.
  localparam int CMB_CREDITS = PORT_CREDITS;
  localparam int TR_CREDITS = PORT_CREDITS;
  localparam int DL_CREDITS = 6;
  localparam int SP_CREDITS = PORT_CREDITS - DL_CREDITS;
  localparam int EW_CREDITS = 4;
  localparam int MIDDLE_WRITE_CREDITS = PORT_CREDITS - EW_CREDITS;
  localparam int CREDIT_W = $clog2(PORT_CREDITS + 1);

  localparam int CMB_REQ_W = ADDR_W + 2 + CMB_W;
  localparam int RD_REQ_W = ADDR_W + TAG_W - 1;
  localparam int TR_REQ_W = ADDR_W + TAG_W;
  localparam int WR_REQ_W = 1 + 2 + ADDR_W + WORD_W;   // clear flag, slot, address, data
  localparam int RSP0_W = TAG_W - 1 + WORD_W;
  localparam int RSP1_W = TAG_W + WORD_W;

  // WRITE SLOTS
  // Encoder writes and middle writes reach the write merge in cycles of opposite parity, so
  // they never meet there and the merge needs no queue. A unit's request takes a fixed number
  // of cycles to the merge, so each side takes only in the cycles whose arrival is its own.
  localparam bit MIDDLE_ARRIVAL = MIDDLE_WRITE_PHASE ^ 1'((MIDDLE_STAGES - 1) % 2);
  localparam bit EAST_WRITE_PHASE = !MIDDLE_ARRIVAL ^ 1'((EAST_STAGES - 1) % 2);

  if (WEST_STAGES < 1 || MIDDLE_STAGES < 1 || EAST_STAGES < 1) begin : g_no_edge
    $error("every request channel needs its edge register");
  end

  // ==========================================================================================
  // SETTLING AFTER RESET
  // ==========================================================================================

  // The slice leaves reset some cycles after the band, and credits, responses and reports
  // that it sent before its reset are still on their way. The edge therefore drops whatever
  // comes back for QUIET_CYCLES, and each unit's end opens its request channels only when
  // the settled flag has come down its return chain.
  localparam int QUIET_CYCLES = 16;
  localparam int QUIET_W = $clog2(QUIET_CYCLES + 1);

  logic [QUIET_W-1:0] edge_quiet_count;
  logic edge_settled;

  always_ff @(posedge clk)
    if (!rst_n)
      edge_quiet_count <= QUIET_W'(QUIET_CYCLES);
    else if (edge_quiet_count != 0)
      edge_quiet_count <= edge_quiet_count - 1'b1;

  always_ff @(posedge clk)
    if (!rst_n)
      edge_settled <= 1'b0;
    else
      edge_settled <= edge_quiet_count == 0;

  // ==========================================================================================
  // RETURN CHAINS
  // ==========================================================================================

  // Index 0 is at the slice pins, index 1 the register at the slice edge and the last index
  // at the unit's end.
  typedef struct packed {
    logic settled;
    logic cmb_credit;
    logic dl_credit;
    logic rsp_valid;
    logic [SLOTS*COUNT_W-1:0] done_cmb;
  } west_return_t;

  typedef struct packed {
    logic settled;
    logic sp_credit;
    logic middle_write_credit;
    logic rsp_valid;
    logic [2*COUNT_W-1:0] done_wr;
    logic done_clear;
  } middle_return_t;

  typedef struct packed {
    logic settled;
    logic tr_credit;
    logic ew_credit;
    logic rsp_valid;
    logic [2*COUNT_W-1:0] done_wr;
  } east_return_t;

  west_return_t [WEST_RETURN_STAGES:0] band_west_return;
  logic [WEST_RETURN_STAGES:0][RSP0_W-1:0] band_dl_rsp;
  middle_return_t [MIDDLE_RETURN_STAGES:0] band_middle_return;
  logic [MIDDLE_RETURN_STAGES:0][RSP0_W-1:0] band_sp_rsp;
  east_return_t [EAST_RETURN_STAGES:0] band_east_return;
  logic [EAST_RETURN_STAGES:0][RSP1_W-1:0] band_tr_rsp;

  // The flops have an inverted output only, so past the first register each data stage
  // holds the complement of the one before and needs no inverter. A chain's last stage
  // then holds the complement when the chain has an even number of stages.
  // The first data stage is written whole with each response, so it takes one clock gate,
  // for synthesis infers none from the slice's pins. The test enables are tied low here and
  // joined to scan_en at the floorplan, as for the clock gates that synthesis infers. The
  // later stages load every cycle, since only a stage's valid bit tells whether its data
  // counts.
  // Delivery and spill responses share the slice's rsp0 pins, so their chains share the
  // first data register. Its own chain's valid bit tells each chain when the data is its own.
  if (WEST_RETURN_STAGES > 0 || MIDDLE_RETURN_STAGES > 0) begin : g_rsp0_edge
    logic rsp0_clk;
    logic [RSP0_W-1:0] edge_rsp0;

    harq_clock_gate u_rsp0_gate (
      .clk,
      .enable(slice_rsp0_valid),
      .scan_en(1'b0),
      .gated_clk(rsp0_clk)
    );

    always_ff @(posedge rsp0_clk)
      edge_rsp0 <= {slice_rsp0_tag[TAG_W-2:0], slice_rsp0_data};

    if (WEST_RETURN_STAGES > 0) begin : g_west
      assign band_dl_rsp[1] = edge_rsp0;
    end

    if (MIDDLE_RETURN_STAGES > 0) begin : g_middle
      assign band_sp_rsp[1] = edge_rsp0;
    end
  end

  for (genvar i = 0; i < WEST_RETURN_STAGES; i++) begin : g_west_return
    always_ff @(posedge clk)
      if (!rst_n)
        band_west_return[i+1] <= '0;
      else
        band_west_return[i+1] <= band_west_return[i];

    if (i > 0) begin : g_next
      always_ff @(posedge clk)
        band_dl_rsp[i+1] <= ~band_dl_rsp[i];
    end
  end

  for (genvar i = 0; i < MIDDLE_RETURN_STAGES; i++) begin : g_middle_return
    always_ff @(posedge clk)
      if (!rst_n)
        band_middle_return[i+1] <= '0;
      else
        band_middle_return[i+1] <= band_middle_return[i];

    if (i > 0) begin : g_next
      always_ff @(posedge clk)
        band_sp_rsp[i+1] <= ~band_sp_rsp[i];
    end
  end

  for (genvar i = 0; i < EAST_RETURN_STAGES; i++) begin : g_east_return
    always_ff @(posedge clk)
      if (!rst_n)
        band_east_return[i+1] <= '0;
      else
        band_east_return[i+1] <= band_east_return[i];

    if (i == 0) begin : g_first
      logic rsp_clk;
      logic [RSP1_W-1:0] edge_rsp;

      harq_clock_gate u_rsp_gate (
        .clk,
        .enable(band_east_return[0].rsp_valid),
        .scan_en(1'b0),
        .gated_clk(rsp_clk)
      );

      always_ff @(posedge rsp_clk)
        edge_rsp <= band_tr_rsp[0];

      assign band_tr_rsp[1] = edge_rsp;
    end else begin : g_next
      always_ff @(posedge clk)
        band_tr_rsp[i+1] <= ~band_tr_rsp[i];
    end
  end

  west_return_t west_end;
  middle_return_t middle_end;
  east_return_t east_end;

  assign west_end = band_west_return[WEST_RETURN_STAGES];
  assign middle_end = band_middle_return[MIDDLE_RETURN_STAGES];
  assign east_end = band_east_return[EAST_RETURN_STAGES];

  localparam bit WEST_RETURN_INVERTED = WEST_RETURN_STAGES % 2 == 0 && WEST_RETURN_STAGES != 0;
  localparam bit MIDDLE_RETURN_INVERTED = MIDDLE_RETURN_STAGES % 2 == 0 && MIDDLE_RETURN_STAGES != 0;
  localparam bit EAST_RETURN_INVERTED = EAST_RETURN_STAGES % 2 == 0 && EAST_RETURN_STAGES != 0;

  assign dl_rsp_valid = west_end.rsp_valid;
  assign {dl_rsp_tag, dl_rsp_data} = band_dl_rsp[WEST_RETURN_STAGES] ^ {RSP0_W{WEST_RETURN_INVERTED}};
  assign rep_cmb = west_end.done_cmb;
  assign sp_rsp_valid = middle_end.rsp_valid;
  assign {sp_rsp_tag, sp_rsp_data} = band_sp_rsp[MIDDLE_RETURN_STAGES] ^ {RSP0_W{MIDDLE_RETURN_INVERTED}};
  assign fw_rep_wr = middle_end.done_wr;
  assign rep_clear = middle_end.done_clear;
  assign tr_rsp_valid = east_end.rsp_valid;
  assign {tr_rsp_tag, tr_rsp_data} = band_tr_rsp[EAST_RETURN_STAGES] ^ {RSP1_W{EAST_RETURN_INVERTED}};
  assign ew_rep_wr = east_end.done_wr;

  // ==========================================================================================
  // REQUEST CHAINS
  // ==========================================================================================

  // Index 0 is at the unit's end and the last index reaches the edge.
  typedef struct packed {
    logic cmb_valid;
    logic dl_valid;
  } west_request_t;

  typedef struct packed {
    logic reset_n;
    logic sp_valid;
    logic middle_write_valid;
  } middle_request_t;

  typedef struct packed {
    logic tr_valid;
    logic ew_valid;
  } east_request_t;

  west_request_t [WEST_STAGES-1:0] band_west;
  logic [WEST_STAGES-1:0][CMB_REQ_W-1:0] band_cmb;
  logic [WEST_STAGES-1:0][RD_REQ_W-1:0] band_dl;
  middle_request_t [MIDDLE_STAGES-1:0] band_middle;
  logic [MIDDLE_STAGES-1:0][RD_REQ_W-1:0] band_sp;
  logic [MIDDLE_STAGES-1:0][WR_REQ_W-1:0] band_middle_write;
  east_request_t [EAST_STAGES-1:0] band_east;
  logic [EAST_STAGES-1:0][TR_REQ_W-1:0] band_tr;
  logic [EAST_STAGES-1:0][WR_REQ_W-1:0] band_ew;

  // WRITE CHAIN POLARITY
  // The write merge is logic, which takes the requests as they are from the inverted outputs
  // of flops that hold their complement. Each write chain's last stage therefore holds the
  // complement, and with no stage the encoder write engine's own register, which holds its
  // data inverted, serves as well.
  localparam int EW_RELAYS = EAST_STAGES - 1;
  localparam int MIDDLE_WRITE_RELAYS = MIDDLE_STAGES - 1;
  localparam bit EW_ARRIVAL_INVERTED = EW_RELAYS != 0;
  localparam bit MIDDLE_WRITE_ARRIVAL_INVERTED = MIDDLE_WRITE_RELAYS != 0;

  // The wide data stages are written whole, so each takes one clock gate.
  for (genvar i = 0; i < WEST_STAGES - 1; i++) begin : g_west_request
    always_ff @(posedge clk)
      if (!rst_n)
        band_west[i+1] <= '0;
      else
        band_west[i+1] <= band_west[i];

    logic cmb_clk;
    logic [CMB_REQ_W-1:0] cmb_held;

    harq_clock_gate u_cmb_gate (
      .clk,
      .enable(band_west[i].cmb_valid),
      .scan_en(1'b0),
      .gated_clk(cmb_clk)
    );

    always_ff @(posedge cmb_clk)
      cmb_held <= (i == 0 && WEST_STAGES % 2 == 0) ? band_cmb[i] : ~band_cmb[i];

    assign band_cmb[i+1] = cmb_held;

    always_ff @(posedge clk)
      if (band_west[i].dl_valid)
        band_dl[i+1] <= (i == 0 && WEST_STAGES % 2 == 0) ? band_dl[i] : ~band_dl[i];
  end

  for (genvar i = 0; i < MIDDLE_STAGES - 1; i++) begin : g_middle_request
    always_ff @(posedge clk)
      if (!rst_n)
        band_middle[i+1] <= '0;
      else
        band_middle[i+1] <= band_middle[i];

    always_ff @(posedge clk)
      if (band_middle[i].sp_valid)
        band_sp[i+1] <= (i == 0 && MIDDLE_STAGES % 2 == 0) ? band_sp[i] : ~band_sp[i];

    logic middle_write_clk;
    logic [WR_REQ_W-1:0] middle_write_held;

    harq_clock_gate u_middle_write_gate (
      .clk,
      .enable(band_middle[i].middle_write_valid),
      .scan_en(1'b0),
      .gated_clk(middle_write_clk)
    );

    always_ff @(posedge middle_write_clk)
      middle_write_held <= (i == 0 && MIDDLE_WRITE_RELAYS % 2 == 0) ? band_middle_write[i] : ~band_middle_write[i];

    assign band_middle_write[i+1] = middle_write_held;
  end

  for (genvar i = 0; i < EAST_STAGES - 1; i++) begin : g_east_request
    always_ff @(posedge clk)
      if (!rst_n)
        band_east[i+1] <= '0;
      else
        band_east[i+1] <= band_east[i];

    always_ff @(posedge clk)
      if (band_east[i].tr_valid)
        band_tr[i+1] <= (i == 0 && EAST_STAGES % 2 == 0) ? band_tr[i] : ~band_tr[i];

    logic ew_clk;
    logic [WR_REQ_W-1:0] ew_held;

    harq_clock_gate u_ew_gate (
      .clk,
      .enable(band_east[i].ew_valid),
      .scan_en(1'b0),
      .gated_clk(ew_clk)
    );

    always_ff @(posedge ew_clk)
      ew_held <= (i == 0 && EW_RELAYS % 2 == 0) ? band_ew[i] : ~band_ew[i];

    assign band_ew[i+1] = ew_held;
  end

  // As in the return chains, each data stage holds the complement of the one before. Outside
  // the write chains, the first stage is inverted or not so that the last one before the edge
  // holds the request as it is, and the edge registers, which hold the complement, need no
  // inverter. An inverted first stage takes the unit's output register straight from its
  // inverted output.
  logic [CMB_REQ_W-1:0] cmb_arrival;
  logic [RD_REQ_W-1:0] dl_arrival;
  logic [RD_REQ_W-1:0] sp_arrival;
  logic [WR_REQ_W-1:0] middle_write_arrival;
  logic [TR_REQ_W-1:0] tr_arrival;
  logic [WR_REQ_W-1:0] ew_arrival;

  assign cmb_arrival = band_cmb[WEST_STAGES-1];
  assign dl_arrival = band_dl[WEST_STAGES-1];
  assign sp_arrival = band_sp[MIDDLE_STAGES-1];
  assign middle_write_arrival = band_middle_write[MIDDLE_STAGES-1];
  assign tr_arrival = band_tr[EAST_STAGES-1];
  assign ew_arrival = band_ew[EAST_STAGES-1];

  west_request_t west_arrival;
  middle_request_t middle_arrival;
  east_request_t east_arrival;

  assign west_arrival = band_west[WEST_STAGES-1];
  assign middle_arrival = band_middle[MIDDLE_STAGES-1];
  assign east_arrival = band_east[EAST_STAGES-1];

  // ==========================================================================================
  // WEST END
  // ==========================================================================================

  // Each end keeps its own copy of the settled flag, so that ready comes from local flops.
  logic [CREDIT_W-1:0] cmb_credits;
  logic [CREDIT_W-1:0] dl_credits;
  logic west_settled;
  logic cmb_take;
  logic dl_take;

  always_ff @(posedge clk)
    if (!rst_n)
      west_settled <= 1'b0;
    else
      west_settled <= west_end.settled;

  assign cmb_ready = west_settled && cmb_credits != 0;
  assign dl_ready = west_settled && dl_credits != 0;
  assign cmb_take = cmb_valid && cmb_ready;
  assign dl_take = dl_valid && dl_ready;

  always_ff @(posedge clk)
    if (!rst_n) begin
      cmb_credits <= CREDIT_W'(CMB_CREDITS);
      dl_credits <= CREDIT_W'(DL_CREDITS);
    end else begin
      cmb_credits <= cmb_credits - CREDIT_W'(cmb_take) + CREDIT_W'(west_end.cmb_credit);
      dl_credits <= dl_credits - CREDIT_W'(dl_take) + CREDIT_W'(west_end.dl_credit);
    end

  assign band_west[0] = '{cmb_valid: cmb_take, dl_valid: dl_take};
  assign band_cmb[0] = {cmb_addr, cmb_slot, cmb_data};
  assign band_dl[0] = {dl_addr, dl_tag};

  // ==========================================================================================
  // MIDDLE END
  // ==========================================================================================

  // Clears go ahead of fill writes into the middle write chain. A clear uses only the low
  // byte of the data, and carries the fill's other bits to save their multiplexers.
  logic [CREDIT_W-1:0] sp_credits;
  logic [CREDIT_W-1:0] middle_write_credits;
  logic middle_settled;
  logic middle_phase;
  logic sp_take;
  logic cl_take;
  logic fw_take;

  always_ff @(posedge clk)
    if (!rst_n) begin
      middle_settled <= 1'b0;
      middle_phase <= 1'b0;
    end else begin
      middle_settled <= middle_end.settled;
      middle_phase <= !middle_phase;
    end

  assign sp_ready = middle_settled && sp_credits != 0;
  assign cl_ready = middle_settled && middle_write_credits != 0 && middle_phase == MIDDLE_WRITE_PHASE;
  assign fw_ready = cl_ready && !cl_valid;
  assign sp_take = sp_valid && sp_ready;
  assign cl_take = cl_valid && cl_ready;
  assign fw_take = fw_valid && fw_ready;

  // The fill's write valid comes late from the link, so both sums are formed from registers
  // alone and the take only selects between them.
  logic [CREDIT_W-1:0] middle_write_kept;
  logic [CREDIT_W-1:0] middle_write_spent;

  assign middle_write_kept = middle_write_credits + CREDIT_W'(middle_end.middle_write_credit);
  assign middle_write_spent = middle_write_credits - CREDIT_W'(1) + CREDIT_W'(middle_end.middle_write_credit);

  always_ff @(posedge clk)
    if (!rst_n) begin
      sp_credits <= CREDIT_W'(SP_CREDITS);
      middle_write_credits <= CREDIT_W'(MIDDLE_WRITE_CREDITS);
    end else begin
      sp_credits <= sp_credits - CREDIT_W'(sp_take) + CREDIT_W'(middle_end.sp_credit);
      middle_write_credits <= (cl_take || fw_take) ? middle_write_spent : middle_write_kept;
    end

  assign band_middle[0] = '{reset_n: rst_n, sp_valid: sp_take, middle_write_valid: cl_take || fw_take};
  assign band_sp[0] = {sp_addr, sp_tag};
  assign band_middle_write[0] = cl_valid ? {1'b1, fw_slot, cl_row, BANK_W'(0), fw_data[WORD_W-1:8], cl_count}
                               : {1'b0, fw_slot, fw_addr, fw_data};

  // ==========================================================================================
  // EAST END
  // ==========================================================================================

  logic [CREDIT_W-1:0] tr_credits;
  logic [CREDIT_W-1:0] ew_credits;
  logic east_settled;
  logic east_phase;
  logic tr_take;
  logic ew_take;

  always_ff @(posedge clk)
    if (!rst_n) begin
      east_settled <= 1'b0;
      east_phase <= 1'b0;
    end else begin
      east_settled <= east_end.settled;
      east_phase <= !east_phase;
    end

  assign tr_ready = east_settled && tr_credits != 0;
  assign ew_ready = east_settled && ew_credits != 0 && east_phase == EAST_WRITE_PHASE;
  assign tr_take = tr_valid && tr_ready;
  assign ew_take = ew_valid && ew_ready;

  always_ff @(posedge clk)
    if (!rst_n) begin
      tr_credits <= CREDIT_W'(TR_CREDITS);
      ew_credits <= CREDIT_W'(EW_CREDITS);
    end else begin
      tr_credits <= tr_credits - CREDIT_W'(tr_take) + CREDIT_W'(east_end.tr_credit);
      ew_credits <= ew_credits - CREDIT_W'(ew_take) + CREDIT_W'(east_end.ew_credit);
    end

  assign band_east[0] = '{tr_valid: tr_take, ew_valid: ew_take};
  assign band_tr[0] = {tr_addr, tr_tag};
  assign band_ew[0] = {1'b0, ew_slot, ew_addr, ew_data};

  // ==========================================================================================
  // EDGE
  // ==========================================================================================

  // SLICE RESET
  logic edge_reset_n;

  always_ff @(posedge clk)
    if (!rst_n)
      edge_reset_n <= 1'b0;
    else
      edge_reset_n <= middle_arrival.reset_n;

  assign slice_rst_n = edge_reset_n;

  // COMBINE AND RATE-MATCHER READ REGISTERS
  // The registers at the slice's pins hold the complement, so that their inverted outputs
  // drive the pins with no inverter. The wide ones are written whole and take one clock
  // gate each.
  logic edge_cmb_valid;
  logic [CMB_REQ_W-1:0] edge_cmb_inverted;
  logic edge_tr_valid;
  logic [TR_REQ_W-1:0] edge_tr_inverted;

  always_ff @(posedge clk)
    if (!rst_n) begin
      edge_cmb_valid <= 1'b0;
      edge_tr_valid <= 1'b0;
    end else begin
      edge_cmb_valid <= west_arrival.cmb_valid;
      edge_tr_valid <= east_arrival.tr_valid;
    end

  logic edge_cmb_clk;

  harq_clock_gate u_edge_cmb_gate (
    .clk,
    .enable(west_arrival.cmb_valid),
    .scan_en(1'b0),
    .gated_clk(edge_cmb_clk)
  );

  always_ff @(posedge edge_cmb_clk)
    edge_cmb_inverted <= ~cmb_arrival;

  always_ff @(posedge clk)
    if (east_arrival.tr_valid)
      edge_tr_inverted <= ~tr_arrival;

  assign slice_cmb_valid = edge_cmb_valid;
  assign {slice_cmb_addr, slice_cmb_slot, slice_cmb_data} = ~edge_cmb_inverted;
  assign slice_tr_valid = edge_tr_valid;
  assign {slice_tr_addr, slice_tr_tag} = ~edge_tr_inverted;

  // SPILL QUEUE
  // A spill read waits here while delivery reads take the read port, and passes straight on
  // when neither a delivery read nor an earlier spill read is there. Its share bounds the
  // entries, since every spill read in the band holds one of its credits.
  localparam int SP_PTR_W = $clog2(SP_CREDITS);

  logic [SP_CREDITS-1:0][RD_REQ_W-1:0] edge_sp_queue;
  logic [SP_PTR_W-1:0] edge_sp_head;
  logic [SP_PTR_W-1:0] edge_sp_tail;
  logic [CREDIT_W-1:0] edge_sp_queued;
  logic dl_arrive;
  logic sp_arrive;
  logic sp_push;
  logic sp_pop;
  logic sp_send;

  assign dl_arrive = west_arrival.dl_valid;
  assign sp_arrive = middle_arrival.sp_valid;
  assign sp_pop = !dl_arrive && edge_sp_queued != 0;
  assign sp_push = sp_arrive && (dl_arrive || edge_sp_queued != 0);
  assign sp_send = !dl_arrive && (edge_sp_queued != 0 || sp_arrive);

  always_ff @(posedge clk)
    if (sp_push)
      edge_sp_queue[edge_sp_tail] <= sp_arrival;

  always_ff @(posedge clk)
    if (!rst_n) begin
      edge_sp_head <= '0;
      edge_sp_tail <= '0;
      edge_sp_queued <= '0;
    end else begin
      if (sp_push)
        edge_sp_tail <= edge_sp_tail == SP_PTR_W'(SP_CREDITS - 1) ? '0 : edge_sp_tail + 1'b1;
      if (sp_pop)
        edge_sp_head <= edge_sp_head == SP_PTR_W'(SP_CREDITS - 1) ? '0 : edge_sp_head + 1'b1;
      edge_sp_queued <= edge_sp_queued + CREDIT_W'(sp_push) - CREDIT_W'(sp_pop);
    end

  // READ MERGE
  // Delivery reads go first. The slice's returned read credits are handed back to the two
  // units in turn among those with requests in the slice; the shares stay exact whatever
  // order the slice serves its queue in.
  logic [RD_REQ_W-1:0] sp_request;
  logic edge_rd_valid;
  logic [ADDR_W-1:0] edge_rd_addr_inverted;
  logic [TAG_W-1:0] edge_rd_tag_inverted;
  logic [CREDIT_W-1:0] edge_dl_held;
  logic [CREDIT_W-1:0] edge_sp_held;
  logic edge_rd_turn_sp;
  logic rd_credit;
  logic sp_credit_back;
  logic dl_credit_back;

  assign sp_request = edge_sp_queued != 0 ? edge_sp_queue[edge_sp_head] : sp_arrival;

  always_ff @(posedge clk)
    if (!rst_n)
      edge_rd_valid <= 1'b0;
    else
      edge_rd_valid <= dl_arrive || sp_send;

  always_ff @(posedge clk)
    if (dl_arrive || sp_send) begin
      edge_rd_addr_inverted <= ~(dl_arrive ? dl_arrival[RD_REQ_W-1 -: ADDR_W] : sp_request[RD_REQ_W-1 -: ADDR_W]);
      edge_rd_tag_inverted <= ~(dl_arrive ? {1'b0, dl_arrival[TAG_W-2:0]} : {1'b1, sp_request[TAG_W-2:0]});
    end

  assign slice_rd_valid = edge_rd_valid;
  assign slice_rd_addr = ~edge_rd_addr_inverted;
  assign slice_rd_tag = ~edge_rd_tag_inverted;

  assign rd_credit = slice_rd_credit && edge_settled;
  assign sp_credit_back = rd_credit && edge_sp_held != 0 && (edge_rd_turn_sp || edge_dl_held == 0);
  assign dl_credit_back = rd_credit && !sp_credit_back;

  always_ff @(posedge clk)
    if (!rst_n) begin
      edge_dl_held <= '0;
      edge_sp_held <= '0;
      edge_rd_turn_sp <= 1'b0;
    end else begin
      edge_dl_held <= edge_dl_held + CREDIT_W'(dl_arrive) - CREDIT_W'(dl_credit_back);
      edge_sp_held <= edge_sp_held + CREDIT_W'(sp_send) - CREDIT_W'(sp_credit_back);
      if (rd_credit)
        edge_rd_turn_sp <= !sp_credit_back;
    end

  // WRITE MERGE
  // The write slots keep encoder and middle writes apart, so the merge is a plain
  // multiplexer. Returned write credits go to the two sides in turn, as for reads.
  logic ew_arrive;
  logic middle_write_arrive;
  logic edge_wr_valid;
  logic [WR_REQ_W-1:0] edge_wr_inverted;
  logic edge_wr_clear;
  logic [CREDIT_W-1:0] edge_ew_held;
  logic [CREDIT_W-1:0] edge_middle_write_held;
  logic edge_wr_turn_middle;
  logic wr_credit;
  logic middle_write_credit_back;
  logic ew_credit_back;

  assign ew_arrive = east_arrival.ew_valid;
  assign middle_write_arrive = middle_arrival.middle_write_valid;

  always_ff @(posedge clk)
    if (!rst_n)
      edge_wr_valid <= 1'b0;
    else
      edge_wr_valid <= ew_arrive || middle_write_arrive;

  logic edge_wr_clk;

  harq_clock_gate u_edge_wr_gate (
    .clk,
    .enable(ew_arrive || middle_write_arrive),
    .scan_en(1'b0),
    .gated_clk(edge_wr_clk)
  );

  logic [WR_REQ_W-1:0] ew_request;
  logic [WR_REQ_W-1:0] middle_write_request;

  assign ew_request = ew_arrival ^ {WR_REQ_W{EW_ARRIVAL_INVERTED}};
  assign middle_write_request = middle_write_arrival ^ {WR_REQ_W{MIDDLE_WRITE_ARRIVAL_INVERTED}};

  always_ff @(posedge edge_wr_clk)
    edge_wr_inverted <= ~(ew_arrive ? ew_request : middle_write_request);

  assign edge_wr_clear = !edge_wr_inverted[WR_REQ_W-1];
  assign slice_wr_valid = edge_wr_valid;
  assign slice_wr_op = edge_wr_clear ? WR_CLEAR : WR_WRITE;
  assign {slice_wr_slot, slice_wr_addr, slice_wr_data} = ~edge_wr_inverted[WR_REQ_W-2:0];

  assign wr_credit = slice_wr_credit && edge_settled;
  assign middle_write_credit_back = wr_credit && edge_middle_write_held != 0 && (edge_wr_turn_middle || edge_ew_held == 0);
  assign ew_credit_back = wr_credit && !middle_write_credit_back;

  always_ff @(posedge clk)
    if (!rst_n) begin
      edge_ew_held <= '0;
      edge_middle_write_held <= '0;
      edge_wr_turn_middle <= 1'b0;
    end else begin
      edge_ew_held <= edge_ew_held + CREDIT_W'(ew_arrive) - CREDIT_W'(ew_credit_back);
      edge_middle_write_held <= edge_middle_write_held + CREDIT_W'(middle_write_arrive) - CREDIT_W'(middle_write_credit_back);
      if (wr_credit)
        edge_wr_turn_middle <= !middle_write_credit_back;
    end

  // RETURNS FROM THE SLICE
  assign band_west_return[0] = '{
    settled: edge_settled,
    cmb_credit: slice_cmb_credit && edge_settled,
    dl_credit: dl_credit_back,
    rsp_valid: slice_rsp0_valid && !slice_rsp0_tag[TAG_W-1] && edge_settled,
    done_cmb: edge_settled ? slice_done_cmb : '0
  };
  assign band_dl_rsp[0] = {slice_rsp0_tag[TAG_W-2:0], slice_rsp0_data};

  assign band_middle_return[0] = '{
    settled: edge_settled,
    sp_credit: sp_credit_back,
    middle_write_credit: middle_write_credit_back,
    rsp_valid: slice_rsp0_valid && slice_rsp0_tag[TAG_W-1] && edge_settled,
    done_wr: edge_settled ? slice_done_wr[SLOTS*COUNT_W-1 -: 2*COUNT_W] : '0,
    done_clear: slice_done_clear && edge_settled
  };
  assign band_sp_rsp[0] = {slice_rsp0_tag[TAG_W-2:0], slice_rsp0_data};

  assign band_east_return[0] = '{
    settled: edge_settled,
    tr_credit: slice_tr_credit && edge_settled,
    ew_credit: ew_credit_back,
    rsp_valid: slice_rsp1_valid && edge_settled,
    done_wr: edge_settled ? slice_done_wr[2*COUNT_W-1:0] : '0
  };
  assign band_tr_rsp[0] = {slice_rsp1_tag, slice_rsp1_data};

  // ==========================================================================================
  // CHECKS
  // ==========================================================================================

  always_ff @(posedge clk)
    if (rst_n && edge_settled) begin
      assert (!(ew_arrive && middle_write_arrive));
      assert (edge_sp_queued <= CREDIT_W'(SP_CREDITS));
      assert (!slice_rd_credit || edge_dl_held != 0 || edge_sp_held != 0);
      assert (!slice_wr_credit || edge_ew_held != 0 || edge_middle_write_held != 0);
    end

  always_ff @(posedge clk)
    if (rst_n) begin
      assert (cmb_credits <= CREDIT_W'(CMB_CREDITS) && dl_credits <= CREDIT_W'(DL_CREDITS));
      assert (sp_credits <= CREDIT_W'(SP_CREDITS) && middle_write_credits <= CREDIT_W'(MIDDLE_WRITE_CREDITS));
      assert (tr_credits <= CREDIT_W'(TR_CREDITS) && ew_credits <= CREDIT_W'(EW_CREDITS));
    end

endmodule
