// Bench of the spill and fill engine through four slice ports and slice models.
`timescale 1ns / 1ps

module link_tb;
  import harq_pkg::*;

  localparam int BEAT_W = 2 * WORD_W;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int seed = 1;
  int errors = 0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================================
  // DUT
  // ==========================================================================================

  link_job_t link_job;
  logic link_job_valid = 1'b0;
  logic link_job_ready;
  logic link_done;
  logic link_done_fill;
  logic link_fill_ok;
  logic [LEN_W-1:0] link_fill_len;
  logic link_fill_cut;
  logic [SLICES-1:0] sp_valid;
  logic [SLICES-1:0] sp_ready;
  logic [SLICES-1:0][ADDR_W-1:0] sp_addr;
  logic [SLICES-1:0][TAG_W-2:0] sp_tag;
  logic [SLICES-1:0] sp_rsp_valid;
  logic [SLICES-1:0][TAG_W-2:0] sp_rsp_tag;
  logic [SLICES-1:0][WORD_W-1:0] sp_rsp_data;
  logic [SLICES-1:0] fw_valid;
  logic [SLICES-1:0] fw_ready;
  logic [SLICES-1:0][ADDR_W-1:0] fw_addr;
  logic [SLICES-1:0][1:0] fw_slot;
  logic [SLICES-1:0][WORD_W-1:0] fw_data;
  logic [SLICES-1:0][SLOTS*COUNT_W-1:0] rep_wr;
  logic [BEAT_W-1:0] spill_data;
  logic spill_valid;
  logic spill_credit;
  logic spill_up;
  logic spill_peer_up;
  logic [BEAT_W-1:0] fill_data;
  logic fill_valid;
  logic fill_credit;
  logic fill_up;
  logic fill_peer_up;
  logic [3:0] fill_depth = 4'd8;
  logic spill_link_up;
  logic fill_link_up;
  logic err_fill_hdr;
  logic err_fill_cut;
  logic [CB_W-1:0] err_code_cb;

  harq_link dut (.*);

  // ==========================================================================================
  // SLICE PORTS AND SLICE MODELS
  // ==========================================================================================

  // Background delivery reads and encoder writes share the ports with the link.
  logic [SLICES-1:0] dl_valid;
  logic [SLICES-1:0] dl_ready;
  logic [SLICES-1:0][ADDR_W-1:0] dl_addr;
  logic [SLICES-1:0][TAG_W-2:0] dl_tag;
  logic [SLICES-1:0] dl_rsp_valid;
  logic [SLICES-1:0][TAG_W-2:0] dl_rsp_tag;
  logic [SLICES-1:0][WORD_W-1:0] dl_rsp_data;
  logic [SLICES-1:0] ew_valid;
  logic [SLICES-1:0] ew_ready;
  logic [SLICES-1:0][ADDR_W-1:0] ew_addr;
  logic [SLICES-1:0][WORD_W-1:0] ew_data;
  logic [SLICES-1:0] cl_valid;
  logic [SLICES-1:0] cl_ready;
  logic [SLICES-1:0][7:0] ew_rep;
  logic [SLICES-1:0] rep_clear;
  bit background = 1'b0;

  logic [WORD_W-1:0] store [SLICES][2048];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int WEST = s == 3 ? 2 : 1;
    localparam int MIDDLE = s == 0 ? 2 : s == 3 ? 3 : 1;
    localparam int EAST = s == 1 ? 2 : 1;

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
    logic cmb_valid_bg;
    logic cmb_ready_bg;
    logic [ADDR_W-1:0] cmb_addr_bg;
    logic [1:0] cmb_slot_bg;
    logic tr_valid_bg;
    logic tr_ready_bg;
    logic [ADDR_W-1:0] tr_addr_bg;
    logic [TAG_W-1:0] tr_tag_bg;
    logic tr_rsp_valid_bg;
    logic [TAG_W-1:0] tr_rsp_tag_bg;
    logic [WORD_W-1:0] tr_rsp_data_bg;
    logic [SLOTS*COUNT_W-1:0] rep_cmb_bg;
    logic slice_cmb_credit = 1'b0;
    logic slice_rd_credit = 1'b0;
    logic slice_tr_credit = 1'b0;
    logic slice_wr_credit = 1'b0;
    logic slice_rsp0_valid = 1'b0;
    logic slice_rsp1_valid = 1'b0;
    logic [TAG_W-1:0] slice_rsp1_tag;
    logic [WORD_W-1:0] slice_rsp1_data;
    logic [SLOTS*COUNT_W-1:0] slice_done_cmb = '0;
    logic [TAG_W-1:0] slice_rsp0_tag;
    logic [WORD_W-1:0] slice_rsp0_data;
    logic [SLOTS*COUNT_W-1:0] slice_done_wr = '0;
    logic slice_done_clear = 1'b0;
    logic [7:0] fw_rep;

    harq_slice_port #(
      .WEST_STAGES(WEST),
      .MIDDLE_STAGES(MIDDLE),
      .EAST_STAGES(EAST)
    ) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .cmb_valid(cmb_valid_bg),
      .cmb_ready(cmb_ready_bg),
      .cmb_addr(cmb_addr_bg),
      .cmb_slot(cmb_slot_bg),
      .cmb_data({LANES{5'(s + 1)}}),
      .dl_valid(dl_valid[s]),
      .dl_ready(dl_ready[s]),
      .dl_addr(dl_addr[s]),
      .dl_tag(dl_tag[s]),
      .sp_valid(sp_valid[s]),
      .sp_ready(sp_ready[s]),
      .sp_addr(sp_addr[s]),
      .sp_tag(sp_tag[s]),
      .tr_valid(tr_valid_bg),
      .tr_ready(tr_ready_bg),
      .tr_addr(tr_addr_bg),
      .tr_tag(tr_tag_bg),
      .ew_valid(ew_valid[s]),
      .ew_ready(ew_ready[s]),
      .ew_addr(ew_addr[s]),
      .ew_slot(2'd0),
      .ew_data(ew_data[s]),
      .fw_valid(fw_valid[s]),
      .fw_ready(fw_ready[s]),
      .fw_addr(fw_addr[s]),
      .fw_slot(fw_slot[s]),
      .fw_data(fw_data[s]),
      .cl_valid(cl_valid[s]),
      .cl_ready(cl_ready[s]),
      .cl_row(8'd200),
      .cl_count(8'd3),
      .dl_rsp_valid(dl_rsp_valid[s]),
      .dl_rsp_tag(dl_rsp_tag[s]),
      .dl_rsp_data(dl_rsp_data[s]),
      .sp_rsp_valid(sp_rsp_valid[s]),
      .sp_rsp_tag(sp_rsp_tag[s]),
      .sp_rsp_data(sp_rsp_data[s]),
      .tr_rsp_valid(tr_rsp_valid_bg),
      .tr_rsp_tag(tr_rsp_tag_bg),
      .tr_rsp_data(tr_rsp_data_bg),
      .rep_cmb(rep_cmb_bg),
      .ew_rep_wr(ew_rep[s]),
      .fw_rep_wr(fw_rep),
      .rep_clear(rep_clear[s]),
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

    assign rep_wr[s] = {fw_rep, 8'd0};

    // SLICE MODEL
    // Input queues of PORT_CREDITS entries that hand on at a random rate, responses and
    // landed-write reports after a random delay.
    typedef struct {
      logic [ADDR_W-1:0] addr;
      logic [TAG_W-1:0] tag;
    } read_t;
    typedef struct {
      logic [1:0] op;
      logic [1:0] slot;
      logic [ADDR_W-1:0] addr;
      logic [WORD_W-1:0] data;
    } write_t;
    typedef struct {
      longint due;
      logic [TAG_W-1:0] tag;
      logic [WORD_W-1:0] data;
    } response_t;
    typedef struct {
      longint due;
      logic [1:0] slot;
      bit clear;
    } landing_t;

    read_t reads [$];
    read_t matcher_reads [$];
    write_t writes [$];
    logic [1:0] combines [$];
    response_t responses [$];
    response_t matcher_responses [$];
    landing_t landings [$];
    landing_t combine_landings [$];
    int stall = 0;                           // cycles in which the queues hand nothing on
    logic [1:0] slice_reset_pipe = '0;       // the slice's own reset registers

    always @(posedge clk) begin
      automatic logic [SLOTS*COUNT_W-1:0] done = '0;
      automatic logic [SLOTS*COUNT_W-1:0] combined = '0;
      automatic bit clear_done = 1'b0;
      slice_reset_pipe <= {slice_reset_pipe[0], slice_rst_n};
      if (!slice_reset_pipe[1]) begin
        reads.delete();
        matcher_reads.delete();
        writes.delete();
        combines.delete();
        responses.delete();
        matcher_responses.delete();
        landings.delete();
        combine_landings.delete();
        slice_cmb_credit <= 1'b0;
        slice_tr_credit <= 1'b0;
        slice_rsp1_valid <= 1'b0;
        slice_done_cmb <= '0;
        slice_rd_credit <= 1'b0;
        slice_wr_credit <= 1'b0;
        slice_rsp0_valid <= 1'b0;
        slice_done_wr <= '0;
        slice_done_clear <= 1'b0;
      end else begin
        if (slice_cmb_valid) begin
          combines.push_back(slice_cmb_slot);
          if (slice_cmb_data !== {LANES{5'(s + 1)}} || slice_cmb_addr[ADDR_W-1 -: ROW_W] < 8'd100
              || slice_cmb_addr[ADDR_W-1 -: ROW_W] > 8'd107) begin
            $error("slice %0d: combine request corrupted", s);
            errors++;
          end
        end
        if (slice_tr_valid)
          matcher_reads.push_back('{slice_tr_addr, slice_tr_tag});
        if (slice_rd_valid)
          reads.push_back('{slice_rd_addr, slice_rd_tag});
        if (slice_wr_valid)
          writes.push_back('{slice_wr_op, slice_wr_slot, slice_wr_addr, slice_wr_data});
        if (reads.size() > PORT_CREDITS || writes.size() > PORT_CREDITS || combines.size() > PORT_CREDITS
            || matcher_reads.size() > PORT_CREDITS) begin
          $error("slice %0d: input queue overrun", s);
          errors++;
        end

        if (stall != 0)
          stall--;
        else if ($urandom % 64 == 0)
          stall = 1 + $urandom % 40;

        slice_rd_credit <= 1'b0;
        if (reads.size() != 0 && stall == 0 && $urandom % 3 != 0) begin
          automatic read_t r = reads.pop_front();
          responses.push_back('{cycle + 2 + $urandom % 10, r.tag, store[s][r.addr]});
          slice_rd_credit <= 1'b1;
        end

        slice_cmb_credit <= 1'b0;
        if (combines.size() != 0 && stall == 0 && $urandom % 3 != 0) begin
          combine_landings.push_back('{cycle + 3 + $urandom % 6, combines.pop_front(), 1'b0});
          slice_cmb_credit <= 1'b1;
        end

        slice_tr_credit <= 1'b0;
        if (matcher_reads.size() != 0 && stall == 0 && $urandom % 3 != 0) begin
          automatic read_t r = matcher_reads.pop_front();
          matcher_responses.push_back('{cycle + 2 + $urandom % 10, r.tag, store[s][r.addr]});
          slice_tr_credit <= 1'b1;
        end

        slice_rsp1_valid <= 1'b0;
        if (matcher_responses.size() != 0 && matcher_responses[0].due <= cycle) begin
          automatic response_t r = matcher_responses.pop_front();
          slice_rsp1_valid <= 1'b1;
          slice_rsp1_tag <= r.tag;
          slice_rsp1_data <= r.data;
        end

        for (int i = combine_landings.size() - 1; i >= 0; i--)
          if (combine_landings[i].due <= cycle) begin
            combined[4*combine_landings[i].slot +: 4] = combined[4*combine_landings[i].slot +: 4] + 1'b1;
            combine_landings.delete(i);
          end
        slice_done_cmb <= combined;

        slice_wr_credit <= 1'b0;
        if (writes.size() != 0 && stall == 0 && $urandom % 3 != 0) begin
          automatic write_t w = writes.pop_front();
          if (w.op == WR_WRITE)
            store[s][w.addr] = w.data;
          landings.push_back('{cycle + 1 + $urandom % 12, w.slot, w.op == WR_CLEAR});
          slice_wr_credit <= 1'b1;
        end

        slice_rsp0_valid <= 1'b0;
        if (responses.size() != 0 && responses[0].due <= cycle) begin
          automatic response_t r = responses.pop_front();
          slice_rsp0_valid <= 1'b1;
          slice_rsp0_tag <= r.tag;
          slice_rsp0_data <= r.data;
        end

        for (int i = landings.size() - 1; i >= 0; i--)
          if (landings[i].due <= cycle) begin
            if (landings[i].clear)
              clear_done = 1'b1;
            else
              done[4*landings[i].slot +: 4] = done[4*landings[i].slot +: 4] + 1'b1;
            landings.delete(i);
          end
        slice_done_wr <= done;
        slice_done_clear <= clear_done;
      end
    end


    // BACKGROUND TRAFFIC
    // Delivery reads of rows 100 to 107 and encoder writes to rows 150 to 157 of this slice,
    // whose responses and reports are checked here.
    int dl_outstanding = 0;
    int ew_outstanding = 0;
    logic [WORD_W-1:0] dl_expect [32];
    logic [4:0] dl_next_tag = '0;
    bit cl_sent = 1'b0;
    int clears_done = 0;
    int cmb_sent [SLOTS];
    int cmb_done [SLOTS];
    int tr_outstanding = 0;
    int cmb_total = 0;                       // requests taken since the reset, per channel
    int dl_total = 0;
    int tr_total = 0;
    int ew_total = 0;

    function automatic bit settled();
      bit quiet = dl_outstanding == 0 && ew_outstanding == 0 && tr_outstanding == 0 && clears_done == int'(cl_sent);
      for (int k = 0; k < SLOTS; k++)
        quiet &= cmb_sent[k] == cmb_done[k];
      quiet &= cmb_total >= 20 && dl_total >= 20 && tr_total >= 20 && ew_total >= 20;
      if (!quiet)
        $display("slice %0d: delivery %0d, encoder %0d, matcher %0d outstanding, clears %0d of %0d, combines %p of %p, totals %0d %0d %0d %0d",
                 s, dl_outstanding, ew_outstanding, tr_outstanding, clears_done, cl_sent, cmb_done, cmb_sent,
                 cmb_total, dl_total, tr_total, ew_total);
      return quiet;
    endfunction
    logic [WORD_W-1:0] tr_expect [64];
    logic [5:0] tr_next_tag = '0;

    always @(posedge clk) begin
      if (!rst_n) begin
        dl_valid[s] <= 1'b0;
        ew_valid[s] <= 1'b0;
        cl_valid[s] <= 1'b0;
        cmb_valid_bg <= 1'b0;
        tr_valid_bg <= 1'b0;
        dl_outstanding = 0;
        ew_outstanding = 0;
        tr_outstanding = 0;
        cmb_total = 0;
        dl_total = 0;
        tr_total = 0;
        ew_total = 0;
        cl_sent = 1'b0;
        clears_done = 0;
        for (int k = 0; k < SLOTS; k++) begin
          cmb_sent[k] = 0;
          cmb_done[k] = 0;
        end
      end else begin
        if (rep_clear[s])
          clears_done++;
        if (cmb_valid_bg && cmb_ready_bg) begin
          cmb_sent[cmb_slot_bg]++;
          cmb_total++;
        end
        for (int k = 0; k < SLOTS; k++)
          cmb_done[k] += int'(rep_cmb_bg[4*k +: 4]);
        if (!(cmb_valid_bg && !cmb_ready_bg)) begin
          cmb_valid_bg <= background && $urandom % 2 == 0;
          cmb_addr_bg <= {8'd100 + 8'($urandom % 8), 3'($urandom)};
          cmb_slot_bg <= 2'($urandom);
        end
        if (tr_valid_bg && tr_ready_bg) begin
          tr_outstanding++;
          tr_total++;
          tr_next_tag <= tr_next_tag + 1'b1;
        end
        if (tr_rsp_valid_bg) begin
          tr_outstanding--;
          if (tr_rsp_data_bg !== tr_expect[tr_rsp_tag_bg]) begin
            $error("slice %0d: rate-matcher read %0d returned wrong data", s, tr_rsp_tag_bg);
            errors++;
          end
        end
        if (!(tr_valid_bg && !tr_ready_bg)) begin
          automatic logic [ADDR_W-1:0] a = {8'd100 + 8'($urandom % 8), 3'($urandom)};
          automatic logic [5:0] t = tr_next_tag + ((tr_valid_bg && tr_ready_bg) ? 1'b1 : 1'b0);
          tr_valid_bg <= background && tr_outstanding < 40 && $urandom % 2 == 0;
          tr_addr_bg <= a;
          tr_tag_bg <= t;
          tr_expect[t] = store[s][a];
        end
        if (dl_valid[s] && dl_ready[s]) begin
          dl_outstanding++;
          dl_total++;
          dl_next_tag <= dl_next_tag + 1'b1;
        end
        if (dl_rsp_valid[s]) begin
          dl_outstanding--;
          if (dl_rsp_data[s] !== dl_expect[dl_rsp_tag[s]]) begin
            $error("slice %0d: delivery read %0d returned wrong data", s, dl_rsp_tag[s]);
            errors++;
          end
        end
        if (ew_valid[s] && ew_ready[s]) begin
          ew_outstanding++;
          ew_total++;
        end
        ew_outstanding -= ew_rep[s][3:0];
        if (cl_valid[s] && cl_ready[s])
          cl_valid[s] <= 1'b0;

        if (!(dl_valid[s] && !dl_ready[s])) begin
          automatic logic [ADDR_W-1:0] a = {8'd100 + 8'($urandom % 8), 3'($urandom)};
          dl_valid[s] <= background && dl_outstanding < 20 && $urandom % 2 == 0;
          dl_addr[s] <= a;
          dl_tag[s] <= dl_next_tag + ((dl_valid[s] && dl_ready[s]) ? 1'b1 : 1'b0);
          dl_expect[dl_next_tag + ((dl_valid[s] && dl_ready[s]) ? 1'b1 : 1'b0)] = store[s][a];
        end
        if (!(ew_valid[s] && !ew_ready[s])) begin
          ew_valid[s] <= background && $urandom % 3 == 0;
          ew_addr[s] <= {8'd150 + 8'($urandom % 8), 3'($urandom)};
          ew_data[s] <= {4{$urandom}};
        end
        if (background && !cl_sent && $urandom % 50 == 0) begin
          cl_valid[s] <= 1'b1;
          cl_sent = 1'b1;
        end
      end
    end
  end

  // ==========================================================================================
  // MEMORY SIDE OF THE SPILL LINK
  // ==========================================================================================

  int spill_depth = 6;
  int spill_granted = 0;
  bit spill_peer = 1'b0;
  bit spill_peer_prev;
  always @(posedge clk) spill_peer_prev <= spill_peer;
  logic [BEAT_W-1:0] spill_buffer [$];
  int spill_left = -1;                       // data beats to come, -1 before a header
  logic [BEAT_W-1:0] spill_header;
  logic [WORD_W-1:0] spill_words [$];
  int spill_transfers = 0;
  logic [BEAT_W-1:0] last_spill_header;
  logic [WORD_W-1:0] last_spill_words [$];

  assign spill_peer_up = spill_peer;

  // Our side sees the partner's up through two registers and drops a beat that is still in
  // the band once it sees the link down, so a beat may still come in the three cycles after
  // the partner went down.
  int spill_down_cycles = 0;

  always @(posedge clk) begin
    spill_down_cycles <= spill_peer ? 0 : spill_down_cycles + 1;
    if (!(spill_up && spill_peer)) begin
      if (spill_valid && spill_down_cycles >= 4) begin
        $error("spill beat %0d cycles after the partner went down", spill_down_cycles);
        errors++;
      end
      spill_granted = 0;
      spill_buffer.delete();
      spill_left = -1;
      spill_words.delete();
      spill_credit <= 1'b0;
    end else begin
      if (spill_valid) begin
        if (spill_granted == 0) begin
          $error("spill beat without a credit");
          errors++;
        end
        spill_granted--;
        spill_buffer.push_back(spill_data);
      end
      if (spill_buffer.size() != 0 && $urandom % 4 != 0) begin
        automatic logic [BEAT_W-1:0] beat = spill_buffer.pop_front();
        if (spill_left < 0) begin
          if ($test$plusargs("trace"))
            $display("%0d: spill header %h", cycle, beat[47:0]);
          spill_header = beat;
          spill_left = (int'(beat[31:16]) + 1) / 2;
        end else begin
          spill_words.push_back(beat[WORD_W-1:0]);
          if (spill_words.size() < int'(spill_header[31:16]))
            spill_words.push_back(beat[BEAT_W-1:WORD_W]);
          spill_left--;
        end
        if (spill_left == 0) begin
          spill_transfers++;
          last_spill_header = spill_header;
          last_spill_words = spill_words;
          spill_words.delete();
          spill_left = -1;
        end
      end
      spill_credit <= 1'b0;
      if (spill_granted + spill_buffer.size() < spill_depth) begin
        spill_credit <= 1'b1;
        spill_granted++;
      end
    end
  end

  // ==========================================================================================
  // MEMORY SIDE OF THE FILL LINK
  // ==========================================================================================

  bit fill_peer = 1'b0;
  int fill_granted = 0;
  int fill_credits_seen = 0;
  logic [BEAT_W-1:0] fill_queue [$];
  int fill_rate = 1;                         // 1 in fill_rate cycles may carry a beat

  assign fill_peer_up = fill_peer;

  // Our side sees the partner's up through two registers and sends its credits through two,
  // so a credit may still come in the three cycles after the partner went down.
  int fill_down_cycles = 0;

  always @(posedge clk) begin
    fill_valid <= 1'b0;
    fill_down_cycles <= fill_peer ? 0 : fill_down_cycles + 1;
    if (!(fill_up && fill_peer)) begin
      fill_granted = 0;
      if (fill_credit && fill_down_cycles >= 4) begin
        $error("fill credit while the link is down");
        errors++;
      end
    end else begin
      if (fill_credit) begin
        fill_granted++;
        fill_credits_seen++;
      end
      if (fill_granted != 0 && fill_queue.size() != 0 && $urandom % fill_rate == 0) begin
        fill_valid <= 1'b1;
        fill_data <= fill_queue.pop_front();
        fill_granted--;
      end
    end
  end

  // ==========================================================================================
  // TASKS
  // ==========================================================================================

  // The main thread drives and samples at the falling edge.
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic reset_all(int cycles = 5);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
    wait_cycles(1);
  endtask

  task automatic check(bit condition, string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  task automatic send_job(bit fill, int cb, bit dir, int base, int words, int len);
    link_job.fill = fill;
    link_job.cb = CB_W'(cb);
    link_job.dir = dir;
    link_job.base = ROW_W'(base);
    link_job.words = RXWORDS_W'(words);
    link_job.deliver_len = LEN_W'(len);
    link_job_valid = 1'b1;
    while (!link_job_ready)
      @(negedge clk);
    @(negedge clk);
    link_job_valid = 1'b0;
  endtask

  task automatic wait_done(bit fill, int limit, output bit ok, output bit cut, output int len);
    int n = 0;
    while (!(link_done && link_done_fill == fill)) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        $display("fill reader %0d held %0d outstanding %0d unlanded %p spill busy %0d next %0d",
                 dut.read_state, dut.fill_held, dut.outstanding, dut.unlanded, dut.spill_busy, dut.spill_next);
        $error("no %s done after %0d cycles", fill ? "fill" : "spill", limit);
        errors++;
        break;
      end
    end
    ok = link_fill_ok;
    cut = link_fill_cut;
    len = int'(link_fill_len);
    @(negedge clk);
  endtask

  function automatic logic [WORD_W-1:0] word_of(int base, int i);
    return store[i % 4][{8'(base + i / 32), 3'((i / 4) % 8)}];
  endfunction

  function automatic logic [WORD_W-1:0] pattern(int cb, int i);
    return {32'(cb), 32'(i), 32'(cb * 7919 + i * 104729), 32'hA5A5_0000 + 32'(i)};
  endfunction

  task automatic fill_store(int base, int words, int cb);
    for (int i = 0; i < words; i++)
      store[i % 4][{8'(base + i / 32), 3'((i / 4) % 8)}] = pattern(cb, i);
  endtask

  task automatic queue_transfer(int cb, bit dir, int words, int len, int salt);
    fill_queue.push_back({(BEAT_W-48)'(0), 16'(len), 16'(words), 7'd0, dir, 8'(cb)});
    for (int j = 0; j < (words + 1) / 2; j++)
      fill_queue.push_back({pattern(cb + salt, 2 * j + 1), pattern(cb + salt, 2 * j)});
  endtask

  task automatic check_spill(int cb, bit dir, int base, int words, int len);
    check(last_spill_header[7:0] == 8'(cb) && last_spill_header[8] == dir
          && last_spill_header[31:16] == 16'(words) && last_spill_header[47:32] == 16'(len)
          && last_spill_header[BEAT_W-1:48] == '0 && last_spill_header[15:9] == '0,
          $sformatf("spill of %0d: header %h", cb, last_spill_header[47:0]));
    check(last_spill_words.size() == words, $sformatf("spill of %0d: %0d words", cb, last_spill_words.size()));
    for (int i = 0; i < words && i < last_spill_words.size(); i++)
      if (last_spill_words[i] !== word_of(base, i)) begin
        $error("spill of %0d: word %0d differs", cb, i);
        errors++;
        break;
      end
  endtask

  task automatic check_fill(int cb, int base, int words, int salt);
    for (int i = 0; i < words; i++)
      if (word_of(base, i) !== pattern(cb + salt, i)) begin
        $error("fill of %0d: word %0d differs", cb, i);
        errors++;
        break;
      end
  endtask

  // ==========================================================================================
  // RUNS
  // ==========================================================================================

  // Outputs low from the first edge of a reset, and up for at least 4 cycles after it.
  bit in_reset = 1'b1;
  int cycles_since_reset = 0;

  always @(posedge clk) begin
    in_reset <= !rst_n;
    cycles_since_reset <= !rst_n ? 0 : cycles_since_reset + 1;
    if (in_reset && (spill_valid || spill_up || fill_up || fill_credit || link_done)) begin
      $error("link output high in reset");
      errors++;
    end
    if (!in_reset && cycles_since_reset < 4 && (spill_up || fill_up)) begin
      $error("up %0d cycles after reset", cycles_since_reset);
      errors++;
    end
  end

  // STATED RATE
  // A transfer of the largest codeblock runs at one beat in 8 cycles or better, from its job
  // to its done, when no other traffic shares the slice ports.
  localparam real LINK_RATE = 0.125;
  localparam int LARGEST_WORDS = 792;

  task automatic check_rate(string kind, int cb, int words, longint cycles);
    real rate = real'(1 + (words + 1) / 2) / real'(cycles);
    $display("NOTE %s of %0d: %0d words in %0d cycles, %0.3f beats a cycle", kind, cb, words, cycles, rate);
    if (words == LARGEST_WORDS && !background)
      check(rate >= LINK_RATE, $sformatf("%s of %0d: %0.3f beats a cycle, below the stated %0.3f", kind, cb, rate,
                                         LINK_RATE));
  endtask

  task automatic run_spill(int cb, bit dir, int base, int words, int len);
    bit ok;
    bit cut;
    int got;
    int previous = spill_transfers;
    longint start;
    fill_store(base, words, cb);
    start = cycle;
    send_job(1'b0, cb, dir, base, words, len);
    wait_done(1'b0, 20000, ok, cut, got);
    check_rate("spill", cb, words, cycle - start);
    wait_cycles(40);
    check(spill_transfers == previous + 1, $sformatf("spill of %0d: %0d transfers", cb, spill_transfers - previous));
    check_spill(cb, dir, base, words, len);
  endtask

  task automatic run_fill(int cb, bit dir, int base, int words, int len, int salt);
    bit ok;
    bit cut;
    int got;
    longint start;
    queue_transfer(cb, dir, words, len, salt);
    start = cycle;
    send_job(1'b1, cb, dir, base, words, 0);
    wait_done(1'b1, 20000, ok, cut, got);
    check_rate("fill", cb, words, cycle - start);
    check(ok && !cut && got == len, $sformatf("fill of %0d: ok %0d cut %0d length %0d", cb, ok, cut, got));
    check_fill(cb, base, words, salt);
  endtask

  initial begin
    bit ok;
    bit cut;
    int got;
    int mark;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    reset_all();
    spill_peer = 1'b1;
    fill_peer = 1'b1;

    // BRING-UP AT FULL DEPTH
    wait_cycles(40);
    check(fill_credits_seen == 8, $sformatf("%0d fill credits at depth 8", fill_credits_seen));
    check(spill_link_up && fill_link_up, "links not up");

    // PLAIN TRANSFERS
    run_spill(5, 1'b0, 10, 792, 25000);
    run_spill(6, 1'b1, 40, 1, 0);
    run_spill(7, 1'b1, 41, 7, 0);
    run_fill(8, 1'b0, 60, 792, 12345, 0);
    run_fill(9, 1'b1, 90, 3, 0, 0);
    run_fill(10, 1'b1, 91, 198, 0, 0);

    // WITH BACKGROUND TRAFFIC ON THE SAME PORTS
    background = 1'b1;
    run_spill(11, 1'b0, 10, 300, 9000);
    run_fill(12, 1'b0, 60, 301, 9100, 0);
    fork
      run_spill(13, 1'b1, 20, 150, 0);
      begin
        wait_cycles(3);
        run_fill(14, 1'b1, 30, 151, 0, 0);
      end
    join
    background = 1'b0;
    wait_cycles(200);
    check(g_slice[0].settled() && g_slice[1].settled() && g_slice[2].settled() && g_slice[3].settled(),
          "background traffic not all answered");

    // FILL HEADER MISMATCH
    // The transfer is discarded and the FILL ends with fill_ok 0; the next one is taken.
    mark = errors;
    queue_transfer(15, 1'b0, 40, 100, 3);
    queue_transfer(16, 1'b0, 40, 200, 0);
    send_job(1'b1, 16, 1'b0, 70, 40, 0);
    fork
      wait_done(1'b1, 5000, ok, cut, got);
      begin
        while (!err_fill_hdr)
          @(negedge clk);
        check(err_code_cb == 8'd16, "fill_hdr names the wrong codeblock");
      end
    join
    check(!ok && !cut, "mismatched fill ends without fill_ok 0");
    send_job(1'b1, 16, 1'b0, 70, 40, 0);
    wait_done(1'b1, 5000, ok, cut, got);
    check(ok && got == 200, "fill after a discarded transfer");
    check_fill(16, 70, 40, 0);

    // WIDTH AND DIR MISMATCH
    queue_transfer(17, 1'b1, 41, 0, 0);
    send_job(1'b1, 17, 1'b1, 70, 40, 0);
    wait_done(1'b1, 5000, ok, cut, got);
    check(!ok, "fill with the wrong W ends with fill_ok");
    queue_transfer(18, 1'b0, 40, 0, 0);
    send_job(1'b1, 18, 1'b1, 70, 40, 0);
    wait_done(1'b1, 5000, ok, cut, got);
    check(!ok, "fill with the wrong dir ends with fill_ok");
    wait_cycles(60);

    // FILL CUT IN MID-TRANSFER
    fill_rate = 3;
    queue_transfer(19, 1'b0, 400, 50, 0);
    send_job(1'b1, 19, 1'b0, 80, 400, 0);
    wait_cycles(60);
    fill_peer = 1'b0;
    fork
      wait_done(1'b1, 5000, ok, cut, got);
      begin
        while (!err_fill_cut)
          @(negedge clk);
        check(err_code_cb == 8'd19, "fill_cut names the wrong codeblock");
      end
    join
    check(!ok && cut, "cut fill does not end with fill_cut");
    fill_queue.delete();
    check(dut.fill_held == 0, "partial transfer left in the fill buffer");
    wait_cycles(10);
    fill_peer = 1'b1;
    fill_rate = 1;
    run_fill(20, 1'b0, 80, 64, 2048, 0);

    // PARTIAL TRANSFER WITHOUT A FILL
    // The partial transfer is dropped at the cut and a later FILL takes the next transfer.
    queue_transfer(30, 1'b0, 100, 0, 0);
    wait_cycles(60);
    check(dut.fill_held == 8, $sformatf("%0d beats buffered ahead of the FILL", dut.fill_held));
    fill_peer = 1'b0;
    wait_cycles(3);
    check(dut.fill_held == 0, "partial transfer kept after a cut");
    fill_queue.delete();
    wait_cycles(5);
    fill_peer = 1'b1;
    run_fill(31, 1'b0, 80, 100, 77, 1);

    // FILL WAITING FOR A HEADER WHEN THE LINK GOES DOWN
    send_job(1'b1, 21, 1'b0, 80, 64, 0);
    wait_cycles(30);
    fill_peer = 1'b0;
    wait_done(1'b1, 200, ok, cut, got);
    check(!ok && cut, "fill waiting for its header is not cut");
    wait_cycles(5);

    // BRING-UP AT DEPTH 1 WITH A COMPLETE TRANSFER BUFFERED
    fill_depth = 4'd1;
    fill_credits_seen = 0;
    fill_peer = 1'b1;
    wait_cycles(40);
    check(fill_credits_seen == 1, $sformatf("%0d fill credits at depth 1", fill_credits_seen));
    run_fill(22, 1'b1, 120, 9, 0, 5);
    fill_depth = 4'd8;
    fill_peer = 1'b0;
    wait_cycles(4);
    fill_peer = 1'b1;

    // A complete transfer held in the buffer survives a cut.
    queue_transfer(23, 1'b1, 6, 0, 0);
    wait_cycles(40);
    fill_peer = 1'b0;
    wait_cycles(5);
    send_job(1'b1, 23, 1'b1, 121, 6, 0);
    wait_done(1'b1, 2000, ok, cut, got);
    check(ok, "buffered fill after a cut");
    check_fill(23, 121, 6, 0);
    fill_peer = 1'b1;

    // SPILL CUT IN MID-TRANSFER
    // The spill starts again from its header and the partner sees one whole transfer.
    begin
      automatic int previous = spill_transfers;
      spill_depth = 3;
      fill_store(130, 500, 24);
      send_job(1'b0, 24, 1'b0, 130, 500, 16000);
      wait_cycles(80);
      spill_peer = 1'b0;
      wait_cycles(7);
      spill_peer = 1'b1;
      wait_cycles(50);
      spill_peer = 1'b0;
      wait_cycles(4);
      spill_peer = 1'b1;
      spill_depth = 6;
      wait_done(1'b0, 20000, ok, cut, got);
      wait_cycles(40);
      check(spill_transfers == previous + 1, $sformatf("restarted spill: %0d transfers", spill_transfers - previous));
      check_spill(24, 1'b0, 130, 500, 16000);
    end

    // SPILL CUT WITH BEATS ON THE WAY
    // The partner goes down as a beat reaches it, so that the next beats are still in our
    // band registers.
    begin
      automatic int previous = spill_transfers;
      fill_store(200, 400, 28);
      send_job(1'b0, 28, 1'b0, 200, 400, 12800);
      wait_cycles(30);
      while (!spill_valid)
        @(negedge clk);
      spill_peer = 1'b0;
      wait_cycles(10);
      spill_peer = 1'b1;
      wait_done(1'b0, 20000, ok, cut, got);
      wait_cycles(40);
      check(spill_transfers == previous + 1, $sformatf("spill cut with beats on the way: %0d transfers",
                                                       spill_transfers - previous));
      check_spill(28, 1'b0, 200, 400, 12800);
    end

    // SPILL WHILE THE PARTNER IS DOWN
    spill_peer = 1'b0;
    fill_store(140, 33, 25);
    send_job(1'b0, 25, 1'b0, 140, 33, 1000);
    wait_cycles(100);
    check(!link_done && !spill_valid, "spill sent while the partner is down");
    spill_peer = 1'b1;
    wait_done(1'b0, 2000, ok, cut, got);
    wait_cycles(40);
    check_spill(25, 1'b0, 140, 33, 1000);

    // CORE RESET IN MID-SPILL AND MID-FILL
    fill_store(10, 792, 26);
    queue_transfer(27, 1'b0, 792, 3, 0);
    send_job(1'b0, 26, 1'b0, 10, 792, 3);
    send_job(1'b1, 27, 1'b0, 60, 792, 0);
    // A short reset with traffic on every port: what the slices sent before their own reset
    // must not reach the units after theirs.
    background = 1'b1;
    wait_cycles(150);
    fill_peer = 1'b0;
    reset_all(2);
    fill_queue.delete();
    wait_cycles(2);
    fill_peer = 1'b1;
    wait_cycles(30);
    run_spill(28, 1'b1, 170, 20, 0);
    run_fill(29, 1'b1, 180, 21, 0, 0);
    background = 1'b0;
    wait_cycles(200);
    check(g_slice[0].settled() && g_slice[1].settled() && g_slice[2].settled() && g_slice[3].settled(),
          "background traffic not all answered after the reset");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
