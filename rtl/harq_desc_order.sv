// Table indices of the jobs handed to one engine, oldest first.
module harq_desc_order #(
  parameter int PLACES = 4,                     // the most jobs that the engine holds at once
  parameter int INDEX_W = 4,                    // table index
  localparam int POINTER_W = PLACES > 1 ? $clog2(PLACES) : 1
) (
  input logic clk,
  input logic rst_n,
  input logic push,
  input logic [INDEX_W-1:0] push_index,
  input logic pop,
  output logic [INDEX_W-1:0] head
);

  logic [PLACES-1:0][INDEX_W-1:0] index;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic write_lap;                              // pointers' wrap counts, modulo 2
  logic read_lap;
  logic empty;
  logic full;

  assign head = index[read_pointer];
  assign empty = write_pointer == read_pointer && write_lap == read_lap;
  assign full = write_pointer == read_pointer && write_lap != read_lap;

  for (genvar k = 0; k < PLACES; k++) begin : g_entry
    always_ff @(posedge clk)
      if (push && write_pointer == POINTER_W'(k))
        index[k] <= push_index;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      write_lap <= 1'b0;
      read_lap <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= 32'(write_pointer) == PLACES - 1 ? '0 : write_pointer + 1'b1;
        if (32'(write_pointer) == PLACES - 1)
          write_lap <= !write_lap;
      end
      if (pop) begin
        read_pointer <= 32'(read_pointer) == PLACES - 1 ? '0 : read_pointer + 1'b1;
        if (32'(read_pointer) == PLACES - 1)
          read_lap <= !read_lap;
      end
    end

  // A done pulse with no job of its engine outstanding, or a job more than the table holds
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!pop || !empty);
      assert (!push || pop || !full);
    end

endmodule
