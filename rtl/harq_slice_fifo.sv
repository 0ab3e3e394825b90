// Request queue whose entries load through their own clock gates.
module harq_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr == PTR_W'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr == PTR_W'(DEPTH - 1) ? '0 : read_ptr + 1'b1;
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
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

  assign head = entry[read_ptr];

  // CHECKS
  a_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == COUNT_W'(DEPTH)));
  a_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == '0));

endmodule
