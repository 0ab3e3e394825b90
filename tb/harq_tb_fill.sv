module harq_tb_fill #(
  parameter int DEPTH = 4096
) (
  input  logic         clk,
  input  int unsigned  cycle,
  input  logic         judge,
  output logic [255:0] fill_data,
  output logic         fill_valid,
  input  logic         fill_credit,
  input  logic         fill_up,
  output logic         fill_peer_up
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORTS = 8;
  localparam int GRACE = 2;                 // edges after our side goes down in which a credit is dropped quietly

  logic [255:0] beats [DEPTH];
  int count;
  int next;
  int failures;

  // SENDER SETTINGS
  bit peer;
  int gap_percent;
  int stop_at;                              // no beat at or past this index is sent
  int depth_limit;                          // credits the block may grant, 0 unchecked
  int unsigned random_state;

  // LINK STATE
  bit link_up;
  int credits;                              // credits we hold
  int start;
  int length;
  int left;
  int cuts;                                 // transfers dropped by a link-down
  int sent;
  int down_edges;

  initial begin
    fill_valid = 1'b0;
    fill_data = '0;
    fill_peer_up = 1'b0;
    count = 0;
    next = 0;
    failures = 0;
    peer = 1'b1;
    gap_percent = 0;
    stop_at = DEPTH;
    depth_limit = 8;
    random_state = 32'h000f_1111;
    link_up = 1'b0;
    credits = 0;
    start = 0;
    length = 0;
    left = 0;
    cuts = 0;
    sent = 0;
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

  // BEATS TO SEND
  task automatic load(input string path, input int lines);
    if (count + lines > DEPTH) $fatal(1, "BENCH FAIL fill: beat queue overflow");
    if (lines > 0) $readmemh(path, beats, count, count + lines - 1);
    count += lines;
  endtask

  task automatic push(input logic [255:0] beat);
    if (count >= DEPTH) $fatal(1, "BENCH FAIL fill: beat queue overflow");
    beats[count] = beat;
    count++;
  endtask

  // Drop what is left to send, keeping the transfer in flight if any.
  task automatic drop_queued();
    count = left > 0 ? next + left : next;
    stop_at = DEPTH;
  endtask

  task automatic clear();
    fill_valid <= 1'b0;
    count = 0;
    next = 0;
    left = 0;
    stop_at = DEPTH;
    cuts = 0;
  endtask

  task automatic report(input string what);
    failures++;
    if (failures <= REPORTS) $display("BENCH FAIL fill: %s at cycle %0d", what, cycle);
  endtask

  // SENDER
  always @(posedge clk) begin
    bit up_now;
    up_now = judge && fill_peer_up && fill_up === 1'b1;
    if (judge && $isunknown({fill_credit, fill_up})) report("fill_credit or fill_up unknown");

    if (judge && fill_credit === 1'b1) begin
      if (fill_up !== 1'b1) report("credit while fill_up is low");
      else if (up_now) credits++;
      else if (down_edges >= GRACE) report("credit while our side is down");
    end

    if (!up_now) begin
      if (link_up && left > 0) begin
        next = start + length;
        left = 0;
        cuts++;
      end
      credits = 0;
      down_edges++;
    end else begin
      down_edges = 0;
    end
    link_up = up_now;

    if (depth_limit > 0 && credits > depth_limit)
      report($sformatf("holding %0d credits, more than the depth of %0d", credits, depth_limit));

    if (up_now && peer && credits > 0 && next < count && next < stop_at &&
        (gap_percent == 0 || random_next() % 100 >= gap_percent)) begin
      if (left == 0) begin
        start = next;
        length = transfer_beats(beats[next]);
        left = length;
      end
      fill_valid <= 1'b1;
      fill_data <= beats[next];
      next++;
      left--;
      credits--;
      sent++;
    end else begin
      fill_valid <= 1'b0;
    end
    fill_peer_up <= peer;
  end

endmodule
