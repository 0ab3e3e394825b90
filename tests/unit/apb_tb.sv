// Bench of the APB registers and their crossing, with each reset alone in mid-access.
`timescale 1ns / 1ps

module apb_tb;
  import harq_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int errors = 0;
  int seed = 1;

  real clk_half = 0.3448;                   // +clk_ns=N runs the core clock at another period

  initial begin
    real clk_ns;
    if ($value$plusargs("clk_ns=%f", clk_ns))
      clk_half = clk_ns / 2.0;
  end

  always #(clk_half) clk = ~clk;
  always #5 pclk = ~pclk;

  // ==========================================================================================
  // DUT AND ITS RESET SYNCHRONIZERS
  // ==========================================================================================

  logic core_rst_n;
  logic apb_rst_n;
  logic pclk_core_rst_n;
  logic clk_apb_rst_n;

  harq_reset_sync u_core_reset (.clk(clk), .async_rst_n(rst_n), .sync_rst_n(core_rst_n));
  harq_reset_sync u_apb_reset (.clk(pclk), .async_rst_n(presetn), .sync_rst_n(apb_rst_n));
  harq_reset_sync u_core_reset_pclk (.clk(pclk), .async_rst_n(rst_n), .sync_rst_n(pclk_core_rst_n));
  harq_reset_sync u_apb_reset_clk (.clk(clk), .async_rst_n(presetn), .sync_rst_n(clk_apb_rst_n));

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [4:0] status = 5'b10101;
  logic [ERR_W-1:0] error_set = '0;
  logic [CB_W-1:0] desc_error_cb = 8'd11;
  logic [CB_W-1:0] dm_error_cb = 8'd22;
  logic [CB_W-1:0] enc_error_cb = 8'd33;
  logic [CB_W-1:0] link_error_cb = 8'd44;
  logic done_count_inc = 1'b0;
  logic [3:0] fill_depth;

  harq_apb dut (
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
    .status(status),
    .error_set(error_set),
    .desc_error_cb(desc_error_cb),
    .dm_error_cb(dm_error_cb),
    .enc_error_cb(enc_error_cb),
    .link_error_cb(link_error_cb),
    .done_count_inc(done_count_inc),
    .fill_depth(fill_depth)
  );

  // ==========================================================================================
  // MONITORS
  // ==========================================================================================

  // A core access is performed only for the access the bench has open. A reset decides at
  // the first two clk edges after it falls whether the access open then reaches the core.
  bit access_open = 1'b0;
  bit abandoned = 1'b0;
  bit reset_in_access = 1'b0;
  bit open_at_reset = 1'b0;
  int reset_edges = 0;
  int performed = 0;

  always @(negedge presetn)
    abandoned = 1'b1;

  always @(negedge presetn or negedge rst_n) begin
    reset_in_access = 1'b1;
    open_at_reset = access_open;
    reset_edges = 0;
  end

  // The acknowledge rises at the edge that performs, so a perform lasts one cycle.
  bit performed_last = 1'b0;

  always @(posedge clk) begin
    if (dut.perform) begin
      performed++;
      if (!(access_open && !reset_in_access) && !(open_at_reset && reset_edges < 2)) begin
        $error("core access performed with no access open: open %0d, %0d clk edges after a reset", access_open,
               reset_edges);
        errors++;
      end
      if (performed_last) begin
        $error("core access performed in two cycles running");
        errors++;
      end
    end
    performed_last = dut.perform;
    if (reset_edges < 100)
      reset_edges++;
  end

  // ENABLES BETWEEN EDGES
  // The selects and clock gate enables of registers that a reset does not clear change only
  // at edges of their own clock, whenever the reset falls: each has at the end of a cycle the
  // value that it took just after the cycle began. The APB inputs change at the falling pclk
  // edge, so the APB side's enables are taken from there.
  logic [4:0] core_enables;
  logic [4:0] core_enables_start;
  logic [4:0] apb_enables;
  logic [4:0] apb_enables_start;

  assign core_enables = {dut.perform, dut.write_error, dut.write_depth, dut.write_scratch, dut.u_rdata_gate.enable};
  assign apb_enables = {dut.begin_core, dut.answer_reset, dut.answer_core, dut.u_held_gate.enable,
                        dut.u_prdata_gate.enable};

  always @(posedge clk) begin
    if (core_enables !== core_enables_start) begin
      $error("core enables %b at a clk edge, %b after the edge before", core_enables, core_enables_start);
      errors++;
    end
    #0.01;
    core_enables_start = core_enables;
  end

  always @(posedge pclk)
    if (apb_enables !== apb_enables_start) begin
      $error("APB enables %b at a pclk edge, %b after the falling edge before", apb_enables, apb_enables_start);
      errors++;
    end

  always @(negedge pclk) begin
    #0.01;
    apb_enables_start = apb_enables;
  end

  // Ready and error are low from the start of an APB reset.
  always @(negedge presetn) begin
    #0.01;
    if (apb_pready || apb_pslverr) begin
      $error("pready or pslverr high at the start of an APB reset");
      errors++;
    end
  end

  always @(posedge pclk)
    if (!presetn && (apb_pready || apb_pslverr)) begin
      $error("pready or pslverr high in an APB reset");
      errors++;
    end

  // ==========================================================================================
  // TASKS
  // ==========================================================================================

  task automatic check(bit condition, string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // Setup and access phases are driven at the falling edge; pready is looked at there too,
  // which is the value the rising edge samples. An APB reset abandons the access.
  task automatic apb(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                     output bit err, output bit done);
    int n = 0;
    done = 1'b0;
    err = 1'b0;
    rdata = 'x;
    if (!(apb_psel && !apb_penable))
      @(negedge pclk);
    abandoned = !presetn;
    reset_in_access = !presetn || !rst_n;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    access_open = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready && !abandoned) begin
      @(negedge pclk);
      n++;
      if (n > 50 + 40 * int'(clk_half)) begin
        $error("access to %h not answered", addr);
        errors++;
        break;
      end
    end
    if (!abandoned && apb_pready) begin
      rdata = apb_prdata;
      err = apb_pslverr;
      done = 1'b1;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #0.01;
    access_open = 1'b0;
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] value, bit err_expected = 1'b0);
    logic [31:0] rdata;
    bit err;
    bit done;
    apb(1'b0, addr, '0, rdata, err, done);
    check(done && err == err_expected && (err || rdata == value),
          $sformatf("read %h: %h err %0d, expected %h err %0d", addr, rdata, err, value, err_expected));
    if (err)
      check(rdata == 0, $sformatf("read %h with an error returned %h", addr, rdata));
  endtask

  task automatic write_expect(logic [11:0] addr, logic [31:0] value, bit err_expected = 1'b0);
    logic [31:0] rdata;
    bit err;
    bit done;
    apb(1'b1, addr, value, rdata, err, done);
    check(done && err == err_expected, $sformatf("write %h: err %0d, expected %0d", addr, err, err_expected));
  endtask

  task automatic pulse_error(int bit_index);
    @(negedge clk);
    error_set[bit_index] = 1'b1;
    @(negedge clk);
    error_set = '0;
  endtask

  task automatic core_reset(int clk_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (clk_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_pclk(int n);
    repeat (n) @(negedge pclk);
  endtask

  // ==========================================================================================
  // RUNS
  // ==========================================================================================

  initial begin
    logic [31:0] rdata;
    bit err;
    bit done;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    wait_pclk(3);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_pclk(4);

    // REGISTER MAP
    read_expect(12'h000, 32'h4851_0001);
    read_expect(12'h004, 32'h15);
    read_expect(12'h008, 32'h0);
    read_expect(12'h00C, 32'h0);
    read_expect(12'h010, 32'd8);
    read_expect(12'h014, 32'h0);
    read_expect(12'h018, 32'h0);
    write_expect(12'h018, 32'hDEAD_BEEF);
    read_expect(12'h018, 32'hDEAD_BEEF);
    check(fill_depth == 4'd8, "fill_depth after reset");
    write_expect(12'h010, 32'd5);
    read_expect(12'h010, 32'd5);
    check(fill_depth == 4'd5, "fill_depth output");
    write_expect(12'h010, 32'd1);
    read_expect(12'h010, 32'd1);
    write_expect(12'h010, 32'd0);
    read_expect(12'h010, 32'd8);
    write_expect(12'h010, 32'd8);
    read_expect(12'h010, 32'd8);
    write_expect(12'h010, 32'd3);
    write_expect(12'h010, 32'd9);
    read_expect(12'h010, 32'd8);
    write_expect(12'h010, 32'd17);
    read_expect(12'h010, 32'd8);
    write_expect(12'h010, 32'h8000_0003);
    read_expect(12'h010, 32'd8);
    write_expect(12'h010, 32'd6);

    // ERRORS AND THEIR CODEBLOCK
    pulse_error(ERR_DM_CB);
    read_expect(12'h008, 32'h04);
    read_expect(12'h00C, 32'd22);
    pulse_error(ERR_FILL_CUT);
    pulse_error(ERR_BAD_DESC);
    read_expect(12'h008, 32'h45);
    read_expect(12'h00C, 32'd11);
    pulse_error(ERR_ENC_LEN);
    read_expect(12'h00C, 32'd33);
    pulse_error(ERR_FILL_HDR);
    read_expect(12'h00C, 32'd44);
    write_expect(12'h008, 32'h41);
    read_expect(12'h008, 32'h2C);
    write_expect(12'h008, 32'hFFFF_FFFF);
    read_expect(12'h008, 32'h00);

    // A clear and a new error in the same cycle leave the error set.
    fork
      write_expect(12'h008, 32'h80);
      begin
        @(posedge dut.write_error);
        #0.01;
        error_set[ERR_INVALID_CB] = 1'b1;
        @(posedge clk);
        #0.01;
        error_set = '0;
      end
    join
    read_expect(12'h008, 32'h80);
    write_expect(12'h008, 32'h80);

    // DONE COUNT
    repeat (7) begin
      @(negedge clk);
      done_count_inc = 1'b1;
      @(negedge clk);
      done_count_inc = 1'b0;
    end
    read_expect(12'h014, 32'd7);

    // FAULTS
    read_expect(12'h01C, 32'h0, 1'b1);
    read_expect(12'h020, 32'h0, 1'b1);
    read_expect(12'h800, 32'h0, 1'b1);
    read_expect(12'h002, 32'h0, 1'b1);
    write_expect(12'h000, 32'h1, 1'b1);
    write_expect(12'h004, 32'h1, 1'b1);
    write_expect(12'h00C, 32'h1, 1'b1);
    write_expect(12'h014, 32'h1, 1'b1);
    write_expect(12'h021, 32'h1, 1'b1);
    read_expect(12'h014, 32'd7);
    read_expect(12'h018, 32'hDEAD_BEEF);

    // BACK-TO-BACK ACCESSES
    // The next setup phase follows the completing access phase at once.
    begin
      logic [31:0] value;
      bit flag;
      bit ok;
      apb(1'b1, 12'h018, 32'h1234_5678, value, flag, ok);
      apb(1'b0, 12'h018, 32'h0, value, flag, ok);
      check(ok && !flag && value == 32'h1234_5678, "back-to-back read");
      apb(1'b0, 12'h000, 32'h0, value, flag, ok);
      check(ok && !flag && value == 32'h4851_0001, "back-to-back ID read");
    end

    // CORE RESET
    // During it the ID answers, core registers answer with an error, and the configuration
    // returns to its reset values.
    @(negedge clk);
    rst_n = 1'b0;
    wait_pclk(2);
    read_expect(12'h000, 32'h4851_0001);
    read_expect(12'h018, 32'h0, 1'b1);
    write_expect(12'h018, 32'h5555_5555, 1'b1);
    rst_n = 1'b1;
    wait_pclk(3);
    read_expect(12'h018, 32'h0);
    read_expect(12'h010, 32'd8);
    read_expect(12'h014, 32'd0);

    // CORE RESET ALONE IN MID-ACCESS, AT EACH POINT OF THE HANDSHAKE
    for (int delay = 0; delay < 60; delay += 3) begin
      logic [31:0] value;
      bit flag;
      bit ok;
      write_expect(12'h018, 32'hA000_0000 + 32'(delay));
      performed = 0;
      fork
        apb(1'b0, 12'h018, 32'h0, value, flag, ok);
        begin
          @(posedge apb_psel);
          repeat (delay) @(negedge clk);
          core_reset(1 + delay % 5);
        end
      join
      check(ok, "access not completed across a core reset");
      check(performed <= 1, "access performed twice");
      if (!flag)
        check(value == 32'hA000_0000 + 32'(delay), $sformatf("read across a core reset: %h", value));
      else
        check(value == 0, "read with an error returned data");
      // An access in the first pclk cycle after the core reset may still find the core in
      // reset; the next must find it running.
      apb(1'b0, 12'h018, 32'h0, value, flag, ok);
      check(ok && (flag || value == 32'h0), $sformatf("first read after a core reset: %h err %0d", value, flag));
      wait_pclk(2);
      read_expect(12'h018, 32'h0);
    end

    // APB RESET ALONE IN MID-ACCESS
    // The write may have reached the core or not, but never reaches it afterwards; the
    // configuration stays, and an access in the first pclk cycle after the reset completes.
    write_expect(12'h010, 32'd7);
    for (int delay = 0; delay < 64; delay += 1) begin
      logic [31:0] value;
      bit flag;
      bit ok;
      logic [31:0] previous;
      previous = 32'hB000_0000 + 32'(delay);
      write_expect(12'h018, previous);
      fork
        apb(1'b1, 12'h018, 32'hC000_0000 + 32'(delay), value, flag, ok);
        begin
          @(posedge apb_psel);
          repeat (delay) @(posedge clk);
          #0.1;
          presetn = 1'b0;
          wait_pclk(2 + delay % 3);
          presetn = 1'b1;
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = 1'b0;
          apb_paddr = 12'h018;
        end
      join
      // The second thread has put up the setup phase of a read in the first cycle.
      apb(1'b0, 12'h018, 32'h0, value, flag, ok);
      check(ok && !flag && (value == previous || value == 32'hC000_0000 + 32'(delay)),
            $sformatf("first read after an APB reset: %h err %0d", value, flag));
      performed = 0;
      wait_pclk(10);
      check(performed == 0, "core access after an abandoned write");
      read_expect(12'h018, value);
      read_expect(12'h010, 32'd7);
    end

    // SHORT APB RESETS IN MID-ACCESS
    // A pulse shorter than a pclk period still abandons the write for good.
    for (int delay = 0; delay < 64; delay += 1) begin
      logic [31:0] value;
      bit flag;
      bit ok;
      logic [31:0] previous;
      previous = 32'hD000_0000 + 32'(delay);
      write_expect(12'h018, previous);
      fork
        apb(1'b1, 12'h018, 32'hE000_0000 + 32'(delay), value, flag, ok);
        begin
          @(posedge apb_psel);
          repeat (delay) @(posedge clk);
          #0.1;
          presetn = 1'b0;
          #(0.3 + 1.3 * (delay % 7));
          presetn = 1'b1;
        end
      join
      repeat (3) @(posedge clk);
      performed = 0;
      wait_pclk(10);
      check(performed == 0, "core access after a short APB reset");
      apb(1'b0, 12'h018, 32'h0, value, flag, ok);
      check(ok && !flag && (value == previous || value == 32'hE000_0000 + 32'(delay)),
            $sformatf("read after a short APB reset: %h err %0d", value, flag));
    end

    // AN APB RESET WHILE PREADY IS HIGH
    fork
      apb(1'b0, 12'h000, 32'h0, rdata, err, done);
      begin
        while (!apb_pready)
          @(negedge pclk);
        #1;
        presetn = 1'b0;
        #0.01;
        check(!apb_pready, "pready stays high into an APB reset");
      end
    join
    wait_pclk(2);
    presetn = 1'b1;
    wait_pclk(3);

    // AN APB RESET AFTER A WRITE
    // Both handshake registers have been 1; a reset of either side must not write again.
    write_expect(12'h018, 32'h7777_0000);
    write_expect(12'h018, 32'h7777_0001);
    performed = 0;
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(2);
    presetn = 1'b1;
    wait_pclk(6);
    core_reset(3);
    wait_pclk(6);
    check(performed == 0, "a reset replayed an access");
    read_expect(12'h018, 32'h0);

    // AN APB RESET AT THE EDGE THAT PERFORMS A WRITE
    // presetn falls 1 ps before the clk edge that ends the cycle in which the core performs
    // a write of FILL_DEPTH from 8 to 1. The core decides at that edge, and the write lands
    // whole.
    write_expect(12'h010, 32'd8);
    fork
      apb(1'b1, 12'h010, 32'd1, rdata, err, done);
      begin
        wait (dut.perform);
        @(negedge clk);
        #(clk_half - 0.001);
        presetn = 1'b0;
      end
    join
    check(fill_depth == 4'd1, $sformatf("FILL_DEPTH %0d after an APB reset at the edge of its write", fill_depth));
    wait_pclk(2);
    presetn = 1'b1;
    wait_pclk(3);
    read_expect(12'h010, 32'd1);

    // A CORE RESET AT THE EDGE THAT COMPLETES A READ
    // rst_n falls 1 ps before the pclk edge at which a core read completes. The APB side
    // decides at that edge and answers with the whole data.
    write_expect(12'h018, 32'h600D_0001);
    fork
      apb(1'b0, 12'h018, 32'h0, rdata, err, done);
      begin
        wait (dut.answer_core);
        @(negedge pclk);
        #4.999;
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    check(done && !err && rdata == 32'h600D_0001,
          $sformatf("read at the edge of a core reset: %h err %0d done %0d", rdata, err, done));
    wait_pclk(6);
    read_expect(12'h018, 32'h0);

    // A CORE ACCESS OPENED WHILE THE APB SIDE'S COPY OF A CORE RESET LAGS
    // A short core reset clears a read just opened. The first stage of the pclk copy is
    // forced to the value that a metastable sample can resolve to, so the copy falls one
    // pclk edge late, after the read has been taken again. That read ends with an error.
    write_expect(12'h018, 32'h600D_0002);
    fork
      apb(1'b0, 12'h018, 32'h0, rdata, err, done);
      begin
        wait (dut.started);
        #1;
        rst_n = 1'b0;
        #3;
        rst_n = 1'b1;
        @(posedge pclk);
        #0.01;
        force dut.u_core_reset_timed.g_stage[0].g_plain.u_flop.state = 1'b1;
        @(negedge pclk);
        release dut.u_core_reset_timed.g_stage[0].g_plain.u_flop.state;
      end
    join
    check(done && err && rdata == 0,
          $sformatf("read opened in a lagging core reset: %h err %0d done %0d", rdata, err, done));
    wait_pclk(6);
    read_expect(12'h018, 32'h0);

    // BOTH RESETS
    write_expect(12'h018, 32'h1111_2222);
    @(negedge pclk);
    presetn = 1'b0;
    rst_n = 1'b0;
    wait_pclk(2);
    presetn = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h000;
    read_expect(12'h000, 32'h4851_0001);
    rst_n = 1'b1;
    wait_pclk(3);
    read_expect(12'h018, 32'h0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
