module harq_tb_desc #(
  parameter int DEPTH = 4096
) (
  input  logic         clk,
  input  int unsigned  cycle,
  output logic [127:0] desc_data,
  output logic         desc_valid,
  input  logic         desc_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [127:0] queue [DEPTH];
  int count;                                // descriptors loaded
  int next;                                 // index of the one offered or to offer
  int idle_percent;                         // chance of an idle cycle between descriptors
  bit enable;
  int unsigned random_state;
  int unsigned first_accept;
  int unsigned last_accept;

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
    count = 0;
    next = 0;
  endtask

  // OFFER
  // A descriptor stays offered until it is taken.
  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      if (next == 0) first_accept = cycle;
      last_accept = cycle;
      next++;
    end
    if (!desc_valid || desc_ready) begin
      if (enable && next < count && (idle_percent == 0 || random_next() % 100 >= idle_percent)) begin
        desc_valid <= 1'b1;
        desc_data <= queue[next];
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

endmodule
