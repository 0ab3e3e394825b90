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
  input  logic offer_a,                     // push A if the cycle goes ahead
  input  logic offer_b,
  input  logic [WIDTH-1:0] data_a,
  input  logic [WIDTH-1:0] data_b,
  input  logic [SLICES-1:0] slice_a,        // one-hot
  input  logic [SLICES-1:0] slice_b,
  output logic [1:0] free,
  output logic full,                        // free is 0

  // head
  output logic [SLICES-1:0] head_for,       // the head is valid and bound for this slice
  output logic [WIDTH-1:0] head_data,
  output logic [SLICES-1:0] holds,          // some entry is bound for this slice
  input  logic pop
);

  // The head is always entry 0: a pop moves every entry down by one, and pushes fill the
  // first free entries after that move, so no read multiplexer stands before the arbiters.
  logic [DEPTH-1:0][WIDTH-1:0] data;
  logic [DEPTH-1:0][SLICES-1:0] slice;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] moved;                  // valid after the pop
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] take_a;
  logic [DEPTH-1:0] take_b;
  logic [DEPTH-1:0] write_a;
  logic [DEPTH-1:0] write_b;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      moved[e] = pop ? (e + 1 < DEPTH && valid[(e + 1) % DEPTH]) : valid[e];
    end
    for (int e = 0; e < DEPTH; e++) begin
      first_free[e] = !moved[e] && (e == 0 || moved[(e + DEPTH - 1) % DEPTH]);
    end
    for (int e = 0; e < DEPTH; e++) begin
      take_a[e] = push_a && first_free[e];
      take_b[e] = push_b && (push_a ? (e > 0 && first_free[(e + DEPTH - 1) % DEPTH]) : first_free[e]);
    end
    // An offered word is written into its free entry whether or not the push is made, since
    // no entry that is valid after the pop is touched. This keeps the late push decision
    // off the entries' enables.
    for (int e = 0; e < DEPTH; e++) begin
      write_a[e] = offer_a && first_free[e];
      write_b[e] = offer_b && (offer_a ? (e > 0 && first_free[(e + DEPTH - 1) % DEPTH]) : first_free[e]);
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 2'(DEPTH);
      full <= 1'b0;
      valid <= '0;
    end else begin
      free <= free - 2'(push_a) - 2'(push_b) + 2'(pop);
      full <= free - 2'(push_a) - 2'(push_b) + 2'(pop) == 2'd0;
      valid <= moved | take_a | take_b;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write_a[e]) begin
        data[e] <= data_a;
        slice[e] <= slice_a;
      end else if (write_b[e]) begin
        data[e] <= data_b;
        slice[e] <= slice_b;
      end else if (pop && e + 1 < DEPTH) begin
        data[e] <= data[(e + 1) % DEPTH];
        slice[e] <= slice[(e + 1) % DEPTH];
      end
    end
  end

  // HEAD
  always_comb begin
    head_for = valid[0] ? slice[0] : '0;
    head_data = data[0];
    holds = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (valid[e]) begin
        holds = holds | slice[e];
      end
    end
  end

  // CHECKS
  // A pop frees its entry for a push in the same cycle. The two words offered together are
  // consecutive, so they go to different slices, which the issued counts rely on.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (2'(push_a) + 2'(push_b) <= free + 2'(pop));
      assert (!pop || valid[0]);
      assert (!push_a || offer_a);
      assert (!push_b || offer_b);
      assert (!(offer_a && offer_b) || (slice_a & slice_b) == '0);
    end
  end

endmodule
