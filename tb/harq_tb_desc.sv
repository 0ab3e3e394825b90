module harq_tb_desc #(
  parameter int DEPTH = 4096
) (
  input  logic         clk,
  input  int unsigned  cycle,
  output logic [127:0] desc_data,
  output logic         desc_valid,
  input  logic         desc_ready,
  input  int           rx_out,              // packets ended on the decoder stream
  input  int           tx_out               // packets ended on the modulator stream
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] OP_COMBINE = 4'd2;
  localparam logic [3:0] OP_TRANSMIT = 4'd3;

  logic [127:0] queue [DEPTH];
  int count;                                // descriptors loaded
  int next;                                 // index of the one offered or to offer
  int idle_percent;                         // chance of an idle cycle between descriptors
  bit enable;
  int unsigned random_state;
  int unsigned first_accept;
  int unsigned last_accept;
  int accepted;
  // With cap above 0, at most cap COMBINEs and cap TRANSMITs are taken and not yet ended on
  // their output stream. The earliest descriptor not yet taken whose kind is below its cap is
  // offered, so the two kinds may pass each other, each kind in order. Other descriptors pass
  // none.
  int cap;
  int stop;                                 // descriptors from this index on are not offered
  bit taken [DEPTH];
  int offered;                              // index of the descriptor offered
  int rx_taken;
  int tx_taken;

  initial begin
    desc_valid = 1'b0;
    desc_data = '0;
    count = 0;
    next = 0;
    idle_percent = 0;
    enable = 1'b0;
    random_state = 32'h1234_5678;
    first_accept = 0;
    last_accept = 0;
    accepted = 0;
    cap = 0;
    stop = DEPTH;
    offered = 0;
    rx_taken = 0;
    tx_taken = 0;
  end

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // QUEUE
  task automatic load(input string path, input int lines);
    if (count + lines > DEPTH) $fatal(1, "BENCH FAIL descriptor queue overflow");
    if (lines > 0) $readmemh(path, queue, count, count + lines - 1);
    count += lines;
  endtask

  task automatic push(input logic [127:0] descriptor);
    if (count >= DEPTH) $fatal(1, "BENCH FAIL descriptor queue overflow");
    queue[count] = descriptor;
    count++;
  endtask

  task automatic clear();
    desc_valid <= 1'b0;
    for (int i = 0; i < count; i++) taken[i] = 1'b0;
    count = 0;
    next = 0;
    accepted = 0;
    cap = 0;
    stop = DEPTH;
    rx_taken = 0;
    tx_taken = 0;
  endtask

  // Index of the descriptor to offer, or -1
  function automatic int choose();
    bit passed;
    logic [3:0] op;
    if (cap <= 0) return next < count && next < stop ? next : -1;
    passed = 1'b0;
    for (int i = next; i < count && i < stop; i++) begin
      if (taken[i]) continue;
      op = queue[i][3:0];
      if ((op == OP_COMBINE && rx_taken - rx_out >= cap) || (op == OP_TRANSMIT && tx_taken - tx_out >= cap)) begin
        passed = 1'b1;
        continue;
      end
      if (passed && op != OP_COMBINE && op != OP_TRANSMIT) return -1;
      return i;
    end
    return -1;
  endfunction

  // OFFER
  // A descriptor stays offered until it is taken.
  always @(posedge clk) begin
    int pick;
    if (desc_valid && desc_ready) begin
      if (accepted == 0) first_accept = cycle;
      last_accept = cycle;
      accepted++;
      taken[offered] = 1'b1;
      if (queue[offered][3:0] == OP_COMBINE) rx_taken++;
      if (queue[offered][3:0] == OP_TRANSMIT) tx_taken++;
      while (next < count && taken[next]) next++;
    end
    if (!desc_valid || desc_ready) begin
      pick = enable ? choose() : -1;
      if (pick >= 0 && (idle_percent == 0 || random_next() % 100 >= idle_percent)) begin
        desc_valid <= 1'b1;
        desc_data <= queue[pick];
        offered = pick;
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

endmodule
