// Two-entry queue of closed combine words of one interleaver row, two pushes and one pop a cycle.
module harq_rx_queue
  import harq_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,

  // push A goes in ahead of push B
  input  logic go,                          // the offered words are pushed
  input  logic offer_a,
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

  localparam int DEPTH = 2;

  // The head is always entry 0: a pop moves every entry down by one, and pushes fill the
  // first free entries after that move, so no read multiplexer stands before the arbiters.
  logic [WIDTH-1:0] front_data;             // entry 0
  logic [DEPTH-1:0][SLICES-1:0] slice;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] moved;                  // valid after the pop
  logic [DEPTH-1:0] first_free;
  logic push_a;
  logic push_b;
  logic [DEPTH-1:0] write_a;
  logic [DEPTH-1:0] write_b;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      moved[e] = pop ? (e + 1 < DEPTH && valid[(e + 1) % DEPTH]) : valid[e];
    end
    for (int e = 0; e < DEPTH; e++) begin
      first_free[e] = !moved[e] && (e == 0 || moved[(e + DEPTH - 1) % DEPTH]);
    end
    // An offered word is written into its free entry whether or not the push is made, since
    // no entry that is valid after the pop is touched. This keeps the late push decision
    // off the entries' enables.
    for (int e = 0; e < DEPTH; e++) begin
      write_a[e] = offer_a && first_free[e];
      write_b[e] = offer_b && (offer_a ? (e > 0 && first_free[(e + DEPTH - 1) % DEPTH]) : first_free[e]);
    end
  end

  assign push_a = go && offer_a;
  assign push_b = go && offer_b;

  // OCCUPANCY
  // The push decision comes last, so each register picks between its two next values.
  logic [1:0] free_kept;
  logic [1:0] free_pushed;

  assign free_kept = free + 2'(pop);
  assign free_pushed = free_kept - 2'(offer_a) - 2'(offer_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 2'(DEPTH);
      full <= 1'b0;
      valid <= '0;
    end else begin
      free <= go ? free_pushed : free_kept;
      full <= go ? free_pushed == 2'd0 : free_kept == 2'd0;
      valid <= go ? moved | write_a | write_b : moved;
    end
  end

  // ENTRIES
  // The kit's flops have only an inverted output, so the back entry is kept inverted: the
  // head then takes it without an inverter, and the head's own inverted output feeds the
  // arbiters' inverted pick.
  logic [WIDTH-1:0] back_data_n;
  logic [SLICES-1:0] back_slice_n;
  logic head_clk;
  logic back_clk;

  // Each entry is written whole, so it has a clock gate of its own. Its test enable is tied
  // low here and joined to scan_en at the floorplan, as for the gates that synthesis infers.
  harq_clock_gate u_head_gate (
    .clk,
    .enable(write_a[0] || write_b[0] || pop),
    .scan_en(1'b0),
    .gated_clk(head_clk)
  );

  harq_clock_gate u_back_gate (
    .clk,
    .enable(write_a[1] || write_b[1]),
    .scan_en(1'b0),
    .gated_clk(back_clk)
  );

  always_ff @(posedge head_clk) begin
    if (write_a[0]) begin
      front_data <= data_a;
      slice[0] <= slice_a;
    end else if (write_b[0]) begin
      front_data <= data_b;
      slice[0] <= slice_b;
    end else begin
      front_data <= ~back_data_n;
      slice[0] <= ~back_slice_n;
    end
  end

  always_ff @(posedge back_clk) begin
    if (write_a[1]) begin
      back_data_n <= ~data_a;
      back_slice_n <= ~slice_a;
    end else begin
      back_data_n <= ~data_b;
      back_slice_n <= ~slice_b;
    end
  end

  assign slice[1] = ~back_slice_n;

  // HEAD
  always_comb begin
    head_for = valid[0] ? slice[0] : '0;
    head_data = front_data;
    holds = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (valid[e]) begin
        holds = holds | slice[e];
      end
    end
  end

  // CHECKS
  // A pop frees its entry for a push in the same cycle. The two words pushed together are
  // consecutive, so they go to different slices, which the issued counts rely on.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (2'(push_a) + 2'(push_b) <= free + 2'(pop));
      assert (!pop || valid[0]);
      assert (!(push_a && push_b) || (slice_a & slice_b) == '0);
    end
  end

endmodule
