// Unit testbench of one store slice with a credit-keeping band and a reference store.
module slice_tb;
  import harq_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic cmb_valid = 1'b0;
  logic [ADDR_W-1:0] cmb_addr = '0;
  logic [1:0] cmb_slot = '0;
  logic [CMB_W-1:0] cmb_data = '0;
  logic cmb_credit;
  logic rd_valid = 1'b0;
  logic [ADDR_W-1:0] rd_addr = '0;
  logic [TAG_W-1:0] rd_tag = '0;
  logic rd_credit;
  logic tr_valid = 1'b0;
  logic [ADDR_W-1:0] tr_addr = '0;
  logic [TAG_W-1:0] tr_tag = '0;
  logic tr_credit;
  logic wr_valid = 1'b0;
  logic [1:0] wr_op = '0;
  logic [1:0] wr_slot = '0;
  logic [ADDR_W-1:0] wr_addr = '0;
  logic [WORD_W-1:0] wr_data = '0;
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
  logic [7:0] scan_out;

  harq_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'h00),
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
    .done_clear(done_clear)
  );

  // REFERENCE STORE
  localparam int WORDS = 1 << ADDR_W;

  logic [WORD_W-1:0] store [WORDS];
  int errors = 0;
  int cycle = 0;

  function automatic logic [WORD_W-1:0] combine(logic [WORD_W-1:0] word, logic [CMB_W-1:0] addends);
    logic [WORD_W-1:0] result;
    for (int m = 0; m < LANES; m++) begin
      int total;
      total = int'(signed'(word[4*m +: 4])) + int'(signed'(addends[5*m +: 5]));
      if (total > 7)
        total = 7;
      if (total < -8)
        total = -8;
      result[4*m +: 4] = 4'(total);
    end
    return result;
  endfunction

  function automatic logic [CMB_W-1:0] random_addends();
    logic [CMB_W-1:0] addends;
    for (int m = 0; m < LANES; m++)
      addends[5*m +: 5] = 5'($urandom_range(31));
    return addends;
  endfunction

  function automatic logic [CMB_W-1:0] flat_addends(int value);
    logic [CMB_W-1:0] addends;
    for (int m = 0; m < LANES; m++)
      addends[5*m +: 5] = 5'(value);
    return addends;
  endfunction

  function automatic logic [WORD_W-1:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // BAND
  // Requests wait in per-port lists and go out while the port holds a credit, at most one a
  // cycle.
  typedef struct {
    logic [ADDR_W-1:0] addr;
    logic [1:0] slot;
    logic [CMB_W-1:0] data;
  } cmb_item_t;

  typedef struct {
    logic [ADDR_W-1:0] addr;
    logic [TAG_W-1:0] tag;
  } read_item_t;

  typedef struct {
    logic [1:0] op;
    logic [1:0] slot;
    logic [ADDR_W-1:0] addr;
    logic [WORD_W-1:0] data;
  } wr_item_t;

  cmb_item_t cmb_list [$];
  read_item_t rd_list [$];
  read_item_t tr_list [$];
  wr_item_t wr_list [$];
  int cmb_credits = PORT_CREDITS;
  int rd_credits = PORT_CREDITS;
  int tr_credits = PORT_CREDITS;
  int wr_credits = PORT_CREDITS;
  int cmb_sent = 0;
  int rd_sent = 0;
  int tr_sent = 0;
  int wr_sent = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      cmb_valid <= 1'b0;
      rd_valid <= 1'b0;
      tr_valid <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      if (cmb_credit)
        cmb_credits = cmb_credits + 1;
      if (rd_credit)
        rd_credits = rd_credits + 1;
      if (tr_credit)
        tr_credits = tr_credits + 1;
      if (wr_credit)
        wr_credits = wr_credits + 1;
      if (cmb_credits > PORT_CREDITS || rd_credits > PORT_CREDITS || tr_credits > PORT_CREDITS
          || wr_credits > PORT_CREDITS) begin
        $error("more credits returned than spent");
        errors++;
      end

      cmb_valid <= 1'b0;
      if (cmb_list.size() != 0 && cmb_credits != 0) begin
        cmb_item_t item;
        item = cmb_list.pop_front();
        cmb_valid <= 1'b1;
        cmb_addr <= item.addr;
        cmb_slot <= item.slot;
        cmb_data <= item.data;
        cmb_credits = cmb_credits - 1;
        cmb_sent++;
      end

      rd_valid <= 1'b0;
      if (rd_list.size() != 0 && rd_credits != 0) begin
        read_item_t item;
        item = rd_list.pop_front();
        rd_valid <= 1'b1;
        rd_addr <= item.addr;
        rd_tag <= item.tag;
        rd_credits = rd_credits - 1;
        rd_sent++;
      end

      tr_valid <= 1'b0;
      if (tr_list.size() != 0 && tr_credits != 0) begin
        read_item_t item;
        item = tr_list.pop_front();
        tr_valid <= 1'b1;
        tr_addr <= item.addr;
        tr_tag <= item.tag;
        tr_credits = tr_credits - 1;
        tr_sent++;
      end

      wr_valid <= 1'b0;
      if (wr_list.size() != 0 && wr_credits != 0) begin
        wr_item_t item;
        item = wr_list.pop_front();
        wr_valid <= 1'b1;
        wr_op <= item.op;
        wr_slot <= item.slot;
        wr_addr <= item.addr;
        wr_data <= item.data;
        wr_credits = wr_credits - 1;
        wr_sent++;
      end
    end
  end

  // RESPONSES AND REPORTS
  logic [WORD_W-1:0] rd_expect [64];
  logic [WORD_W-1:0] tr_expect [64];
  bit rd_busy [64];
  bit tr_busy [64];
  int rd_open = 0;
  int tr_open = 0;
  int rd_received = 0;
  int tr_received = 0;
  int cmb_reported [SLOTS];
  int wr_reported [SLOTS];
  int clears_reported = 0;
  int last_rsp1_cycle = 0;
  int last_cmb_cycle = 0;

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      cmb_reported[s] = 0;
      wr_reported[s] = 0;
    end
    for (int t = 0; t < 64; t++) begin
      rd_busy[t] = 1'b0;
      tr_busy[t] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (rsp0_valid) begin
        if (!rd_busy[rsp0_tag]) begin
          $error("response 0 with tag %0d that is not open", rsp0_tag);
          errors++;
        end else if (rsp0_data !== rd_expect[rsp0_tag]) begin
          $error("response 0 tag %0d: %h, expected %h", rsp0_tag, rsp0_data, rd_expect[rsp0_tag]);
          errors++;
        end
        rd_busy[rsp0_tag] = 1'b0;
        rd_open--;
        rd_received++;
      end
      if (rsp1_valid) begin
        if (!tr_busy[rsp1_tag]) begin
          $error("response 1 with tag %0d that is not open", rsp1_tag);
          errors++;
        end else if (rsp1_data !== tr_expect[rsp1_tag]) begin
          $error("response 1 tag %0d: %h, expected %h", rsp1_tag, rsp1_data, tr_expect[rsp1_tag]);
          errors++;
        end
        tr_busy[rsp1_tag] = 1'b0;
        tr_open--;
        tr_received++;
        last_rsp1_cycle = cycle;
      end
      for (int s = 0; s < SLOTS; s++) begin
        cmb_reported[s] += int'(done_cmb[COUNT_W*s +: COUNT_W]);
        wr_reported[s] += int'(done_wr[COUNT_W*s +: COUNT_W]);
      end
      if (done_cmb != '0)
        last_cmb_cycle = cycle;
      if (done_clear)
        clears_reported++;
      if (scan_out !== 8'h00) begin
        $error("scan_out is not tied low");
        errors++;
      end
    end
  end

  // FORWARDING COVERAGE
  int near_adds = 0;
  int far_adds = 0;
  int both_adds = 0;

  for (genvar b = 0; b < BANKS; b++) begin : g_cover
    always @(posedge clk) begin
      if (dut.g_bank[b].u_bank.stage2_cmb) begin
        if (dut.g_bank[b].u_bank.stage2_near && dut.g_bank[b].u_bank.stage2_far)
          both_adds++;
        else if (dut.g_bank[b].u_bank.stage2_near)
          near_adds++;
        else if (dut.g_bank[b].u_bank.stage2_far)
          far_adds++;
      end
    end
  end

  task automatic expect_adds(string step, int near, int far, int both);
    if (near_adds != near || far_adds != far || both_adds != both) begin
      $error("%s: forwarded adds near %0d far %0d both %0d, expected %0d %0d %0d", step, near_adds, far_adds,
             both_adds, near, far, both);
      errors++;
    end
    near_adds = 0;
    far_adds = 0;
    both_adds = 0;
  endtask

  // REQUESTS
  int cmb_issued [SLOTS];
  int wr_issued [SLOTS];

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      cmb_issued[s] = 0;
      wr_issued[s] = 0;
    end
  end

  task automatic send_combine(int addr, int slot, logic [CMB_W-1:0] addends);
    cmb_item_t item;
    item.addr = ADDR_W'(addr);
    item.slot = 2'(slot);
    item.data = addends;
    cmb_list.push_back(item);
    store[addr] = combine(store[addr], addends);
    cmb_issued[slot]++;
  endtask

  task automatic send_write(int addr, int slot, logic [WORD_W-1:0] data);
    wr_item_t item;
    item.op = WR_WRITE;
    item.slot = 2'(slot);
    item.addr = ADDR_W'(addr);
    item.data = data;
    wr_list.push_back(item);
    store[addr] = data;
    wr_issued[slot]++;
  endtask

  // Waits for a free tag, so that no more reads are open than a requester could take back.
  task automatic send_read(bit rate_matcher, int addr);
    read_item_t item;
    int tag;
    tag = -1;
    while (tag < 0) begin
      for (int t = 0; t < 64 && tag < 0; t++)
        if (rate_matcher ? !tr_busy[t] : !rd_busy[t])
          tag = t;
      if (tag < 0)
        @(posedge clk);
    end
    item.addr = ADDR_W'(addr);
    item.tag = TAG_W'(tag);
    if (rate_matcher) begin
      tr_busy[tag] = 1'b1;
      tr_expect[tag] = store[addr];
      tr_open++;
      tr_list.push_back(item);
    end else begin
      rd_busy[tag] = 1'b1;
      rd_expect[tag] = store[addr];
      rd_open++;
      rd_list.push_back(item);
    end
  endtask

  task automatic send_clear(int first_row, int rows);
    wr_item_t item;
    item.op = WR_CLEAR;
    item.slot = 2'd0;
    item.addr = ADDR_W'(first_row << BANK_W);
    item.data = WORD_W'(rows);
    wr_list.push_back(item);
    for (int r = first_row; r < first_row + rows; r++)
      for (int b = 0; b < BANKS; b++)
        store[(r << BANK_W) | b] = '0;
  endtask

  // Waits until every combine and write is reported, every read answered and every clear done.
  task automatic settle(string step, int clears = 0);
    int limit;
    bit reported;
    limit = 4000;
    do begin
      @(posedge clk);
      limit--;
      reported = 1'b1;
      for (int s = 0; s < SLOTS; s++)
        if (cmb_reported[s] != cmb_issued[s] || wr_reported[s] != wr_issued[s])
          reported = 1'b0;
    end while (limit > 0 && !(reported && rd_open == 0 && tr_open == 0 && clears_reported >= clears
               && cmb_list.size() == 0 && rd_list.size() == 0 && tr_list.size() == 0 && wr_list.size() == 0));
    if (limit == 0) begin
      $error("%s: requests still open", step);
      errors++;
    end
    for (int s = 0; s < SLOTS; s++)
      if (cmb_reported[s] > cmb_issued[s] || wr_reported[s] > wr_issued[s]) begin
        $error("%s: slot %0d reports more than issued", step, s);
        errors++;
      end
    clears_reported -= clears;
    if (clears_reported != 0) begin
      $error("%s: %0d clear reports too many", step, clears_reported);
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_words(int first, int last);
    for (int a = first; a <= last; a++)
      send_read(a % 2 == 1, a);
  endtask

  function automatic int word(int row, int bank);
    return (row << BANK_W) | bank;
  endfunction

  // DIRECTED AND RANDOM CASES
  int start_cycle;
  int total;

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // whole store cleared, in two commands
    send_clear(0, 255);
    settle("clear rows 0 to 254", 1);
    send_clear(255, 1);
    settle("clear row 255", 1);
    send_clear(7, 0);
    settle("clear of no rows", 1);
    check_words(word(250, 0), word(255, 7));
    settle("cleared words");
    expect_adds("clear", 0, 0, 0);

    // one grant apart: the second add takes the adder output register
    send_combine(word(3, 0), 0, flat_addends(15));
    send_combine(word(3, 0), 0, flat_addends(-3));
    settle("combines one grant apart");
    expect_adds("combines one grant apart", 1, 0, 0);
    check_words(word(3, 0), word(3, 0));
    settle("read after combines one grant apart");

    // two grants apart: the second add takes the write-back register
    send_combine(word(4, 1), 1, flat_addends(-16));
    send_combine(word(4, 2), 1, flat_addends(3));
    send_combine(word(4, 1), 1, flat_addends(5));
    settle("combines two grants apart");
    expect_adds("combines two grants apart", 0, 1, 0);
    check_words(word(4, 1), word(4, 2));
    settle("read after combines two grants apart");

    // three grants in a row on one word: the third add takes the adder output, not the write-back
    send_combine(word(5, 3), 2, flat_addends(15));
    send_combine(word(5, 3), 2, flat_addends(-16));
    send_combine(word(5, 3), 2, flat_addends(5));
    settle("three combines in a row");
    expect_adds("three combines in a row", 1, 0, 1);
    check_words(word(5, 3), word(5, 3));
    settle("read after three combines in a row");

    // a read of a word whose combine is still open returns the word without that combine
    begin
      logic [WORD_W-1:0] old_word;
      old_word = store[word(6, 4)];
      send_combine(word(6, 4), 3, flat_addends(9));
      send_read(1'b1, word(6, 4));
      tr_expect[tr_list[$].tag] = old_word;
      settle("read overtakes an open combine");
      check_words(word(6, 4), word(6, 4));
      settle("read after the combine is reported");
    end

    // reads to a bank close behind a combine there, whose write-back owns the port
    for (int gap = 0; gap < 6; gap++) begin
      send_combine(word(8, 5), 0, random_addends());
      repeat (gap) @(posedge clk);
      send_read(1'b0, word(9, 5));
      send_read(1'b1, word(10, 5));
      send_read(1'b1, word(11, 5));
    end
    settle("reads behind combines in one bank");

    // the same in every bank, so that each bank's delivery read queue fills while rate-matcher
    // reads and the write-backs hold its port
    for (int b = 0; b < BANKS; b++)
      for (int gap = 0; gap < 6; gap++) begin
        send_combine(word(12, b), 0, random_addends());
        repeat (gap) @(posedge clk);
        send_read(1'b0, word(13, b));
        send_read(1'b1, word(14, b));
        send_read(1'b1, word(15, b));
      end
    settle("reads behind combines in every bank");

    // reads of every bank finish together and leave one response of each kind a cycle
    for (int b = 0; b < BANKS; b++)
      send_write(word(20, b), b % 4, random_word());
    settle("writes to every bank");
    for (int round = 0; round < 4; round++)
      for (int b = 0; b < BANKS; b++) begin
        send_read(1'b0, word(20, b));
        send_read(1'b1, word(20, (b + 3) % BANKS));
      end
    settle("reads of every bank");

    // clear runs in idle cycles while combines go on in other rows
    for (int b = 0; b < BANKS; b++)
      send_write(word(30, b), 2, random_word());
    settle("writes before the clear");
    send_clear(30, 2);
    for (int i = 0; i < 40; i++)
      send_combine(word(40 + i % 3, i % BANKS), i % 4, random_addends());
    settle("clear beside combines", 1);
    check_words(word(30, 0), word(31, 7));
    check_words(word(40, 0), word(42, 7));
    settle("after the clear");

    // a write ahead of a clear of its row in the write queue lands first
    send_write(word(50, 6), 1, random_word());
    send_clear(50, 1);
    settle("write then clear", 1);
    check_words(word(50, 0), word(50, 7));
    settle("after write then clear");

    // writes wait while combines hold their bank, and the third must stay in the port queue
    // while two fill the bank's write queue
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 12; i++)
        send_combine(word(52 + i % 3, b), i % 4, random_addends());
      for (int i = 0; i < 4; i++)
        send_write(word(56 + i, b), i % 4, random_word());
      settle($sformatf("writes behind combines in bank %0d", b));
    end
    check_words(word(52, 0), word(59, 7));
    settle("after writes behind combines");

    expect_adds("directed cases", near_adds, far_adds, both_adds);

    // random epochs under the descriptor rules
    for (int epoch = 0; epoch < 40; epoch++) begin
      bit dirty [int];
      bit read [int];
      int n;
      n = $urandom_range(60, 10);
      for (int i = 0; i < n; i++) begin
        int a;
        int kind;
        a = word($urandom_range(99, 60), $urandom_range(BANKS - 1));
        kind = $urandom_range(9);
        if (kind < 5 && !read.exists(a)) begin
          send_combine(a, $urandom_range(3), random_addends());
          dirty[a] = 1'b1;
          if ($urandom_range(3) == 0) begin
            send_combine(a, $urandom_range(3), random_addends());
          end
        end else if (kind >= 5 && kind < 7 && !dirty.exists(a)) begin
          send_read(kind == 6, a);
          read[a] = 1'b1;
        end else if (kind < 8) begin
          int w;
          w = word($urandom_range(120, 100), $urandom_range(BANKS - 1));
          if (!dirty.exists(w)) begin
            send_write(w, $urandom_range(3), random_word());
            dirty[w] = 1'b1;
          end
        end else if (kind >= 8 && !dirty.exists(a)) begin
          send_read(1'b1, a);
          send_read(1'b0, a);
          read[a] = 1'b1;
        end
        if ($urandom_range(2) == 0)
          @(posedge clk);
      end
      settle($sformatf("random epoch %0d", epoch));
    end
    check_words(word(60, 0), word(120, 7));
    settle("random epochs read back");
    $display("COVER random epochs: %0d adds forwarded from the adder output, %0d from the write-back register, %0d with both",
             near_adds, far_adds, both_adds);
    if (near_adds == 0 || far_adds == 0) begin
      $error("random epochs left a forwarding path unused");
      errors++;
    end

    // RATES
    start_cycle = cycle;
    for (int i = 0; i < 60; i++)
      send_combine(word(130 + i % 4, 2), 0, random_addends());
    settle("combines to one bank");
    $display("RATE combines into one bank: 60 in %0d cycles", last_cmb_cycle - start_cycle);

    start_cycle = cycle;
    for (int i = 0; i < 128; i++)
      send_combine(word(140 + i / BANKS, i % BANKS), 1, random_addends());
    settle("combines across the banks");
    $display("RATE combines across the banks: 128 in %0d cycles", last_cmb_cycle - start_cycle);

    start_cycle = cycle;
    for (int i = 0; i < 60; i++)
      send_read(1'b1, word(150 + i % 8, 4));
    settle("reads of one bank");
    $display("RATE rate-matcher reads of one bank: 60 in %0d cycles", last_rsp1_cycle - start_cycle);

    start_cycle = cycle;
    total = 0;
    for (int i = 0; i < 128; i++) begin
      send_read(1'b1, word(160 + i / BANKS, i % BANKS));
      send_read(1'b0, word(170 + i / BANKS, (i + 5) % BANKS));
    end
    settle("reads across the banks");
    $display("RATE reads across the banks: 128 of each kind in %0d cycles", last_rsp1_cycle - start_cycle);

    $display("SENT %0d combines, %0d reads, %0d writes", cmb_sent, rd_sent + tr_sent, wr_sent);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $error("BENCH FAIL: time-out");
    $finish;
  end

endmodule
