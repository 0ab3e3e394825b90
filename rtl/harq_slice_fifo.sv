// Request queue whose entries load through their own clock gates.
module harq_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int FAST_W = 0,                // top bits of the head served from a register
  localparam int COUNT_W = $clog2(DEPTH + 1),
  localparam int PTR_W = DEPTH > 1 ? $clog2(DEPTH) : 1
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic push,
  input logic [WIDTH-1:0] push_data,
  input logic pop,
  output logic [COUNT_W-1:0] count,
  output logic [WIDTH-1:0] head
);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [WIDTH-1:0] entry [DEPTH];

  // POINTERS
  logic [PTR_W-1:0] read_next;

  assign read_next = read_ptr == PTR_W'(DEPTH - 1) ? '0 : read_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr == PTR_W'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_next;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    harq_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_ptr == PTR_W'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= push_data;

    assign entry[i] = stored;
  end

  // HEAD
  // The top FAST_W bits of the head come from a register that follows the read pointer, so
  // that the decisions taken on them start at a flop rather than behind the entry multiplexer.
  if (FAST_W > 0) begin : g_fast
    logic [FAST_W-1:0] fast;
    logic [FAST_W-1:0] stay_head;
    logic [FAST_W-1:0] pop_head;

    assign stay_head = count == '0 ? push_data[WIDTH-1 -: FAST_W] : fast;
    assign pop_head = count == COUNT_W'(1) ? push_data[WIDTH-1 -: FAST_W] : entry[read_next][WIDTH-1 -: FAST_W];

    always_ff @(posedge clk)
      fast <= pop ? pop_head : stay_head;

    assign head = {fast, entry[read_ptr][WIDTH-FAST_W-1:0]};
  end else begin : g_plain
    assign head = entry[read_ptr];
  end

  // CHECKS
`ifndef SYNTHESIS
  // A two-state simulation can start with the reset read as released and the state at
  // random, so the checks wait until a reset has been seen.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n == 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  a_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(push && !pop && count == COUNT_W'(DEPTH)));
  a_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(pop && count == '0));
`endif

endmodule
