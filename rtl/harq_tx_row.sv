// Bit ring of one interleaver row: written whole when a run lands, read by beats from the frame.
module harq_tx_row #(
  parameter int VIEW = 64                 // bits the interleave network reads
) (
  input logic clk,

  // LANDING RUN
  input logic write,
  input logic [255:0] data_inverted,      // the ring with the run merged in, inverted
  output logic [255:0] ring,

  // BEAT
  input logic [3:0] frame,                // one-hot quarter of the ring where the beat's group starts
  output logic [VIEW-1:0] bits
);

  // One clock gate takes the whole ring, since a landing writes every bit.
  // The test enable is tied low here and joined to scan_en at the floorplan, as for the
  // clock gates that synthesis infers.
  logic ring_clk;

  harq_clock_gate u_gate (
    .clk,
    .enable(write),
    .scan_en(1'b0),
    .gated_clk(ring_clk)
  );

  // The flops have an inverted output only, so the ring is held inverted and its readers take
  // it with no inverter.
  logic [255:0] ring_inverted;

  always_ff @(posedge ring_clk)
    ring_inverted <= data_inverted;

  assign ring = ~ring_inverted;

  always_comb
    for (int i = 0; i < VIEW; i++)
      bits[i] = (frame[0] && ring[i]) || (frame[1] && ring[(64 + i) % 256])
                || (frame[2] && ring[(128 + i) % 256]) || (frame[3] && ring[(192 + i) % 256]);

endmodule
