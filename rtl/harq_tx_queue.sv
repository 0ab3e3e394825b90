// First-word-fall-through queue whose head is a register.
module harq_tx_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4                 // entries behind the head register, a power of two
) (
  input logic clk,
  input logic rst_n,
  input logic push,
  input logic [WIDTH-1:0] push_data,
  input logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head,
  output logic full
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W:0] count;                 // entries behind the head
  logic store_empty;
  logic to_head;
  logic from_store;

  assign store_empty = count == '0;
  assign full = count == (INDEX_W + 1)'(DEPTH);
  assign from_store = pop && !store_empty;
  assign to_head = push && store_empty && (!head_valid || pop);

  // Each entry has a clock gate of its own, with its test enable joined to scan_en at the
  // floorplan.
  for (genvar k = 0; k < DEPTH; k++) begin : g_store
    logic entry_clk;
    logic [WIDTH-1:0] held;

    harq_clock_gate u_gate (
      .clk,
      .enable(push && !to_head && write_index == INDEX_W'(k)),
      .scan_en(1'b0),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      held <= push_data;

    assign store[k] = held;
  end

  always_ff @(posedge clk) begin
    if (to_head)
      head <= push_data;
    else if (from_store)
      head <= store[read_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (to_head)
        head_valid <= 1'b1;
      else if (pop && store_empty)
        head_valid <= 1'b0;
      if (push && !to_head)
        write_index <= write_index + INDEX_W'(1);
      if (from_store)
        read_index <= read_index + INDEX_W'(1);
      count <= count + (INDEX_W + 1)'(push && !to_head) - (INDEX_W + 1)'(from_store);
    end
  end

endmodule
