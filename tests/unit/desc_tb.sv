// Unit bench of the descriptor unit with engines of random latency.
module desc_tb;
  import harq_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic [127:0] desc_data;
  logic desc_valid;
  logic desc_ready;
  rx_job_t rx_job;
  logic rx_job_valid;
  logic rx_job_ready;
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
  logic [15:0] link_fill_len;
  logic link_fill_cut;
  logic [3:0] cl_valid;
  logic [3:0] cl_ready;
  logic [7:0] cl_row;
  logic [7:0] cl_count;
  logic [3:0] clear_done;
  logic err_bad_desc;
  logic err_invalid_cb;
  logic [7:0] err_cb;
  logic idle;
  logic done_count_inc;

  harq_desc dut (.*);

  int cycle = 0;
  int errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ENGINE LATENCIES
  int latency_min = 2;
  int latency_max = 30;
  int fill_latency = 0;                         // extra cycles before a fill ends
  int tx_latency = 0;                           // extra cycles before a TRANSMIT ends
  logic fill_cut_next = 1'b0;
  logic [15:0] fill_len_next = 16'd0;

  function automatic int delay(int extra);
    return extra + latency_min + int'($urandom_range(latency_max - latency_min));
  endfunction

  // JOB RECORDS
  typedef struct {
    int cycle;
    logic [7:0] cb;
    logic discard;
  } record_t;

  record_t rx_log[$];
  record_t tx_log[$];
  record_t txw_log[$];
  record_t link_log[$];
  int fill_end_cycle[256];
  int tx_end_cycle[256];
  int tx_ends[$];                               // end cycles of every TRANSMIT
  int clear_cycle[256];
  rx_job_t last_rx;
  tx_job_t last_tx;

  // RX ENGINE
  rx_job_t rx_queue[$];
  int rx_wait = 0;

  always @(posedge clk) begin
    deliver_done <= 1'b0;
    rx_skip <= 1'b0;
    rx_job_ready <= $urandom_range(3) != 0;
    if (rx_job_valid && rx_job_ready) begin
      rx_queue.push_back(rx_job);
      rx_log.push_back('{cycle, rx_job.cb, rx_job.discard});
      last_rx <= rx_job;
    end
    if (rx_queue.size() != 0) begin
      if (rx_wait == 0)
        rx_wait = delay(0);
      else if (rx_wait == 1) begin
        rx_wait = 0;
        if (rx_queue[0].discard)
          rx_skip <= 1'b1;
        else begin
          deliver_done <= 1'b1;
          deliver_done_slot <= rx_queue[0].slot;
        end
        void'(rx_queue.pop_front());
      end else
        rx_wait = rx_wait - 1;
    end
  end

  // RATE MATCHER
  tx_job_t tx_queue[$];
  int tx_wait = 0;

  always @(posedge clk) begin
    tx_done <= 1'b0;
    tx_job_ready <= $urandom_range(3) != 0;
    if (tx_job_valid && tx_job_ready) begin
      tx_queue.push_back(tx_job);
      tx_log.push_back('{cycle, tx_job.cb, tx_job.discard});
      last_tx <= tx_job;
    end
    if (tx_queue.size() != 0) begin
      if (tx_wait == 0)
        tx_wait = delay(tx_latency);
      else if (tx_wait == 1) begin
        tx_wait = 0;
        tx_done <= 1'b1;
        tx_end_cycle[tx_queue[0].cb] = cycle;
        tx_ends.push_back(cycle);
        void'(tx_queue.pop_front());
      end else
        tx_wait = tx_wait - 1;
    end
  end

  // ENCODER WRITE ENGINE
  txw_job_t txw_queue[$];
  int txw_wait = 0;

  always @(posedge clk) begin
    txw_done <= 1'b0;
    txw_job_ready <= $urandom_range(3) != 0;
    if (txw_job_valid && txw_job_ready) begin
      txw_queue.push_back(txw_job);
      txw_log.push_back('{cycle, txw_job.cb, txw_job.discard});
    end
    if (txw_queue.size() != 0) begin
      if (txw_wait == 0)
        txw_wait = delay(0);
      else if (txw_wait == 1) begin
        txw_wait = 0;
        txw_done <= 1'b1;
        void'(txw_queue.pop_front());
      end else
        txw_wait = txw_wait - 1;
    end
  end

  // LINK ENGINE
  link_job_t link_queue[$];
  int link_wait = 0;

  always @(posedge clk) begin
    link_done <= 1'b0;
    link_done_fill <= 1'b0;
    link_job_ready <= $urandom_range(3) != 0;
    if (link_job_valid && link_job_ready) begin
      link_queue.push_back(link_job);
      link_log.push_back('{cycle, link_job.cb, link_job.fill});
    end
    if (link_queue.size() != 0) begin
      if (link_wait == 0)
        link_wait = delay(link_queue[0].fill ? fill_latency : 0);
      else if (link_wait == 1) begin
        link_wait = 0;
        link_done <= 1'b1;
        link_done_fill <= link_queue[0].fill;
        link_fill_ok <= !fill_cut_next;
        link_fill_cut <= fill_cut_next;
        link_fill_len <= fill_len_next;
        if (link_queue[0].fill)
          fill_end_cycle[link_queue[0].cb] = cycle;
        void'(link_queue.pop_front());
      end else
        link_wait = link_wait - 1;
    end
  end

  // SLICE CLEARS
  logic [3:0] clear_taken = '0;
  int clear_wait[4];

  always @(posedge clk) begin
    clear_done <= '0;
    for (int s = 0; s < 4; s++) begin
      cl_ready[s] <= $urandom_range(1) != 0;
      if (cl_valid[s] && cl_ready[s]) begin
        clear_taken[s] = 1'b1;
        clear_wait[s] = delay(0);
        if (s == 0)
          clear_cycle[cl_row] = cycle;
      end else if (clear_taken[s]) begin
        if (clear_wait[s] == 1) begin
          clear_taken[s] = 1'b0;
          clear_done[s] <= 1'b1;
        end
        clear_wait[s] = clear_wait[s] - 1;
      end
    end
  end

  // DONE COUNT
  int finished = 0;
  int issued = 0;

  always @(posedge clk)
    if (done_count_inc)
      finished <= finished + 1;

  // DESCRIPTORS
  function automatic logic [127:0] open_desc(logic [7:0] cb, logic dir, logic [7:0] base, int ncb,
                                             int zc, logic bg, int f);
    logic [127:0] d = '0;
    d[3:0] = OP_OPEN;
    d[11:4] = cb;
    d[12] = dir;
    d[20:13] = base;
    d[35:21] = 15'(ncb);
    d[44:36] = 9'(zc);
    d[45] = bg;
    d[59:46] = 14'(f);
    return d;
  endfunction

  function automatic logic [127:0] rate_desc(logic [3:0] op, logic [7:0] cb, int rv, int e, int qm);
    logic [127:0] d = '0;
    d[3:0] = op;
    d[11:4] = cb;
    d[13:12] = 2'(rv);
    d[31:14] = 18'(e);
    d[35:32] = 4'(qm);
    return d;
  endfunction

  function automatic logic [127:0] plain_desc(logic [3:0] op, logic [7:0] cb);
    logic [127:0] d = '0;
    d[3:0] = op;
    d[11:4] = cb;
    return d;
  endfunction

  task automatic send(logic [127:0] d);
    @(negedge clk);
    desc_data = d;
    desc_valid = 1'b1;
    @(posedge clk);
    while (!desc_ready)
      @(posedge clk);
    @(negedge clk);
    desc_valid = 1'b0;
    issued++;
  endtask

  task automatic wait_idle();
    int limit = cycle + 20000;
    @(posedge clk);
    @(posedge clk);
    while (!(idle && finished == issued) && cycle < limit)
      @(posedge clk);
    if (cycle >= limit) begin
      $display("BENCH FAIL: not idle, %0d of %0d descriptors finished", finished, issued);
      errors++;
    end
  endtask

  task automatic check(logic condition, string what);
    if (!condition) begin
      $display("BENCH FAIL: %s", what);
      errors++;
    end
  endtask

  function automatic int find(record_t log[$], logic [7:0] cb, int from);
    for (int k = 0; k < log.size(); k++)
      if (log[k].cb == cb && log[k].cycle >= from)
        return log[k].cycle;
    return -1;
  endfunction

  // WORKED VALUES (tests/unit/desc_values.py)
  typedef struct {
    int dir;
    int bg;
    int zc;
    int ncb;
    int f;
    int rv;
    int e;
    int qm;
    int old_len;
    int deliver_len;
    int rows[10];
  } value_t;

  value_t values[7] = '{
    '{0, 0, 384, 25344, 448, 2, 9984, 2, 0, 22208, '{12224, 17216, 0, 0, 0, 0, 0, 0, 0, 0}},
    '{1, 1, 208, 10400, 120, 1, 6000, 6, 0, 8584, '{2704, 3704, 4704, 5704, 6704, 7704, 0, 0, 0, 0}},
    '{0, 0, 64, 4224, 300, 1, 1000, 4, 0, 1980, '{980, 1230, 1480, 1730, 0, 0, 0, 0, 0, 0}},
    '{1, 0, 64, 4224, 300, 1, 1000, 4, 0, 1980, '{1280, 1530, 1780, 2030, 0, 0, 0, 0, 0, 0}},
    '{0, 0, 96, 6336, 40, 3, 8000, 10, 0, 6296, '{5336, 6136, 640, 1440, 2240, 3040, 3840, 4640, 5440, 6240}},
    '{0, 1, 384, 19200, 0, 0, 3000, 8, 5000, 5000, '{0, 375, 750, 1125, 1500, 1875, 2250, 2625, 0, 0}},
    '{1, 0, 32, 2112, 20, 2, 5000, 1, 0, 2092, '{1056, 0, 0, 0, 0, 0, 0, 0, 0, 0}}
  };

  task automatic run_values();
    for (int v = 0; v < 7; v++) begin
      logic [7:0] cb = 8'(100 + v);
      int rx_before = rx_log.size();
      int tx_before = tx_log.size();
      send(open_desc(cb, values[v].dir[0], 8'd200, values[v].ncb, values[v].zc, values[v].bg[0], values[v].f));
      if (values[v].old_len != 0) begin
        fill_len_next = 16'(values[v].old_len);
        send(plain_desc(OP_FILL, cb));
      end
      send(rate_desc(values[v].dir != 0 ? OP_TRANSMIT : OP_COMBINE, cb, values[v].rv, values[v].e, values[v].qm));
      send(plain_desc(OP_RELEASE, cb));
      wait_idle();
      if (values[v].dir == 0) begin
        check(rx_log.size() == rx_before + 1 && !last_rx.discard, $sformatf("value case %0d: no rx job", v));
        check(last_rx.deliver_len == 16'(values[v].deliver_len),
              $sformatf("value case %0d: delivery length %0d, expected %0d", v, last_rx.deliver_len, values[v].deliver_len));
        check(last_rx.ncb == 15'(values[v].ncb - values[v].f), $sformatf("value case %0d: L", v));
        for (int r = 0; r < 10; r++)
          check(last_rx.row_start[POS_W*r +: POS_W] == 15'(values[v].rows[r]),
                $sformatf("value case %0d: row %0d start %0d, expected %0d", v, r,
                          last_rx.row_start[POS_W*r +: POS_W], values[v].rows[r]));
      end else begin
        check(tx_log.size() == tx_before + 1 && !last_tx.discard, $sformatf("value case %0d: no tx job", v));
        for (int r = 0; r < 10; r++)
          check(last_tx.row_start[POS_W*r +: POS_W] == 15'(values[v].rows[r]),
                $sformatf("value case %0d: row %0d start %0d, expected %0d", v, r,
                          last_tx.row_start[POS_W*r +: POS_W], values[v].rows[r]));
      end
    end
    fill_len_next = 16'd0;
  endtask

  // LATENCY OF ONE DESCRIPTOR
  // From the cycle a descriptor is taken to the cycle its job is offered, on an idle unit.
  task automatic measure(logic [127:0] d, string name);
    int taken;
    @(negedge clk);
    desc_data = d;
    desc_valid = 1'b1;
    @(posedge clk);
    while (!desc_ready)
      @(posedge clk);
    taken = cycle;
    @(negedge clk);
    desc_valid = 1'b0;
    issued++;
    while (!(rx_job_valid || tx_job_valid || txw_job_valid || link_job_valid || cl_valid != '0))
      @(posedge clk);
    $display("latency of %s: %0d cycles", name, cycle - taken);
    wait_idle();
  endtask

  task automatic run_latency();
    send(open_desc(8'd90, 1'b0, 8'd0, 25344, 384, 1'b0, 448));
    send(open_desc(8'd91, 1'b1, 8'd30, 25344, 384, 1'b0, 448));
    wait_idle();
    measure(rate_desc(OP_COMBINE, 8'd90, 0, 9984, 2), "COMBINE, RV 0, Qm 2");
    measure(rate_desc(OP_COMBINE, 8'd90, 2, 9984, 2), "COMBINE, RV 2, Qm 2");
    measure(rate_desc(OP_COMBINE, 8'd90, 3, 200000, 10), "COMBINE, RV 3, Qm 10, E 200,000");
    measure(rate_desc(OP_TRANSMIT, 8'd91, 1, 9984, 6), "TRANSMIT, RV 1, Qm 6");
    measure(rate_desc(OP_TRANSMIT, 8'd91, 1, 9980, 10), "TRANSMIT, RV 1, Qm 10");
    measure(plain_desc(OP_SPILL, 8'd91), "SPILL");
    measure(open_desc(8'd92, 1'b0, 8'd60, 25344, 384, 1'b0, 448), "receive OPEN");
    send(plain_desc(OP_RELEASE, 8'd90));
    send(plain_desc(OP_RELEASE, 8'd91));
    send(plain_desc(OP_RELEASE, 8'd92));
    wait_idle();
  endtask

  // ORDERING CASES
  // FILL 7, COMBINE 7, COMBINE 8: COMBINE 8 must not overtake COMBINE 7 on the stream.
  task automatic run_fill_then_combines();
    int start_cycle;
    send(open_desc(8'd7, 1'b0, 8'd0, 25344, 384, 1'b0, 448));
    send(open_desc(8'd8, 1'b0, 8'd30, 25344, 384, 1'b0, 448));
    wait_idle();
    start_cycle = cycle;
    fill_latency = 300;
    send(plain_desc(OP_FILL, 8'd7));
    send(rate_desc(OP_COMBINE, 8'd7, 0, 9984, 2));
    send(rate_desc(OP_COMBINE, 8'd8, 0, 9984, 2));
    wait_idle();
    fill_latency = 0;
    check(find(rx_log, 8'd7, start_cycle) > fill_end_cycle[7], "COMBINE 7 started before its FILL ended");
    check(find(rx_log, 8'd8, start_cycle) > find(rx_log, 8'd7, start_cycle), "COMBINE 8 overtook COMBINE 7");
    send(plain_desc(OP_RELEASE, 8'd7));
    send(plain_desc(OP_RELEASE, 8'd8));
    wait_idle();
  endtask

  // TRANSMIT A, RELEASE A, receive OPEN B on A's rows: the clear waits for the TRANSMIT.
  task automatic run_release_reopen();
    send(open_desc(8'd20, 1'b1, 8'd60, 10400, 208, 1'b1, 120));
    wait_idle();
    tx_latency = 300;
    send(rate_desc(OP_TRANSMIT, 8'd20, 0, 6000, 6));
    send(plain_desc(OP_RELEASE, 8'd20));
    send(open_desc(8'd21, 1'b0, 8'd60, 4224, 64, 1'b0, 300));
    wait_idle();
    tx_latency = 0;
    check(clear_cycle[60] > tx_end_cycle[20], "the clear of OPEN 21 came before TRANSMIT 20 ended");
    send(plain_desc(OP_RELEASE, 8'd21));
    wait_idle();
  endtask

  // A receive OPEN passes a COMBINE that waits behind a slow FILL of another codeblock.
  task automatic run_open_passes();
    int start_cycle;
    send(open_desc(8'd30, 1'b0, 8'd100, 4224, 64, 1'b0, 300));
    wait_idle();
    start_cycle = cycle;
    fill_latency = 300;
    send(plain_desc(OP_FILL, 8'd30));
    send(rate_desc(OP_COMBINE, 8'd30, 0, 1000, 2));
    send(open_desc(8'd31, 1'b0, 8'd110, 4224, 64, 1'b0, 300));
    wait_idle();
    fill_latency = 0;
    check(clear_cycle[110] > start_cycle && clear_cycle[110] < fill_end_cycle[30],
          "receive OPEN 31 did not pass the waiting COMBINE 30");
    send(plain_desc(OP_RELEASE, 8'd30));
    send(plain_desc(OP_RELEASE, 8'd31));
    wait_idle();
  endtask

  // SPILL 33 and FILL 33 wait behind TRANSMIT 33. SPILL 34 and FILL 34 must wait behind
  // them, since each link carries its transfers in issue order.
  task automatic run_link_order();
    int start_cycle;
    send(open_desc(8'd33, 1'b1, 8'd200, 4224, 64, 1'b0, 300));
    send(open_desc(8'd34, 1'b0, 8'd210, 4224, 64, 1'b0, 300));
    wait_idle();
    start_cycle = cycle;
    tx_latency = 300;
    send(rate_desc(OP_TRANSMIT, 8'd33, 0, 4000, 4));
    send(plain_desc(OP_SPILL, 8'd33));
    send(plain_desc(OP_SPILL, 8'd34));
    send(plain_desc(OP_FILL, 8'd33));
    send(plain_desc(OP_FILL, 8'd34));
    wait_idle();
    tx_latency = 0;
    check(find(link_log, 8'd33, start_cycle) > tx_end_cycle[33], "SPILL 33 started before TRANSMIT 33 ended");
    check(find(link_log, 8'd34, start_cycle) > find(link_log, 8'd33, start_cycle),
          "a link job of codeblock 34 overtook the waiting SPILL and FILL of codeblock 33");
    send(plain_desc(OP_RELEASE, 8'd33));
    send(plain_desc(OP_RELEASE, 8'd34));
    wait_idle();
  endtask

  // COMBINEs keep flowing while eight descriptors are held: three slow TRANSMITs, a second
  // TRANSMIT of one of them, the RELEASE of another, an OPEN on its rows and two SPILLs.
  task automatic run_held_table();
    int start_cycle;
    int rx_before;
    send(open_desc(8'd80, 1'b1, 8'd150, 4224, 64, 1'b0, 300));
    send(open_desc(8'd81, 1'b1, 8'd160, 4224, 64, 1'b0, 300));
    send(open_desc(8'd82, 1'b1, 8'd170, 4224, 64, 1'b0, 300));
    send(open_desc(8'd83, 1'b0, 8'd180, 4224, 64, 1'b0, 300));
    send(open_desc(8'd84, 1'b0, 8'd190, 4224, 64, 1'b0, 300));
    wait_idle();
    start_cycle = cycle;
    rx_before = rx_log.size();
    tx_latency = 400;
    send(rate_desc(OP_TRANSMIT, 8'd80, 0, 4000, 4));
    send(rate_desc(OP_TRANSMIT, 8'd81, 0, 4000, 4));
    send(rate_desc(OP_TRANSMIT, 8'd82, 0, 4000, 4));
    send(rate_desc(OP_TRANSMIT, 8'd81, 1, 4000, 4));
    send(plain_desc(OP_RELEASE, 8'd80));
    send(open_desc(8'd85, 1'b1, 8'd150, 4224, 64, 1'b0, 300));
    send(plain_desc(OP_SPILL, 8'd81));
    send(plain_desc(OP_SPILL, 8'd82));
    for (int n = 0; n < 6; n++)
      send(rate_desc(OP_COMBINE, n % 2 == 0 ? 8'd83 : 8'd84, 0, 1000, 2));
    wait_idle();
    tx_latency = 0;
    check(rx_log.size() == rx_before + 6, "held table: COMBINEs missing");
    check(rx_log.size() == rx_before + 6 && rx_log[rx_before + 5].cycle < tx_end_cycle[80],
          "held table: the COMBINEs waited for the first TRANSMIT to end");
    check(find(link_log, 8'd81, start_cycle) > tx_end_cycle[81], "held table: SPILL 81 started before both TRANSMITs ended");
    for (int cb = 81; cb <= 85; cb++)
      send(plain_desc(OP_RELEASE, 8'(cb)));
    wait_idle();
  endtask

  // Two TRANSMITs of one codeblock: the second starts once the first has, and the SPILL
  // behind them waits for both to end.
  task automatic run_transmit_pair();
    int start_cycle;
    int tx_before;
    int ends_before;
    send(open_desc(8'd86, 1'b1, 8'd100, 4224, 64, 1'b0, 300));
    wait_idle();
    start_cycle = cycle;
    tx_before = tx_log.size();
    ends_before = tx_ends.size();
    tx_latency = 300;
    send(rate_desc(OP_TRANSMIT, 8'd86, 0, 4000, 4));
    send(rate_desc(OP_TRANSMIT, 8'd86, 2, 4000, 4));
    send(plain_desc(OP_SPILL, 8'd86));
    wait_idle();
    tx_latency = 0;
    if (tx_log.size() != tx_before + 2 || tx_ends.size() != ends_before + 2)
      check(1'b0, "TRANSMIT pair: jobs missing");
    else begin
      check(!tx_log[tx_before + 1].discard, "TRANSMIT pair: the second was discarded");
      check(tx_log[tx_before + 1].cycle < tx_ends[ends_before],
            "TRANSMIT pair: the second waited for the first to end");
      check(find(link_log, 8'd86, start_cycle) > tx_ends[ends_before + 1],
            "TRANSMIT pair: the SPILL started before both ended");
    end
    send(plain_desc(OP_RELEASE, 8'd86));
    wait_idle();
  endtask

  // A rejected transmit OPEN that waits behind a TRANSMIT of its codeblock stays rejected
  // while later descriptors pass through the insertion.
  task automatic run_bad_open_waits();
    int start_cycle;
    int txw_before;
    send(open_desc(8'd90, 1'b1, 8'd100, 4224, 64, 1'b0, 300));
    wait_idle();
    start_cycle = cycle;
    txw_before = txw_log.size();
    tx_latency = 300;
    send(rate_desc(OP_TRANSMIT, 8'd90, 0, 4000, 4));
    send(open_desc(8'd90, 1'b1, 8'd100, 4224, 17, 1'b0, 300));
    send(plain_desc(OP_RELEASE, 8'd90));
    wait_idle();
    tx_latency = 0;
    check(txw_log.size() == txw_before + 1 && txw_log[txw_before].cb == 8'd90
          && txw_log[txw_before].discard && txw_log[txw_before].cycle > start_cycle,
          "rejected OPEN behind a TRANSMIT gave no discard encoder job");
  endtask

  // A cut FILL leaves the codeblock invalid: its COMBINE becomes a discard job.
  task automatic run_cut_fill();
    int first_job;
    send(open_desc(8'd40, 1'b0, 8'd120, 4224, 64, 1'b0, 300));
    wait_idle();
    fill_cut_next = 1'b1;
    send(plain_desc(OP_FILL, 8'd40));
    wait_idle();
    fill_cut_next = 1'b0;
    first_job = rx_log.size();
    send(rate_desc(OP_COMBINE, 8'd40, 0, 1000, 2));
    wait_idle();
    check(rx_log.size() == first_job + 1 && rx_log[first_job].discard, "COMBINE of a cut codeblock was not discarded");
    send(plain_desc(OP_RELEASE, 8'd40));
    wait_idle();
  endtask

  // Rejected descriptors still take their kind's place.
  task automatic run_rejects();
    int first_job;
    first_job = rx_log.size();
    send(rate_desc(OP_COMBINE, 8'd50, 0, 1000, 2));
    send(open_desc(8'd51, 1'b0, 8'd130, 4224, 64, 1'b0, 300));
    send(rate_desc(OP_COMBINE, 8'd51, 0, 1000, 3));
    send(rate_desc(OP_COMBINE, 8'd51, 0, 1000, 2));
    send(plain_desc(OP_RELEASE, 8'd51));
    send(plain_desc(4'd9, 8'd52));
    wait_idle();
    check(rx_log.size() == first_job + 3, "rejected COMBINEs gave no discard jobs");
    check(rx_log[first_job].discard && rx_log[first_job].cb == 8'd50, "COMBINE of a free codeblock not discarded");
    check(rx_log[first_job + 1].discard && rx_log[first_job + 1].cb == 8'd51, "COMBINE with Qm 3 not discarded");
    check(!rx_log[first_job + 2].discard && rx_log[first_job + 2].cb == 8'd51, "valid COMBINE discarded");
  endtask

  // RANDOM MIX
  // Four codeblocks on disjoint rows; the bench checks the stream order of each kind.
  logic [7:0] order_rx[$];
  logic [7:0] order_tx[$];
  logic [7:0] order_txw[$];

  task automatic run_random(int count);
    for (int n = 0; n < count; n++) begin
      logic [7:0] cb = 8'(60 + $urandom_range(3));
      logic [7:0] base = 8'(140 + 25 * (int'(cb) - 60));
      int pick = $urandom_range(9);
      logic dir = cb[0];
      case (pick)
        0: send(open_desc(cb, dir, base, 4224, 64, 1'b0, 300));
        1, 2: begin
          send(rate_desc(OP_COMBINE, cb, $urandom_range(3), 2 * (1 + $urandom_range(3000)), 2));
        end
        3, 4: begin
          send(rate_desc(OP_TRANSMIT, cb, $urandom_range(3), 4 * (1 + $urandom_range(2000)), 4));
        end
        5: send(plain_desc(OP_SPILL, cb));
        6: send(plain_desc(OP_FILL, cb));
        7: send(plain_desc(OP_RELEASE, cb));
        default: send(rate_desc(OP_COMBINE, cb, 0, 6 * (1 + $urandom_range(100)), 6));
      endcase
      if ($urandom_range(3) == 0)
        repeat ($urandom_range(40)) @(posedge clk);
    end
    wait_idle();
  endtask

  // Streams keep issue order within their kind.
  always @(posedge clk)
    if (desc_valid && desc_ready) begin
      if (desc_data[3:0] == OP_COMBINE)
        order_rx.push_back(desc_data[11:4]);
      if (desc_data[3:0] == OP_TRANSMIT)
        order_tx.push_back(desc_data[11:4]);
      if (desc_data[3:0] == OP_OPEN && desc_data[12])
        order_txw.push_back(desc_data[11:4]);
    end

  always @(posedge clk) begin
    if (rx_job_valid && rx_job_ready) begin
      if (order_rx.size() == 0 || order_rx[0] != rx_job.cb) begin
        $display("BENCH FAIL: rx job of codeblock %0d out of order", rx_job.cb);
        errors++;
      end
      if (order_rx.size() != 0)
        void'(order_rx.pop_front());
    end
    if (tx_job_valid && tx_job_ready) begin
      if (order_tx.size() == 0 || order_tx[0] != tx_job.cb) begin
        $display("BENCH FAIL: tx job of codeblock %0d out of order", tx_job.cb);
        errors++;
      end
      if (order_tx.size() != 0)
        void'(order_tx.pop_front());
    end
    if (txw_job_valid && txw_job_ready) begin
      if (order_txw.size() == 0 || order_txw[0] != txw_job.cb) begin
        $display("BENCH FAIL: encoder job of codeblock %0d out of order", txw_job.cb);
        errors++;
      end
      if (order_txw.size() != 0)
        void'(order_txw.pop_front());
    end
  end

  // MAIN
  initial begin
    desc_valid = 1'b0;
    desc_data = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    while (!desc_ready)
      @(posedge clk);
    $display("descriptor port ready %0d cycles after reset", cycle - 5);
    run_latency();
    run_values();
    run_fill_then_combines();
    run_release_reopen();
    run_open_passes();
    run_link_order();
    run_held_table();
    run_transmit_pair();
    run_bad_open_waits();
    run_cut_fill();
    run_rejects();
    run_random(300);
    $display("%0d descriptors, %0d rx, %0d tx, %0d encoder and %0d link jobs in %0d cycles",
             issued, rx_log.size(), tx_log.size(), txw_log.size(), link_log.size(), cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
