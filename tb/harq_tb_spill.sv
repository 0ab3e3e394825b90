module harq_tb_spill #(
  parameter int DEPTH = 4096
) (
  input  logic         clk,
  input  int unsigned  cycle,
  input  logic         judge,
  input  logic [255:0] spill_data,
  input  logic         spill_valid,
  output logic         spill_credit,
  input  logic         spill_up,
  output logic         spill_peer_up
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORTS = 8;
  localparam int GRACE = 2;                 // edges after our side goes down in which a beat is dropped quietly

  logic [255:0] expected [DEPTH];
  int count;
  int next;
  int failures;

  // RECEIVER SETTINGS
  int depth;                                // credits granted at each link-up
  int drain_mode;                           // 0 at once, 1 random, 2 held
  int drain_percent;
  bit peer;                                 // our side up
  int unsigned random_state;

  // LINK STATE
  bit link_up;                              // both sides up at the previous edge
  int credits;                              // credits the block holds
  int to_grant;                             // credits owed to the block
  int occupancy;                            // beats in our buffer
  int start;                                // header index of the transfer in progress
  int left;                                 // beats still to come in it, 0 between transfers
  int restarts;                             // transfers cut by a link-down
  int last_start;                           // header index of the last complete transfer
  bit unsettled;                            // its credits are not all back, so a link-down resends it
  int received;
  int down_edges;

  initial begin
    spill_credit = 1'b0;
    spill_peer_up = 1'b0;
    count = 0;
    next = 0;
    failures = 0;
    depth = 16;
    drain_mode = 0;
    drain_percent = 50;
    peer = 1'b1;
    random_state = 32'h0005_9111;
    link_up = 1'b0;
    credits = 0;
    to_grant = 0;
    occupancy = 0;
    start = 0;
    left = 0;
    restarts = 0;
    last_start = 0;
    unsettled = 1'b0;
    received = 0;
    down_edges = 0;
  end

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int transfer_beats(input logic [255:0] header);
    return 1 + (int'(header[31:16]) + 1) / 2;
  endfunction

  // EXPECTED BEATS
  task automatic load(input string path, input int lines);
    if (count + lines > DEPTH) $fatal(1, "BENCH FAIL spill: expected beats overflow");
    if (lines > 0) $readmemh(path, expected, count, count + lines - 1);
    count += lines;
  endtask

  task automatic push(input logic [255:0] beat);
    if (count >= DEPTH) $fatal(1, "BENCH FAIL spill: expected beats overflow");
    expected[count] = beat;
    count++;
  endtask

  task automatic restart();
    count = 0;
    next = 0;
    left = 0;
    restarts = 0;
    unsettled = 1'b0;
  endtask

  task automatic report(input string what);
    failures++;
    if (failures <= REPORTS) $display("BENCH FAIL spill: %s at cycle %0d", what, cycle);
  endtask

  // RECEIVER
  always @(posedge clk) begin
    bit up_now;
    up_now = judge && spill_peer_up && spill_up === 1'b1;
    if (judge && $isunknown({spill_valid, spill_up})) report("spill_valid or spill_up unknown");

    // A SPILL finishes once every credit is back, so the block sends it again if the link
    // drops before that.
    if (up_now && unsettled && occupancy == 0 && to_grant == 0) unsettled = 1'b0;

    // beat
    if (judge && spill_valid === 1'b1) begin
      if (spill_up !== 1'b1) begin
        report("beat while spill_up is low");
      end else if (!up_now) begin
        if (down_edges >= GRACE) report("beat while our side is down");
      end else if (credits == 0) begin
        report($sformatf("beat %0d without a credit", next));
      end else begin
        if (next >= count) begin
          report($sformatf("extra beat %0d beyond the %0d expected (%h)", next, count, spill_data[63:0]));
        end else begin
          if (left == 0) begin
            start = next;
            left = transfer_beats(expected[next]);
            unsettled = 1'b0;
          end
          if (spill_data !== expected[next]) begin
            report($sformatf("beat %0d (%0d of its transfer) differs", next, next - start));
            if (failures <= REPORTS) begin
              $display("  got      %h", spill_data);
              $display("  expected %h", expected[next]);
            end
          end
          left--;
          if (left == 0) begin
            last_start = start;
            unsettled = 1'b1;
          end
        end
        next++;
        credits--;
        occupancy++;
        received++;
      end
    end
    if (up_now && spill_credit) credits++;

    // link-down and link-up
    if (!up_now) begin
      if (link_up && left > 0) begin
        next = start;
        left = 0;
        restarts++;
      end else if (link_up && unsettled) begin
        next = last_start;
        unsettled = 1'b0;
        restarts++;
      end
      credits = 0;
      to_grant = 0;
      occupancy = 0;
      down_edges++;
    end else begin
      if (!link_up) begin
        to_grant = depth;
        credits = 0;
      end
      down_edges = 0;
    end
    link_up = up_now;

    // drain and credits
    if (up_now && occupancy > 0 &&
        (drain_mode == 0 || drain_mode == 1 && random_next() % 100 < drain_percent)) begin
      occupancy--;
      to_grant++;
    end
    if (up_now && peer && to_grant > 0) begin
      spill_credit <= 1'b1;
      to_grant--;
    end else begin
      spill_credit <= 1'b0;
    end
    spill_peer_up <= peer;
  end

endmodule
