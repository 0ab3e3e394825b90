// HARQ soft buffer: four store slices, the band's engines, the links and the registers.
module harq_top
  import harq_pkg::*;
(
  input logic clk,
  input logic pclk,
  input logic rst_n,
  input logic presetn,

  // DEMAPPER
  input logic [DM_LLRS*LLR_W-1:0] dm_tdata,
  input logic dm_tvalid,
  output logic dm_tready,
  input logic dm_tlast,
  input logic [USER_W-1:0] dm_tuser,

  // DECODER
  output logic [DM_LLRS*LLR_W-1:0] dec_tdata,
  output logic dec_tvalid,
  input logic dec_tready,
  output logic dec_tlast,
  output logic [USER_W-1:0] dec_tuser,

  // ENCODER
  input logic [WORD_W-1:0] enc_tdata,
  input logic enc_tvalid,
  output logic enc_tready,
  input logic enc_tlast,
  input logic [USER_W-1:0] enc_tuser,

  // MODULATOR
  output logic [WORD_W-1:0] mod_tdata,
  output logic mod_tvalid,
  input logic mod_tready,
  output logic mod_tlast,
  output logic [USER_W-1:0] mod_tuser,

  // DESCRIPTORS
  input logic [127:0] desc_data,
  input logic desc_valid,
  output logic desc_ready,

  // SPILL LINK
  output logic [2*WORD_W-1:0] spill_data,
  output logic spill_valid,
  input logic spill_credit,
  output logic spill_up,
  input logic spill_peer_up,

  // FILL LINK
  input logic [2*WORD_W-1:0] fill_data,
  input logic fill_valid,
  output logic fill_credit,
  output logic fill_up,
  input logic fill_peer_up,

  // APB
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // SCAN
  input logic scan_en,
  input logic [40:0] scan_in,
  output logic [40:0] scan_out
);

  // BAND STAGES
  // Slices 0 to 3 run west to east. The receive units sit at the west end of the band, the
  // transmit units at the east end and the descriptor unit, links and registers in the
  // middle. Each channel gets enough registers that no net runs more than about 250 um.
  // Request chains end in a register at the slice edge. A return chain starts with one
  // there, unless its unit is close enough to take the slice's output straight.
  localparam int WEST_STAGES [SLICES] = '{1, 1, 2, 3};
  localparam int MIDDLE_STAGES [SLICES] = '{2, 2, 2, 2};
  localparam int EAST_STAGES [SLICES] = '{3, 2, 1, 1};
  localparam int WEST_RETURN_STAGES [SLICES] = '{0, 1, 2, 3};
  localparam int MIDDLE_RETURN_STAGES [SLICES] = '{2, 1, 1, 2};
  localparam int EAST_RETURN_STAGES [SLICES] = '{3, 2, 1, 0};

  // A fill writes slices 0 and 1 in one beat and 2 and 3 in the next, so their write slots
  // alternate in that order.
  localparam bit MIDDLE_WRITE_PHASE [SLICES] = '{1'b0, 1'b0, 1'b1, 1'b1};

  // ==========================================================================================
  // RESETS
  // ==========================================================================================

  logic core_rst_n;
  logic apb_rst_n;
  logic pclk_core_rst_n;
  logic clk_apb_rst_n;

  harq_reset_sync u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_rst_n)
  );

  harq_reset_sync u_apb_reset (
    .clk(pclk),
    .async_rst_n(presetn),
    .sync_rst_n(apb_rst_n)
  );

  harq_reset_sync u_core_reset_pclk (
    .clk(pclk),
    .async_rst_n(rst_n),
    .sync_rst_n(pclk_core_rst_n)
  );

  harq_reset_sync u_apb_reset_clk (
    .clk(clk),
    .async_rst_n(presetn),
    .sync_rst_n(clk_apb_rst_n)
  );

  // ==========================================================================================
  // UNIT SIGNALS
  // ==========================================================================================

  // JOBS
  rx_job_t rx_job;
  logic rx_job_valid;
  logic rx_job_ready;
  deliver_job_t deliver_job;
  logic deliver_job_valid;
  logic deliver_job_ready;
  logic deliver_done;
  logic [1:0] deliver_done_slot;
  logic rx_skip;
  txw_job_t txw_job;
  logic txw_job_valid;
  logic txw_job_ready;
  logic txw_done;
  tx_job_t tx_job;
  logic tx_job_valid;
  logic tx_job_ready;
  logic tx_done;
  link_job_t link_job;
  logic link_job_valid;
  logic link_job_ready;
  logic link_done;
  logic link_done_fill;
  logic link_fill_ok;
  logic [LEN_W-1:0] link_fill_len;
  logic link_fill_cut;

  // STATUS AND ERRORS
  logic desc_idle;
  logic done_count_inc;
  logic dm_aligned;
  logic enc_aligned;
  logic spill_link_up;
  logic fill_link_up;
  logic err_bad_desc;
  logic err_invalid_cb;
  logic [CB_W-1:0] desc_err_cb;
  logic dm_err_len;
  logic dm_err_cb;
  logic [CB_W-1:0] dm_err_code_cb;
  logic enc_err_len;
  logic enc_err_cb;
  logic [CB_W-1:0] enc_err_code_cb;
  logic err_fill_hdr;
  logic err_fill_cut;
  logic [CB_W-1:0] link_err_code_cb;
  logic [3:0] fill_depth;
  logic [ERR_W-1:0] error_set;

  // PER-SLICE CHANNELS
  logic [SLICES-1:0] cmb_valid;
  logic [SLICES-1:0] cmb_ready;
  logic [SLICES-1:0][ADDR_W-1:0] cmb_addr;
  logic [SLICES-1:0][1:0] cmb_slot;
  logic [SLICES-1:0][CMB_W-1:0] cmb_data;
  logic [SLICES-1:0] dl_valid;
  logic [SLICES-1:0] dl_ready;
  logic [SLICES-1:0][ADDR_W-1:0] dl_addr;
  logic [SLICES-1:0][TAG_W-2:0] dl_tag;
  logic [SLICES-1:0] dl_rsp_valid;
  logic [SLICES-1:0][TAG_W-2:0] dl_rsp_tag;
  logic [SLICES-1:0][WORD_W-1:0] dl_rsp_data;
  logic [SLICES-1:0] sp_valid;
  logic [SLICES-1:0] sp_ready;
  logic [SLICES-1:0][ADDR_W-1:0] sp_addr;
  logic [SLICES-1:0][TAG_W-2:0] sp_tag;
  logic [SLICES-1:0] sp_rsp_valid;
  logic [SLICES-1:0][TAG_W-2:0] sp_rsp_tag;
  logic [SLICES-1:0][WORD_W-1:0] sp_rsp_data;
  logic [SLICES-1:0] tr_valid;
  logic [SLICES-1:0] tr_ready;
  logic [SLICES-1:0][ADDR_W-1:0] tr_addr;
  logic [SLICES-1:0][TAG_W-1:0] tr_tag;
  logic [SLICES-1:0] tr_rsp_valid;
  logic [SLICES-1:0][TAG_W-1:0] tr_rsp_tag;
  logic [SLICES-1:0][WORD_W-1:0] tr_rsp_data;
  logic [SLICES-1:0] ew_valid;
  logic [SLICES-1:0] ew_ready;
  logic [SLICES-1:0][ADDR_W-1:0] ew_addr;
  logic [SLICES-1:0][1:0] ew_slot;
  logic [SLICES-1:0][WORD_W-1:0] ew_data;
  logic [SLICES-1:0] fw_valid;
  logic [SLICES-1:0] fw_ready;
  logic [SLICES-1:0][ADDR_W-1:0] fw_addr;
  logic [SLICES-1:0][1:0] fw_slot;
  logic [SLICES-1:0][WORD_W-1:0] fw_data;
  logic [SLICES-1:0] cl_valid;
  logic [SLICES-1:0] cl_ready;
  logic [ROW_W-1:0] cl_row;
  logic [7:0] cl_count;
  logic [SLICES-1:0][SLOTS*COUNT_W-1:0] rep_cmb;
  logic [SLICES-1:0][SLOTS*COUNT_W-1:0] ew_rep_wr;
  logic [SLICES-1:0][SLOTS*COUNT_W-1:0] fw_rep_wr;
  logic [SLICES-1:0] clear_done;

  // OUTPUTS BEFORE THE RESET GATE
  logic dm_tready_unit;
  logic dec_tvalid_unit;
  logic dec_tlast_unit;
  logic enc_tready_unit;
  logic mod_tvalid_unit;
  logic mod_tlast_unit;
  logic desc_ready_unit;
  logic spill_valid_unit;
  logic spill_up_unit;
  logic fill_credit_unit;
  logic fill_up_unit;

  // ==========================================================================================
  // DESCRIPTOR UNIT
  // ==========================================================================================
  harq_desc u_desc (
    .clk(clk),
    .rst_n(core_rst_n),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready_unit),
    .rx_job(rx_job),
    .rx_job_valid(rx_job_valid),
    .rx_job_ready(rx_job_ready),
    .deliver_done(deliver_done),
    .deliver_done_slot(deliver_done_slot),
    .rx_skip(rx_skip),
    .txw_job(txw_job),
    .txw_job_valid(txw_job_valid),
    .txw_job_ready(txw_job_ready),
    .txw_done(txw_done),
    .tx_job(tx_job),
    .tx_job_valid(tx_job_valid),
    .tx_job_ready(tx_job_ready),
    .tx_done(tx_done),
    .link_job(link_job),
    .link_job_valid(link_job_valid),
    .link_job_ready(link_job_ready),
    .link_done(link_done),
    .link_done_fill(link_done_fill),
    .link_fill_ok(link_fill_ok),
    .link_fill_len(link_fill_len),
    .link_fill_cut(link_fill_cut),
    .cl_valid(cl_valid),
    .cl_ready(cl_ready),
    .cl_row(cl_row),
    .cl_count(cl_count),
    .clear_done(clear_done),
    .err_bad_desc(err_bad_desc),
    .err_invalid_cb(err_invalid_cb),
    .err_cb(desc_err_cb),
    .idle(desc_idle),
    .done_count_inc(done_count_inc)
  );

  // ==========================================================================================
  // RECEIVE PATH
  // ==========================================================================================

  harq_rx_dematch u_rx_dematch (
    .clk(clk),
    .rst_n(core_rst_n),
    .dm_tdata(dm_tdata),
    .dm_tvalid(dm_tvalid),
    .dm_tready(dm_tready_unit),
    .dm_tlast(dm_tlast),
    .dm_tuser(dm_tuser),
    .rx_job(rx_job),
    .rx_job_valid(rx_job_valid),
    .rx_job_ready(rx_job_ready),
    .cmb_valid(cmb_valid),
    .cmb_ready(cmb_ready),
    .cmb_addr(cmb_addr),
    .cmb_slot(cmb_slot),
    .cmb_data(cmb_data),
    .deliver_job(deliver_job),
    .deliver_job_valid(deliver_job_valid),
    .deliver_job_ready(deliver_job_ready),
    .rx_skip(rx_skip),
    .err_len(dm_err_len),
    .err_cb(dm_err_cb),
    .err_code_cb(dm_err_code_cb),
    .aligned(dm_aligned)
  );

  harq_rx_deliver u_rx_deliver (
    .clk(clk),
    .rst_n(core_rst_n),
    .deliver_job(deliver_job),
    .deliver_job_valid(deliver_job_valid),
    .deliver_job_ready(deliver_job_ready),
    .rep_cmb(rep_cmb),
    .dl_valid(dl_valid),
    .dl_ready(dl_ready),
    .dl_addr(dl_addr),
    .dl_tag(dl_tag),
    .dl_rsp_valid(dl_rsp_valid),
    .dl_rsp_tag(dl_rsp_tag),
    .dl_rsp_data(dl_rsp_data),
    .dec_tdata(dec_tdata),
    .dec_tvalid(dec_tvalid_unit),
    .dec_tready(dec_tready),
    .dec_tlast(dec_tlast_unit),
    .dec_tuser(dec_tuser),
    .deliver_done(deliver_done),
    .deliver_done_slot(deliver_done_slot)
  );

  // ==========================================================================================
  // TRANSMIT PATH
  // ==========================================================================================

  harq_tx_write u_tx_write (
    .clk(clk),
    .rst_n(core_rst_n),
    .enc_tdata(enc_tdata),
    .enc_tvalid(enc_tvalid),
    .enc_tready(enc_tready_unit),
    .enc_tlast(enc_tlast),
    .enc_tuser(enc_tuser),
    .txw_job(txw_job),
    .txw_job_valid(txw_job_valid),
    .txw_job_ready(txw_job_ready),
    .ew_valid(ew_valid),
    .ew_ready(ew_ready),
    .ew_addr(ew_addr),
    .ew_slot(ew_slot),
    .ew_data(ew_data),
    .rep_wr(ew_rep_wr),
    .txw_done(txw_done),
    .err_len(enc_err_len),
    .err_cb(enc_err_cb),
    .err_code_cb(enc_err_code_cb),
    .aligned(enc_aligned)
  );

  harq_tx_match u_tx_match (
    .clk(clk),
    .rst_n(core_rst_n),
    .tx_job(tx_job),
    .tx_job_valid(tx_job_valid),
    .tx_job_ready(tx_job_ready),
    .tr_valid(tr_valid),
    .tr_ready(tr_ready),
    .tr_addr(tr_addr),
    .tr_tag(tr_tag),
    .tr_rsp_valid(tr_rsp_valid),
    .tr_rsp_tag(tr_rsp_tag),
    .tr_rsp_data(tr_rsp_data),
    .mod_tdata(mod_tdata),
    .mod_tvalid(mod_tvalid_unit),
    .mod_tready(mod_tready),
    .mod_tlast(mod_tlast_unit),
    .mod_tuser(mod_tuser),
    .tx_done(tx_done)
  );

  // ==========================================================================================
  // SPILL AND FILL
  // ==========================================================================================

  harq_link u_link (
    .clk(clk),
    .rst_n(core_rst_n),
    .link_job(link_job),
    .link_job_valid(link_job_valid),
    .link_job_ready(link_job_ready),
    .link_done(link_done),
    .link_done_fill(link_done_fill),
    .link_fill_ok(link_fill_ok),
    .link_fill_len(link_fill_len),
    .link_fill_cut(link_fill_cut),
    .sp_valid(sp_valid),
    .sp_ready(sp_ready),
    .sp_addr(sp_addr),
    .sp_tag(sp_tag),
    .sp_rsp_valid(sp_rsp_valid),
    .sp_rsp_tag(sp_rsp_tag),
    .sp_rsp_data(sp_rsp_data),
    .fw_valid(fw_valid),
    .fw_ready(fw_ready),
    .fw_addr(fw_addr),
    .fw_slot(fw_slot),
    .fw_data(fw_data),
    .rep_wr(fw_rep_wr),
    .spill_data(spill_data),
    .spill_valid(spill_valid_unit),
    .spill_credit(spill_credit),
    .spill_up(spill_up_unit),
    .spill_peer_up(spill_peer_up),
    .fill_data(fill_data),
    .fill_valid(fill_valid),
    .fill_credit(fill_credit_unit),
    .fill_up(fill_up_unit),
    .fill_peer_up(fill_peer_up),
    .fill_depth(fill_depth),
    .spill_link_up(spill_link_up),
    .fill_link_up(fill_link_up),
    .err_fill_hdr(err_fill_hdr),
    .err_fill_cut(err_fill_cut),
    .err_code_cb(link_err_code_cb)
  );

  // ==========================================================================================
  // REGISTERS
  // ==========================================================================================

  assign error_set[ERR_BAD_DESC] = err_bad_desc;
  assign error_set[ERR_DM_LEN] = dm_err_len;
  assign error_set[ERR_DM_CB] = dm_err_cb;
  assign error_set[ERR_ENC_LEN] = enc_err_len;
  assign error_set[ERR_ENC_CB] = enc_err_cb;
  assign error_set[ERR_FILL_HDR] = err_fill_hdr;
  assign error_set[ERR_FILL_CUT] = err_fill_cut;
  assign error_set[ERR_INVALID_CB] = err_invalid_cb;

  harq_apb u_apb (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .pclk_core_rst_n(pclk_core_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(core_rst_n),
    .clk_apb_rst_n(clk_apb_rst_n),
    .status({enc_aligned, dm_aligned, fill_link_up, spill_link_up, desc_idle}),
    .error_set(error_set),
    .desc_error_cb(desc_err_cb),
    .dm_error_cb(dm_err_code_cb),
    .enc_error_cb(enc_err_code_cb),
    .link_error_cb(link_err_code_cb),
    .done_count_inc(done_count_inc),
    .fill_depth(fill_depth)
  );

  // ==========================================================================================
  // SLICES AND THEIR PORTS
  // ==========================================================================================

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic slice_rst_n;
    logic slice_cmb_valid;
    logic [ADDR_W-1:0] slice_cmb_addr;
    logic [1:0] slice_cmb_slot;
    logic [CMB_W-1:0] slice_cmb_data;
    logic slice_rd_valid;
    logic [ADDR_W-1:0] slice_rd_addr;
    logic [TAG_W-1:0] slice_rd_tag;
    logic slice_tr_valid;
    logic [ADDR_W-1:0] slice_tr_addr;
    logic [TAG_W-1:0] slice_tr_tag;
    logic slice_wr_valid;
    logic [1:0] slice_wr_op;
    logic [1:0] slice_wr_slot;
    logic [ADDR_W-1:0] slice_wr_addr;
    logic [WORD_W-1:0] slice_wr_data;
    logic slice_cmb_credit;
    logic slice_rd_credit;
    logic slice_tr_credit;
    logic slice_wr_credit;
    logic slice_rsp0_valid;
    logic [TAG_W-1:0] slice_rsp0_tag;
    logic [WORD_W-1:0] slice_rsp0_data;
    logic slice_rsp1_valid;
    logic [TAG_W-1:0] slice_rsp1_tag;
    logic [WORD_W-1:0] slice_rsp1_data;
    logic [SLOTS*COUNT_W-1:0] slice_done_cmb;
    logic [SLOTS*COUNT_W-1:0] slice_done_wr;
    logic slice_done_clear;
    logic [2*COUNT_W-1:0] ew_rep_low;
    logic [2*COUNT_W-1:0] fw_rep_high;

    harq_slice_port #(
      .WEST_STAGES(WEST_STAGES[s]),
      .MIDDLE_STAGES(MIDDLE_STAGES[s]),
      .EAST_STAGES(EAST_STAGES[s]),
      .WEST_RETURN_STAGES(WEST_RETURN_STAGES[s]),
      .MIDDLE_RETURN_STAGES(MIDDLE_RETURN_STAGES[s]),
      .EAST_RETURN_STAGES(EAST_RETURN_STAGES[s]),
      .MIDDLE_WRITE_PHASE(MIDDLE_WRITE_PHASE[s])
    ) u_port (
      .clk(clk),
      .rst_n(core_rst_n),
      .cmb_valid(cmb_valid[s]),
      .cmb_ready(cmb_ready[s]),
      .cmb_addr(cmb_addr[s]),
      .cmb_slot(cmb_slot[s]),
      .cmb_data(cmb_data[s]),
      .dl_valid(dl_valid[s]),
      .dl_ready(dl_ready[s]),
      .dl_addr(dl_addr[s]),
      .dl_tag(dl_tag[s]),
      .sp_valid(sp_valid[s]),
      .sp_ready(sp_ready[s]),
      .sp_addr(sp_addr[s]),
      .sp_tag(sp_tag[s]),
      .tr_valid(tr_valid[s]),
      .tr_ready(tr_ready[s]),
      .tr_addr(tr_addr[s]),
      .tr_tag(tr_tag[s]),
      .ew_valid(ew_valid[s]),
      .ew_ready(ew_ready[s]),
      .ew_addr(ew_addr[s]),
      .ew_slot(ew_slot[s]),
      .ew_data(ew_data[s]),
      .fw_valid(fw_valid[s]),
      .fw_ready(fw_ready[s]),
      .fw_addr(fw_addr[s]),
      .fw_slot(fw_slot[s]),
      .fw_data(fw_data[s]),
      .cl_valid(cl_valid[s]),
      .cl_ready(cl_ready[s]),
      .cl_row(cl_row),
      .cl_count(cl_count),
      .dl_rsp_valid(dl_rsp_valid[s]),
      .dl_rsp_tag(dl_rsp_tag[s]),
      .dl_rsp_data(dl_rsp_data[s]),
      .sp_rsp_valid(sp_rsp_valid[s]),
      .sp_rsp_tag(sp_rsp_tag[s]),
      .sp_rsp_data(sp_rsp_data[s]),
      .tr_rsp_valid(tr_rsp_valid[s]),
      .tr_rsp_tag(tr_rsp_tag[s]),
      .tr_rsp_data(tr_rsp_data[s]),
      .rep_cmb(rep_cmb[s]),
      .ew_rep_wr(ew_rep_low),
      .fw_rep_wr(fw_rep_high),
      .rep_clear(clear_done[s]),
      .slice_rst_n(slice_rst_n),
      .slice_cmb_valid(slice_cmb_valid),
      .slice_cmb_addr(slice_cmb_addr),
      .slice_cmb_slot(slice_cmb_slot),
      .slice_cmb_data(slice_cmb_data),
      .slice_rd_valid(slice_rd_valid),
      .slice_rd_addr(slice_rd_addr),
      .slice_rd_tag(slice_rd_tag),
      .slice_tr_valid(slice_tr_valid),
      .slice_tr_addr(slice_tr_addr),
      .slice_tr_tag(slice_tr_tag),
      .slice_wr_valid(slice_wr_valid),
      .slice_wr_op(slice_wr_op),
      .slice_wr_slot(slice_wr_slot),
      .slice_wr_addr(slice_wr_addr),
      .slice_wr_data(slice_wr_data),
      .slice_cmb_credit(slice_cmb_credit),
      .slice_rd_credit(slice_rd_credit),
      .slice_tr_credit(slice_tr_credit),
      .slice_wr_credit(slice_wr_credit),
      .slice_rsp0_valid(slice_rsp0_valid),
      .slice_rsp0_tag(slice_rsp0_tag),
      .slice_rsp0_data(slice_rsp0_data),
      .slice_rsp1_valid(slice_rsp1_valid),
      .slice_rsp1_tag(slice_rsp1_tag),
      .slice_rsp1_data(slice_rsp1_data),
      .slice_done_cmb(slice_done_cmb),
      .slice_done_wr(slice_done_wr),
      .slice_done_clear(slice_done_clear)
    );

    // Each write engine sees only the reports of its own two write slots.
    assign ew_rep_wr[s] = {(2*COUNT_W)'(0), ew_rep_low};
    assign fw_rep_wr[s] = {fw_rep_high, (2*COUNT_W)'(0)};

    harq_slice u_slice (
      .clk(clk),
      .rst_n(slice_rst_n),
      .scan_en(scan_en),
      .scan_in(scan_in[8*s +: 8]),
      .scan_out(scan_out[8*s +: 8]),
      .cmb_valid(slice_cmb_valid),
      .cmb_addr(slice_cmb_addr),
      .cmb_slot(slice_cmb_slot),
      .cmb_data(slice_cmb_data),
      .cmb_credit(slice_cmb_credit),
      .rd_valid(slice_rd_valid),
      .rd_addr(slice_rd_addr),
      .rd_tag(slice_rd_tag),
      .rd_credit(slice_rd_credit),
      .tr_valid(slice_tr_valid),
      .tr_addr(slice_tr_addr),
      .tr_tag(slice_tr_tag),
      .tr_credit(slice_tr_credit),
      .wr_valid(slice_wr_valid),
      .wr_op(slice_wr_op),
      .wr_slot(slice_wr_slot),
      .wr_addr(slice_wr_addr),
      .wr_data(slice_wr_data),
      .wr_credit(slice_wr_credit),
      .rsp0_valid(slice_rsp0_valid),
      .rsp0_tag(slice_rsp0_tag),
      .rsp0_data(slice_rsp0_data),
      .rsp1_valid(slice_rsp1_valid),
      .rsp1_tag(slice_rsp1_tag),
      .rsp1_data(slice_rsp1_data),
      .done_cmb(slice_done_cmb),
      .done_wr(slice_done_wr),
      .done_clear(slice_done_clear)
    );
  end

  // The band's own chains are stitched in the layout.
  assign scan_out[40:32] = '0;

  logic [8:0] unused_scan_in;
  assign unused_scan_in = scan_in[40:32];

  // ==========================================================================================
  // RESET GATE
  // ==========================================================================================

  // The units reset their outputs at the first clk edge of a core reset. Before that edge the
  // handshake outputs are held low by a gate behind their last register. Each group of pins
  // has its own gate flop, so that the gate's net stays short: it takes the synchronized
  // reset one cycle later and is cleared at once by rst_n. Every gated output comes straight
  // from a unit register that resets to 0, so it is still 0 in the cycle before the gate
  // opens, and the gate never hides a transfer that the unit counts.
  localparam int GATE_NORTH = 0;      // spill and fill links
  localparam int GATE_WEST = 1;       // demapper and decoder
  localparam int GATE_EAST = 2;       // encoder and modulator
  localparam int GATE_SOUTH = 3;      // descriptors
  localparam int GATES = 4;

  logic [GATES-1:0] gate_open;

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    harq_sync #(
      .STAGES(1),
      .CLEAR(1'b1)
    ) u_gate (
      .clk(clk),
      .clear_n(rst_n),
      .d(core_rst_n),
      .q(gate_open[g])
    );
  end

  assign dm_tready = dm_tready_unit && gate_open[GATE_WEST];
  assign dec_tvalid = dec_tvalid_unit && gate_open[GATE_WEST];
  assign dec_tlast = dec_tlast_unit && gate_open[GATE_WEST];
  assign enc_tready = enc_tready_unit && gate_open[GATE_EAST];
  assign mod_tvalid = mod_tvalid_unit && gate_open[GATE_EAST];
  assign mod_tlast = mod_tlast_unit && gate_open[GATE_EAST];
  assign desc_ready = desc_ready_unit && gate_open[GATE_SOUTH];
  assign spill_valid = spill_valid_unit && gate_open[GATE_NORTH];
  assign spill_up = spill_up_unit && gate_open[GATE_NORTH];
  assign fill_credit = fill_credit_unit && gate_open[GATE_NORTH];
  assign fill_up = fill_up_unit && gate_open[GATE_NORTH];

  // CHECKS
  always_ff @(posedge clk)
    if (core_rst_n) begin
      assert (gate_open[GATE_WEST] || !(dm_tready_unit || dec_tvalid_unit));
      assert (gate_open[GATE_EAST] || !(enc_tready_unit || mod_tvalid_unit));
      assert (gate_open[GATE_SOUTH] || !desc_ready_unit);
      assert (gate_open[GATE_NORTH] || !(spill_valid_unit || spill_up_unit || fill_credit_unit || fill_up_unit));
    end

endmodule
