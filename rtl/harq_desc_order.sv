// Table indices of the jobs handed to one engine, oldest first.
module harq_desc_order (
  input logic clk,
  input logic rst_n,
  input logic push,
  input logic [2:0] push_index,
  input logic pop,
  output logic [2:0] head
);

  logic [7:0][2:0] index;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic empty;

  assign head = index[read_pointer[2:0]];
  assign empty = write_pointer == read_pointer;

  for (genvar k = 0; k < 8; k++) begin : g_entry
    always_ff @(posedge clk)
      if (push && write_pointer[2:0] == 3'(k))
        index[k] <= push_index;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
    end

  // A done pulse with no job of its engine outstanding
  always_ff @(posedge clk)
    if (rst_n)
      assert (!pop || !empty);

endmodule
