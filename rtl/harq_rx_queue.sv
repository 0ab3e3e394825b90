// Queue of closed combine words of one interleaver row, two pushes and one pop a cycle.
module harq_rx_queue
  import harq_pkg::*;
#(
  parameter int DEPTH = 2,
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,

  // push A goes in ahead of push B
  input  logic push_a,
  input  logic push_b,
  input  logic [WIDTH-1:0] data_a,
  input  logic [WIDTH-1:0] data_b,
  input  logic [1:0] slice_a,
  input  logic [1:0] slice_b,
  output logic [1:0] free,

  // head
  output logic head_valid,
  output logic [1:0] head_slice,
  output logic [WIDTH-1:0] head_data,
  output logic [SLICES-1:0] holds,          // some entry is bound for this slice
  input  logic pop
);

  localparam int PTR_W = (DEPTH > 2) ? 2 : 1;

  function automatic logic [PTR_W-1:0] step(logic [PTR_W-1:0] index);
    return (index == PTR_W'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] data;
  logic [DEPTH-1:0][1:0] slice;
  logic [DEPTH-1:0] valid;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] second_ptr;
  logic [PTR_W-1:0] b_ptr;
  logic [PTR_W-1:0] read_ptr;

  assign second_ptr = step(write_ptr);
  assign b_ptr = push_a ? second_ptr : write_ptr;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      free <= 2'(DEPTH);
      valid <= '0;
    end else begin
      if (push_a && push_b) begin
        write_ptr <= step(second_ptr);
      end else if (push_a || push_b) begin
        write_ptr <= second_ptr;
      end
      if (pop) begin
        read_ptr <= step(read_ptr);
      end
      free <= free - 2'(push_a) - 2'(push_b) + 2'(pop);
      for (int e = 0; e < DEPTH; e++) begin
        if ((push_a && write_ptr == PTR_W'(e)) || (push_b && b_ptr == PTR_W'(e))) begin
          valid[e] <= 1'b1;
        end else if (pop && read_ptr == PTR_W'(e)) begin
          valid[e] <= 1'b0;
        end
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push_a && write_ptr == PTR_W'(e)) begin
        data[e] <= data_a;
        slice[e] <= slice_a;
      end else if (push_b && b_ptr == PTR_W'(e)) begin
        data[e] <= data_b;
        slice[e] <= slice_b;
      end
    end
  end

  // HEAD
  always_comb begin
    head_valid = valid[read_ptr];
    head_slice = slice[read_ptr];
    head_data = data[read_ptr];
    holds = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (valid[e]) begin
        holds[slice[e]] = 1'b1;
      end
    end
  end

  // CHECKS
  // A pop frees its entry for a push in the same cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (2'(push_a) + 2'(push_b) <= free + 2'(pop));
      assert (!pop || head_valid);
    end
  end

endmodule
