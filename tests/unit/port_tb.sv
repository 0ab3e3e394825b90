// Bench of the four slice ports, each between random unit traffic and a slice model.
`timescale 1ns / 1ps

module port_tb;
  import harq_pkg::*;

  // The four slices' stages, as the top gives them.
  localparam int WEST [SLICES] = '{1, 1, 2, 3};
  localparam int MIDDLE [SLICES] = '{2, 2, 2, 2};
  localparam int EAST [SLICES] = '{3, 2, 1, 1};
  localparam int WEST_RETURN [SLICES] = '{0, 1, 2, 3};
  localparam int MIDDLE_RETURN [SLICES] = '{2, 1, 1, 2};
  localparam int EAST_RETURN [SLICES] = '{3, 2, 1, 0};
  localparam bit PHASE [SLICES] = '{1'b0, 1'b0, 1'b1, 1'b1};

  localparam int QUIET_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;
  int seed = 1;
  longint cycle = 0;

  // MODES
  // random: every source and the slice at random rates; full: every source always valid and
  // the slice handing on every cycle, clears off; share: only delivery and spill reads, always
  // valid, with the slice handing on every fourth cycle; idle: no new requests.
  typedef enum {MODE_RANDOM, MODE_FULL, MODE_SHARE, MODE_IDLE} mode_t;
  mode_t mode = MODE_IDLE;
  bit stale = 1'b0;                         // slice models send stale returns until their reset

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string what);
    $display("BENCH FAIL %0d: %s", cycle, what);
    errors++;
  endfunction

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int PAYLOAD_W = ADDR_W + 2 + CMB_W;   // the widest request, a combine

    // UNIT SIDE
    logic cmb_valid = 1'b0;
    logic cmb_ready;
    logic [ADDR_W-1:0] cmb_addr;
    logic [1:0] cmb_slot;
    logic [CMB_W-1:0] cmb_data;
    logic dl_valid = 1'b0;
    logic dl_ready;
    logic [ADDR_W-1:0] dl_addr;
    logic [TAG_W-2:0] dl_tag;
    logic sp_valid = 1'b0;
    logic sp_ready;
    logic [ADDR_W-1:0] sp_addr;
    logic [TAG_W-2:0] sp_tag;
    logic tr_valid = 1'b0;
    logic tr_ready;
    logic [ADDR_W-1:0] tr_addr;
    logic [TAG_W-1:0] tr_tag;
    logic ew_valid = 1'b0;
    logic ew_ready;
    logic [ADDR_W-1:0] ew_addr;
    logic [1:0] ew_slot;
    logic [WORD_W-1:0] ew_data;
    logic fw_valid = 1'b0;
    logic fw_ready;
    logic [ADDR_W-1:0] fw_addr;
    logic [1:0] fw_slot;
    logic [WORD_W-1:0] fw_data;
    logic cl_valid = 1'b0;
    logic cl_ready;
    logic [ROW_W-1:0] cl_row;
    logic [7:0] cl_count;
    logic dl_rsp_valid;
    logic [TAG_W-2:0] dl_rsp_tag;
    logic [WORD_W-1:0] dl_rsp_data;
    logic sp_rsp_valid;
    logic [TAG_W-2:0] sp_rsp_tag;
    logic [WORD_W-1:0] sp_rsp_data;
    logic tr_rsp_valid;
    logic [TAG_W-1:0] tr_rsp_tag;
    logic [WORD_W-1:0] tr_rsp_data;
    logic [SLOTS*COUNT_W-1:0] rep_cmb;
    logic [2*COUNT_W-1:0] ew_rep_wr;
    logic [2*COUNT_W-1:0] fw_rep_wr;
    logic rep_clear;

    // SLICE SIDE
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
    logic slice_cmb_credit = 1'b0;
    logic slice_rd_credit = 1'b0;
    logic slice_tr_credit = 1'b0;
    logic slice_wr_credit = 1'b0;
    logic slice_rsp0_valid = 1'b0;
    logic [TAG_W-1:0] slice_rsp0_tag = '0;
    logic [WORD_W-1:0] slice_rsp0_data = '0;
    logic slice_rsp1_valid = 1'b0;
    logic [TAG_W-1:0] slice_rsp1_tag = '0;
    logic [WORD_W-1:0] slice_rsp1_data = '0;
    logic [SLOTS*COUNT_W-1:0] slice_done_cmb = '0;
    logic [SLOTS*COUNT_W-1:0] slice_done_wr = '0;
    logic slice_done_clear = 1'b0;

    harq_slice_port #(
      .WEST_STAGES(WEST[s]),
      .MIDDLE_STAGES(MIDDLE[s]),
      .EAST_STAGES(EAST[s]),
      .WEST_RETURN_STAGES(WEST_RETURN[s]),
      .MIDDLE_RETURN_STAGES(MIDDLE_RETURN[s]),
      .EAST_RETURN_STAGES(EAST_RETURN[s]),
      .MIDDLE_WRITE_PHASE(PHASE[s])
    ) u_port (.*);

    // SCOREBOARDS
    // Each request is kept with its take cycle until the slice sees it, and each return
    // with the cycle in which the unit must see it.
    typedef struct {
      longint due;
      logic [PAYLOAD_W-1:0] payload;
    } expect_t;

    expect_t cmb_sent [$];
    expect_t dl_sent [$];
    expect_t sp_sent [$];
    expect_t tr_sent [$];
    expect_t ew_sent [$];
    expect_t mw_sent [$];                   // clears and fill writes in take order
    expect_t dl_back [$];
    expect_t sp_back [$];
    expect_t tr_back [$];
    expect_t cmb_report [$];
    expect_t ew_report [$];
    expect_t fw_report [$];
    expect_t clear_report [$];

    // Request latency seen at the slice pins, least and most, per channel
    int latency_min [7];
    int latency_max [7];
    int takes [7];
    longint first_take = -1;                  // first take since the last reset
    int requests_checked = 0;
    int returns_checked = 0;

    function automatic void note_latency(int channel, longint taken);
      int seen = int'(cycle - taken);
      if (seen < latency_min[channel])
        latency_min[channel] = seen;
      if (seen > latency_max[channel])
        latency_max[channel] = seen;
    endfunction

    // UNIT SOURCES
    // Encoder writes use slots 0 and 1 and fill writes 2 and 3, as in the design.
    function automatic bit offer(int percent);
      return mode == MODE_FULL || (mode == MODE_RANDOM && $urandom % 100 < percent);
    endfunction

    always @(posedge clk) begin
      if (!rst_n) begin
        first_take = -1;
        cmb_valid <= 1'b0;
        dl_valid <= 1'b0;
        sp_valid <= 1'b0;
        tr_valid <= 1'b0;
        ew_valid <= 1'b0;
        fw_valid <= 1'b0;
        cl_valid <= 1'b0;
      end else begin
        if (cmb_valid && cmb_ready) begin
          cmb_sent.push_back('{cycle, PAYLOAD_W'({cmb_addr, cmb_slot, cmb_data})});
          takes[0]++;
          if (first_take < 0) first_take = cycle;
        end
        if (dl_valid && dl_ready) begin
          dl_sent.push_back('{cycle, PAYLOAD_W'({dl_addr, dl_tag})});
          takes[1]++;
          if (first_take < 0) first_take = cycle;
        end
        if (sp_valid && sp_ready) begin
          sp_sent.push_back('{cycle, PAYLOAD_W'({sp_addr, sp_tag})});
          takes[2]++;
          if (first_take < 0) first_take = cycle;
        end
        if (tr_valid && tr_ready) begin
          tr_sent.push_back('{cycle, PAYLOAD_W'({tr_addr, tr_tag})});
          takes[3]++;
          if (first_take < 0) first_take = cycle;
        end
        if (ew_valid && ew_ready) begin
          ew_sent.push_back('{cycle, PAYLOAD_W'({WR_WRITE, ew_slot, ew_addr, ew_data})});
          takes[4]++;
          if (first_take < 0) first_take = cycle;
        end
        if (cl_valid && cl_ready) begin
          mw_sent.push_back('{cycle, PAYLOAD_W'({WR_CLEAR, 2'b0, cl_row, 3'b0, 120'b0, cl_count})});
          takes[5]++;
          if (first_take < 0) first_take = cycle;
        end
        if (fw_valid && fw_ready) begin
          if (cl_valid)
            fail($sformatf("slice %0d: a fill write went ahead of a clear", s));
          mw_sent.push_back('{cycle, PAYLOAD_W'({WR_WRITE, fw_slot, fw_addr, fw_data})});
          takes[6]++;
          if (first_take < 0) first_take = cycle;
        end

        if (!(cmb_valid && !cmb_ready)) begin
          cmb_valid <= offer(40);
          cmb_addr <= ADDR_W'($urandom);
          cmb_slot <= 2'($urandom);
          cmb_data <= {5{$urandom}};
        end
        if (!(dl_valid && !dl_ready)) begin
          dl_valid <= offer(40) || mode == MODE_SHARE;
          dl_addr <= ADDR_W'($urandom);
          dl_tag <= 5'($urandom);
        end
        if (!(sp_valid && !sp_ready)) begin
          sp_valid <= offer(30) || mode == MODE_SHARE;
          sp_addr <= ADDR_W'($urandom);
          sp_tag <= 5'($urandom);
        end
        if (!(tr_valid && !tr_ready)) begin
          tr_valid <= offer(40);
          tr_addr <= ADDR_W'($urandom);
          tr_tag <= 6'($urandom);
        end
        if (!(ew_valid && !ew_ready)) begin
          ew_valid <= offer(30);
          ew_addr <= ADDR_W'($urandom);
          ew_slot <= {1'b0, 1'($urandom)};
          ew_data <= {4{$urandom}};
        end
        if (!(fw_valid && !fw_ready)) begin
          fw_valid <= offer(30);
          fw_addr <= ADDR_W'($urandom);
          fw_slot <= {1'b1, 1'($urandom)};
          fw_data <= {4{$urandom}};
        end
        if (!(cl_valid && !cl_ready)) begin
          cl_valid <= mode == MODE_RANDOM && $urandom % 100 < 3;
          cl_row <= 8'($urandom);
          cl_count <= 8'($urandom);
        end
      end
    end

    // SLICE MODEL
    // Input queues of PORT_CREDITS entries. An entry can be handed on from the second cycle
    // after the pins, and its credit leaves a register in the cycle after that, as in the
    // slice. Reads answer after 2 to 9 cycles, one response of each kind a cycle.
    typedef struct {
      longint ready_at;
      logic [TAG_W-1:0] tag;
    } entry_t;

    // A return that the slice drives in the next cycle, which the unit must see if the port
    // had settled in that cycle.
    typedef struct {
      int kind;
      logic [PAYLOAD_W-1:0] payload;
    } sent_t;

    localparam int DL_RSP = 0;
    localparam int SP_RSP = 1;
    localparam int TR_RSP = 2;
    localparam int CMB_REP = 3;
    localparam int EW_REP = 4;
    localparam int FW_REP = 5;
    localparam int CLEAR_REP = 6;

    entry_t cmb_queue [$];
    entry_t rd_queue [$];
    entry_t tr_queue [$];
    entry_t wr_queue [$];
    entry_t rsp0_pending [$];
    entry_t rsp1_pending [$];
    sent_t returns [$];
    logic slice_reset_n = 1'b0;

    // In random mode the queues also stop for up to 40 cycles at a time, so that every credit
    // can end up in them.
    int stall = 0;

    always @(posedge clk)
      if (stall != 0)
        stall <= stall - 1;
      else if (mode == MODE_RANDOM && $urandom % 64 == 0)
        stall <= 1 + $urandom % 40;

    function automatic bit serve();
      if (mode == MODE_SHARE)
        return cycle % 4 == 0;
      return mode == MODE_FULL || (stall == 0 && $urandom % 100 >= 35);
    endfunction

    function automatic void match(ref expect_t sent [$], input logic [PAYLOAD_W-1:0] payload, input int channel,
                                  input int stages, input bit exact, input string name);
      if (sent.size() == 0) begin
        fail($sformatf("slice %0d: %s request that no unit sent", s, name));
        return;
      end
      if (sent[0].payload !== payload)
        fail($sformatf("slice %0d: %s request changed on its way", s, name));
      note_latency(channel, sent[0].due);
      requests_checked++;
      if (exact ? cycle - sent[0].due != longint'(stages) : cycle - sent[0].due < longint'(stages))
        fail($sformatf("slice %0d: %s request took %0d cycles, not %0d", s, name, cycle - sent[0].due, stages));
      void'(sent.pop_front());
    endfunction

    function automatic void returned(ref expect_t back [$], input bit valid, input logic [PAYLOAD_W-1:0] payload,
                                     input string name);
      bit due;
      while (back.size() != 0 && back[0].due < cycle) begin
        fail($sformatf("slice %0d: %s due in cycle %0d never came", s, name, back[0].due));
        void'(back.pop_front());
      end
      due = back.size() != 0 && back[0].due == cycle;
      if (valid && !due)
        fail($sformatf("slice %0d: %s that the slice did not send after settling", s, name));
      else if (!valid && due)
        fail($sformatf("slice %0d: %s missing", s, name));
      else if (valid) begin
        if (back[0].payload !== payload)
          fail($sformatf("slice %0d: %s changed on its way", s, name));
        void'(back.pop_front());
        returns_checked++;
      end
    endfunction

    always @(posedge clk) begin
      // returns driven in the cycle that ends now become expectations if the edge had settled
      while (returns.size() != 0) begin
        automatic sent_t r = returns.pop_front();
        if (u_port.edge_settled && rst_n)
          case (r.kind)
            DL_RSP: dl_back.push_back('{cycle + WEST_RETURN[s], r.payload});
            SP_RSP: sp_back.push_back('{cycle + MIDDLE_RETURN[s], r.payload});
            TR_RSP: tr_back.push_back('{cycle + EAST_RETURN[s], r.payload});
            CMB_REP: cmb_report.push_back('{cycle + WEST_RETURN[s], r.payload});
            EW_REP: ew_report.push_back('{cycle + EAST_RETURN[s], r.payload});
            FW_REP: fw_report.push_back('{cycle + MIDDLE_RETURN[s], r.payload});
            default: clear_report.push_back('{cycle + MIDDLE_RETURN[s], r.payload});
          endcase
      end

      // returns at the units
      if (rst_n) begin
        returned(dl_back, dl_rsp_valid, PAYLOAD_W'({dl_rsp_tag, dl_rsp_data}), "delivery response");
        returned(sp_back, sp_rsp_valid, PAYLOAD_W'({sp_rsp_tag, sp_rsp_data}), "spill response");
        returned(tr_back, tr_rsp_valid, PAYLOAD_W'({tr_rsp_tag, tr_rsp_data}), "rate-matcher response");
        returned(cmb_report, rep_cmb != '0, PAYLOAD_W'(rep_cmb), "combine report");
        returned(ew_report, ew_rep_wr != '0, PAYLOAD_W'(ew_rep_wr), "encoder write report");
        returned(fw_report, fw_rep_wr != '0, PAYLOAD_W'(fw_rep_wr), "fill write report");
        returned(clear_report, rep_clear, '0, "clear report");
      end

      // Requests at the pins. Those still in the band when a reset starts reach the slice
      // before its own reset and are not checked.
      slice_reset_n <= slice_rst_n;
      if (!rst_n) begin
      end else if (slice_cmb_valid) begin
        match(cmb_sent, PAYLOAD_W'({slice_cmb_addr, slice_cmb_slot, slice_cmb_data}), 0, WEST[s], 1'b1, "combine");
        cmb_queue.push_back('{cycle + 2, '0});
      end
      if (rst_n && slice_rd_valid) begin
        if (slice_rd_tag[TAG_W-1])
          match(sp_sent, PAYLOAD_W'({slice_rd_addr, slice_rd_tag[TAG_W-2:0]}), 2, MIDDLE[s], 1'b0, "spill read");
        else
          match(dl_sent, PAYLOAD_W'({slice_rd_addr, slice_rd_tag[TAG_W-2:0]}), 1, WEST[s], 1'b1, "delivery read");
        rd_queue.push_back('{cycle + 2, slice_rd_tag});
      end
      if (rst_n && slice_tr_valid) begin
        match(tr_sent, PAYLOAD_W'({slice_tr_addr, slice_tr_tag}), 3, EAST[s], 1'b1, "rate-matcher read");
        tr_queue.push_back('{cycle + 2, slice_tr_tag});
      end
      if (rst_n && slice_wr_valid) begin
        if (slice_wr_op == WR_CLEAR)
          match(mw_sent, PAYLOAD_W'({WR_CLEAR, 2'b0, slice_wr_addr[ADDR_W-1:BANK_W], 3'b0, 120'b0, slice_wr_data[7:0]}), 5,
                MIDDLE[s], 1'b1, "clear");
        else if (slice_wr_slot[1])
          match(mw_sent, PAYLOAD_W'({WR_WRITE, slice_wr_slot, slice_wr_addr, slice_wr_data}), 6, MIDDLE[s], 1'b1, "fill write");
        else
          match(ew_sent, PAYLOAD_W'({WR_WRITE, slice_wr_slot, slice_wr_addr, slice_wr_data}), 4, EAST[s], 1'b1, "encoder write");
        wr_queue.push_back('{cycle + 2, '0});
      end
      if (cmb_queue.size() > PORT_CREDITS || rd_queue.size() > PORT_CREDITS || tr_queue.size() > PORT_CREDITS
          || wr_queue.size() > PORT_CREDITS)
        fail($sformatf("slice %0d: input queue overrun", s));

      if (!slice_reset_n) begin
        cmb_queue.delete();
        rd_queue.delete();
        tr_queue.delete();
        wr_queue.delete();
        rsp0_pending.delete();
        rsp1_pending.delete();
      end

      // queues hand on and return credits
      slice_cmb_credit <= 1'b0;
      if (slice_reset_n && cmb_queue.size() != 0 && cmb_queue[0].ready_at <= cycle && serve()) begin
        void'(cmb_queue.pop_front());
        slice_cmb_credit <= 1'b1;
      end
      slice_wr_credit <= 1'b0;
      if (slice_reset_n && wr_queue.size() != 0 && wr_queue[0].ready_at <= cycle && serve()) begin
        void'(wr_queue.pop_front());
        slice_wr_credit <= 1'b1;
      end
      slice_rd_credit <= 1'b0;
      if (slice_reset_n && rd_queue.size() != 0 && rd_queue[0].ready_at <= cycle && serve()) begin
        automatic entry_t e = rd_queue.pop_front();
        rsp0_pending.push_back('{cycle + 2 + $urandom % 8, e.tag});
        slice_rd_credit <= 1'b1;
      end
      slice_tr_credit <= 1'b0;
      if (slice_reset_n && tr_queue.size() != 0 && tr_queue[0].ready_at <= cycle && serve()) begin
        automatic entry_t e = tr_queue.pop_front();
        rsp1_pending.push_back('{cycle + 2 + $urandom % 8, e.tag});
        slice_tr_credit <= 1'b1;
      end

      // Returns: in reset the slice sends nothing, but stale returns go on until then.
      slice_rsp0_valid <= 1'b0;
      slice_rsp1_valid <= 1'b0;
      slice_done_cmb <= '0;
      slice_done_wr <= '0;
      slice_done_clear <= 1'b0;
      if (stale) begin
        slice_rsp0_valid <= 1'b1;
        slice_rsp0_tag <= 6'($urandom);
        slice_rsp0_data <= {4{$urandom}};
        slice_rsp1_valid <= 1'b1;
        slice_rsp1_tag <= 6'($urandom);
        slice_rsp1_data <= {4{$urandom}};
        slice_cmb_credit <= 1'b1;
        slice_rd_credit <= 1'b1;
        slice_tr_credit <= 1'b1;
        slice_wr_credit <= 1'b1;
        slice_done_cmb <= 16'($urandom);
        slice_done_wr <= 16'($urandom);
        slice_done_clear <= 1'b1;
      end else if (slice_reset_n) begin
        if (rsp0_pending.size() != 0 && rsp0_pending[0].ready_at <= cycle) begin
          automatic entry_t r = rsp0_pending.pop_front();
          automatic logic [WORD_W-1:0] data = {4{$urandom}};
          slice_rsp0_valid <= 1'b1;
          slice_rsp0_tag <= r.tag;
          slice_rsp0_data <= data;
          returns.push_back('{r.tag[TAG_W-1] ? SP_RSP : DL_RSP, PAYLOAD_W'({r.tag[TAG_W-2:0], data})});
        end
        if (rsp1_pending.size() != 0 && rsp1_pending[0].ready_at <= cycle) begin
          automatic entry_t r = rsp1_pending.pop_front();
          automatic logic [WORD_W-1:0] data = {4{$urandom}};
          slice_rsp1_valid <= 1'b1;
          slice_rsp1_tag <= r.tag;
          slice_rsp1_data <= data;
          returns.push_back('{TR_RSP, PAYLOAD_W'({r.tag, data})});
        end
        if ($urandom % 4 == 0) begin
          automatic logic [SLOTS*COUNT_W-1:0] combined = 16'($urandom);
          automatic logic [SLOTS*COUNT_W-1:0] written = 16'($urandom);
          automatic bit cleared = $urandom % 8 == 0;
          slice_done_cmb <= combined;
          slice_done_wr <= written;
          slice_done_clear <= cleared;
          if (combined != '0)
            returns.push_back('{CMB_REP, PAYLOAD_W'(combined)});
          if (written[7:0] != '0)
            returns.push_back('{EW_REP, PAYLOAD_W'(written[7:0])});
          if (written[15:8] != '0)
            returns.push_back('{FW_REP, PAYLOAD_W'(written[15:8])});
          if (cleared)
            returns.push_back('{CLEAR_REP, '0});
        end
      end
    end

    function automatic void clear_all();
      cmb_sent.delete();
      dl_sent.delete();
      sp_sent.delete();
      tr_sent.delete();
      ew_sent.delete();
      mw_sent.delete();
      dl_back.delete();
      sp_back.delete();
      tr_back.delete();
      cmb_report.delete();
      ew_report.delete();
      fw_report.delete();
      clear_report.delete();
    endfunction

    function automatic int left();
      return cmb_sent.size() + dl_sent.size() + sp_sent.size() + tr_sent.size() + ew_sent.size() + mw_sent.size()
           + dl_back.size() + sp_back.size() + tr_back.size() + cmb_queue.size() + rd_queue.size()
           + tr_queue.size() + wr_queue.size() + rsp0_pending.size() + rsp1_pending.size();
    endfunction

    initial
      for (int c = 0; c < 7; c++) begin
        latency_min[c] = 1000;
        latency_max[c] = 0;
      end
  end

  // ==========================================================================================
  // RUN
  // ==========================================================================================

  task automatic reset_all(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Every slice's first take after a reset must wait for the quiet cycles.
  task automatic check_quiet(longint released);
    longint first [SLICES] = '{g_slice[0].first_take, g_slice[1].first_take, g_slice[2].first_take,
                               g_slice[3].first_take};
    foreach (first[s])
      if (first[s] < released + QUIET_CYCLES)
        fail($sformatf("slice %0d: a request was taken %0d cycles after a reset", s, first[s] - released));
  endtask

  int full_takes [SLICES][7];
  int full_cycles;
  localparam int SHARE_CYCLES = 800;
  int share_takes [SLICES][3];

  task automatic drain();
    mode = MODE_IDLE;
    repeat (200) @(posedge clk);
    if (g_slice[0].left() + g_slice[1].left() + g_slice[2].left() + g_slice[3].left() != 0)
      fail("requests or returns still in flight after 200 idle cycles");
  endtask

  // After a drain every credit is home, so every request channel is ready in its slot.
  task automatic check_credits_home();
    bit [SLICES-1:0][6:0] seen = '0;
    repeat (2) begin
      @(negedge clk);
      seen[0] |= {g_slice[0].fw_ready, g_slice[0].cl_ready, g_slice[0].ew_ready, g_slice[0].tr_ready,
                  g_slice[0].sp_ready, g_slice[0].dl_ready, g_slice[0].cmb_ready};
      seen[1] |= {g_slice[1].fw_ready, g_slice[1].cl_ready, g_slice[1].ew_ready, g_slice[1].tr_ready,
                  g_slice[1].sp_ready, g_slice[1].dl_ready, g_slice[1].cmb_ready};
      seen[2] |= {g_slice[2].fw_ready, g_slice[2].cl_ready, g_slice[2].ew_ready, g_slice[2].tr_ready,
                  g_slice[2].sp_ready, g_slice[2].dl_ready, g_slice[2].cmb_ready};
      seen[3] |= {g_slice[3].fw_ready, g_slice[3].cl_ready, g_slice[3].ew_ready, g_slice[3].tr_ready,
                  g_slice[3].sp_ready, g_slice[3].dl_ready, g_slice[3].cmb_ready};
    end
    if (seen != '1)
      fail($sformatf("a channel has not got its credits back after a drain (ready seen %h)", seen));
  endtask

  initial begin
    longint released;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    reset_all(5);
    released = cycle;
    mode = MODE_RANDOM;
    repeat (4000) @(posedge clk);
    check_quiet(released);
    drain();
    check_credits_home();

    // Full rate: sources always valid, clears off, the slice hands on every cycle.
    mode = MODE_FULL;
    repeat (100) @(posedge clk);
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < 7; c++)
        full_takes[s][c] = 0;
    full_cycles = 1000;
    begin
      int taken_before [SLICES][7];
      taken_before[0] = g_slice[0].takes;
      taken_before[1] = g_slice[1].takes;
      taken_before[2] = g_slice[2].takes;
      taken_before[3] = g_slice[3].takes;
      repeat (full_cycles) @(posedge clk);
      for (int c = 0; c < 7; c++) begin
        full_takes[0][c] = g_slice[0].takes[c] - taken_before[0][c];
        full_takes[1][c] = g_slice[1].takes[c] - taken_before[1][c];
        full_takes[2][c] = g_slice[2].takes[c] - taken_before[2][c];
        full_takes[3][c] = g_slice[3].takes[c] - taken_before[3][c];
      end
    end
    drain();

    // Delivery and spill reads both wait in a slow slice, so every credit that it returns
    // goes to one of two units that hold reads there, and they must get them in turn.
    mode = MODE_SHARE;
    repeat (100) @(posedge clk);
    begin
      int taken_before [SLICES][7];
      taken_before[0] = g_slice[0].takes;
      taken_before[1] = g_slice[1].takes;
      taken_before[2] = g_slice[2].takes;
      taken_before[3] = g_slice[3].takes;
      repeat (SHARE_CYCLES) @(posedge clk);
      for (int c = 1; c <= 2; c++) begin
        share_takes[0][c] = g_slice[0].takes[c] - taken_before[0][c];
        share_takes[1][c] = g_slice[1].takes[c] - taken_before[1][c];
        share_takes[2][c] = g_slice[2].takes[c] - taken_before[2][c];
        share_takes[3][c] = g_slice[3].takes[c] - taken_before[3][c];
      end
    end
    drain();
    check_credits_home();

    // Core reset in mid-traffic, with the slices sending stale returns until their reset.
    mode = MODE_RANDOM;
    repeat (500) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    stale = 1'b1;
    @(negedge clk);
    g_slice[0].clear_all();
    g_slice[1].clear_all();
    g_slice[2].clear_all();
    g_slice[3].clear_all();
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    repeat (4) @(posedge clk);
    stale = 1'b0;
    repeat (3000) @(posedge clk);
    check_quiet(released);
    drain();
    check_credits_home();

    report();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  // Full-rate floors: a channel with C credits over a loop of L cycles takes at least C/L a
  // cycle. The loop is the request stages, the return stages and 4 cycles in the slice and at
  // the counter. A write side takes at most one request in two cycles and may wait a cycle
  // for its slot, and the merged ports hand their credits back in turn, so each write side
  // runs on the longer of the two loops. Delivery reads must keep their half of the read
  // port, and spill reads only take what delivery leaves.
  function automatic real floor_rate(int credits, int loop, real most);
    real rate = real'(credits) / real'(loop);
    return rate < most ? rate : most;
  endfunction

  task automatic report();
    string names [7] = '{"cmb", "dl", "sp", "tr", "ew", "cl", "fw"};
    for (int s = 0; s < SLICES; s++) begin
      int west_loop = WEST[s] + WEST_RETURN[s] + 4;
      int middle_loop = MIDDLE[s] + MIDDLE_RETURN[s] + 4;
      int east_loop = EAST[s] + EAST_RETURN[s] + 4;
      real least [7];
      least[0] = floor_rate(PORT_CREDITS, west_loop, 1.0);
      least[1] = floor_rate(6, west_loop, 0.5);
      least[2] = 0.0;
      least[3] = floor_rate(PORT_CREDITS, east_loop, 1.0);
      least[4] = floor_rate(4, (middle_loop > east_loop ? middle_loop : east_loop) + 1, 0.5);
      least[5] = 0.0;
      least[6] = floor_rate(4, (middle_loop > east_loop ? middle_loop : east_loop) + 1, 0.5);
      // every return was checked to reach its unit exactly this many cycles after the slice pins
      $display("FIGURE slice%0d_return_cycles west %0d middle %0d east %0d", s, WEST_RETURN[s], MIDDLE_RETURN[s],
               EAST_RETURN[s]);
      $display("FIGURE slice%0d_checked requests %0d returns %0d", s, g_checked(s, 0), g_checked(s, 1));
      if (g_checked(s, 0) < 1000 || g_checked(s, 1) < 1000)
        fail($sformatf("slice %0d: too few requests or returns checked", s));
      // Credits handed back in turn give each of the two read units about half.
      $display("FIGURE slice%0d_read_share delivery %0d spill %0d", s, share_takes[s][1], share_takes[s][2]);
      if (3 * share_takes[s][1] < share_takes[s][1] + share_takes[s][2]
          || 3 * share_takes[s][2] < share_takes[s][1] + share_takes[s][2])
        fail($sformatf("slice %0d: reads shared %0d delivery to %0d spill in a slow slice", s, share_takes[s][1],
                       share_takes[s][2]));
      for (int c = 0; c < 7; c++) begin
        automatic real rate = real'(full_takes[s][c]) / real'(full_cycles);
        $display("FIGURE slice%0d_%s request_cycles %0d to %0d full_rate %0.3f least %0.3f", s, names[c],
                 g_latency_min(s, c), g_latency_max(s, c), rate, least[c]);
        if (rate < least[c] - 0.01)
          fail($sformatf("slice %0d: %s runs at %0.3f a cycle, below %0.3f", s, names[c], rate, least[c]));
      end
    end
  endtask

  function automatic int g_checked(int s, bit returns);
    case (s)
      0: return returns ? g_slice[0].returns_checked : g_slice[0].requests_checked;
      1: return returns ? g_slice[1].returns_checked : g_slice[1].requests_checked;
      2: return returns ? g_slice[2].returns_checked : g_slice[2].requests_checked;
      default: return returns ? g_slice[3].returns_checked : g_slice[3].requests_checked;
    endcase
  endfunction

  function automatic int g_latency_min(int s, int c);
    case (s)
      0: return g_slice[0].latency_min[c];
      1: return g_slice[1].latency_min[c];
      2: return g_slice[2].latency_min[c];
      default: return g_slice[3].latency_min[c];
    endcase
  endfunction

  function automatic int g_latency_max(int s, int c);
    case (s)
      0: return g_slice[0].latency_max[c];
      1: return g_slice[1].latency_max[c];
      2: return g_slice[2].latency_max[c];
      default: return g_slice[3].latency_max[c];
    endcase
  endfunction

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
