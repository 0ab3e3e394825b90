module harq_tb_source #(
  parameter int DATA_W = 384,
  parameter int DEPTH = 32768,
  parameter int PACKETS = 8192
) (
  input  logic              clk,
  input  int unsigned       cycle,
  output logic [DATA_W-1:0] tdata,
  output logic              tvalid,
  input  logic              tready,
  output logic              tlast,
  output logic [8:0]        tuser
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEAT_W = DATA_W + 12;      // {2'b0, tlast, tuser, tdata}

  logic [BEAT_W-1:0] beats [DEPTH];
  int count;                                // beats loaded
  int next;                                 // index of the beat offered or to offer
  int stop_at;                              // no beat at or past this index is offered
  int idle_percent;
  bit enable;
  int unsigned random_state;

  // PACKET TIMES
  int packets;                              // packets taken by the block
  bit in_packet;                            // some beats of the current packet taken
  int unsigned packet_first [PACKETS];
  int unsigned packet_last [PACKETS];

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    tuser = '0;
    count = 0;
    next = 0;
    stop_at = DEPTH;
    idle_percent = 0;
    enable = 1'b0;
    random_state = 32'h0bad_cafe;
    packets = 0;
    in_packet = 1'b0;
  end

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // QUEUE
  task automatic load(input string path, input int lines);
    if (count + lines > DEPTH) $fatal(1, "BENCH FAIL stream source overflow");
    if (lines > 0) $readmemh(path, beats, count, count + lines - 1);
    count += lines;
  endtask

  task automatic push(input logic last, input logic [8:0] user, input logic [DATA_W-1:0] data);
    if (count >= DEPTH) $fatal(1, "BENCH FAIL stream source overflow");
    beats[count] = {2'b00, last, user, data};
    count++;
  endtask

  // Keep only the rest of the packet in flight, as a partner that is not reset would send it.
  task automatic keep_current_packet();
    int index;
    index = next;
    if (in_packet || tvalid) begin
      while (index < count && !beats[index][BEAT_W-3]) index++;
      if (index < count) index++;
    end
    count = index;
    stop_at = DEPTH;
  endtask

  task automatic clear();
    tvalid <= 1'b0;
    count = 0;
    next = 0;
    stop_at = DEPTH;
    packets = 0;
    in_packet = 1'b0;
  endtask

  // OFFER
  always @(posedge clk) begin
    if (tvalid && tready) begin
      if (!in_packet && packets < PACKETS) packet_first[packets] = cycle;
      in_packet = 1'b1;
      if (tlast) begin
        if (packets < PACKETS) packet_last[packets] = cycle;
        packets++;
        in_packet = 1'b0;
      end
      next++;
    end
    if (!tvalid || tready) begin
      if (enable && next < count && next < stop_at &&
          (idle_percent == 0 || random_next() % 100 >= idle_percent)) begin
        tvalid <= 1'b1;
        tlast <= beats[next][BEAT_W-3];
        tuser <= beats[next][DATA_W+8:DATA_W];
        tdata <= beats[next][DATA_W-1:0];
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
