module harq_tb_sink #(
  parameter int DATA_W = 384,
  parameter int DEPTH = 32768,
  parameter int PACKETS = 8192,
  parameter string NAME = "dec"
) (
  input  logic              clk,
  input  int unsigned       cycle,
  input  logic              judge,          // first reset has acted
  input  logic              core_reset,     // rst_n low at this edge
  input  logic [DATA_W-1:0] tdata,
  input  logic              tvalid,
  output logic              tready,
  input  logic              tlast,
  input  logic [8:0]        tuser
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEAT_W = DATA_W + 12;
  localparam int REPORTS = 8;               // mismatches printed in full

  logic [BEAT_W-1:0] expected [DEPTH];
  int count;                                // beats expected
  int next;                                 // index of the next beat expected
  int failures;
  int busy_percent;                         // chance of tready low
  bit enable;
  int unsigned random_state;

  // PACKET TIMES
  int packets;
  bit in_packet;
  int unsigned packet_first [PACKETS];
  int unsigned packet_last [PACKETS];

  bit stalled;                              // tvalid without tready at the previous edge
  logic [BEAT_W-1:0] stalled_beat;
  logic [BEAT_W-1:0] beat;

  initial begin
    tready = 1'b0;
    count = 0;
    next = 0;
    failures = 0;
    busy_percent = 0;
    enable = 1'b0;
    random_state = 32'h5eed_0001;
    packets = 0;
    in_packet = 1'b0;
    stalled = 1'b0;
  end

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // EXPECTED BEATS
  task automatic load(input string path, input int lines);
    if (count + lines > DEPTH) $fatal(1, "BENCH FAIL %s: expected beats overflow", NAME);
    if (lines > 0) $readmemh(path, expected, count, count + lines - 1);
    count += lines;
  endtask

  task automatic push(input logic last, input logic [8:0] user, input logic [DATA_W-1:0] data);
    if (count >= DEPTH) $fatal(1, "BENCH FAIL %s: expected beats overflow", NAME);
    expected[count] = {2'b00, last, user, data};
    count++;
  endtask

  task automatic restart();
    count = 0;
    next = 0;
    packets = 0;
    in_packet = 1'b0;
  endtask

  task automatic report(input string what);
    failures++;
    if (failures <= REPORTS) $display("BENCH FAIL %s: %s at cycle %0d", NAME, what, cycle);
  endtask

  // lowest lane or bit where two beats differ, in units of unit bits
  function automatic int first_difference(input logic [DATA_W-1:0] got, input logic [DATA_W-1:0] want,
                                          input int unit);
    for (int i = 0; i < DATA_W; i++)
      if (got[i] !== want[i]) return i / unit;
    return -1;
  endfunction

  // CHECK
  always @(posedge clk) begin
    beat = {2'b00, tlast, tuser, tdata};
    if (judge) begin
      if ($isunknown(tvalid)) report("tvalid unknown");
      if (stalled && !core_reset && (tvalid !== 1'b1 || beat !== stalled_beat))
        report($sformatf("beat %0d changed or withdrawn before tready", next));
      if (tvalid === 1'b1 && tready) begin
        if (next >= count) begin
          report($sformatf("extra beat %0d (tuser %03h tlast %b) beyond the %0d expected",
                           next, tuser, tlast, count));
        end else if (beat !== expected[next]) begin
          report($sformatf("beat %0d (packet %0d) tlast %b tuser %03h, expected tlast %b tuser %03h, first differing %s %0d",
                           next, packets, tlast, tuser, expected[next][BEAT_W-3],
                           expected[next][DATA_W+8:DATA_W], DATA_W == 384 ? "lane" : "bit",
                           first_difference(tdata, expected[next][DATA_W-1:0], DATA_W == 384 ? 6 : 1)));
          if (failures <= REPORTS) begin
            $display("  got      %h", tdata);
            $display("  expected %h", expected[next][DATA_W-1:0]);
          end
        end
        if (!in_packet && packets < PACKETS) packet_first[packets] = cycle;
        in_packet = 1'b1;
        if (tlast === 1'b1) begin
          if (packets < PACKETS) packet_last[packets] = cycle;
          packets++;
          in_packet = 1'b0;
        end
        next++;
      end
      stalled = tvalid === 1'b1 && !tready && !core_reset;
      stalled_beat = beat;
    end
    tready <= enable && (busy_percent == 0 || random_next() % 100 >= busy_percent);
  end

endmodule
