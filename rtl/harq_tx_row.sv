// Bit ring of one interleaver row: written whole when a run lands, read by beats from the frame.
module harq_tx_row #(
  parameter int VIEW = 64                 // bits the interleave network reads
) (
  input logic clk,

  // LANDING RUN
  input logic write,
  input logic [255:0] data,               // the ring with the run merged in
  output logic [255:0] ring,

  // BEAT
  input logic [3:0] frame,                // one-hot quarter of the ring where the beat's group starts
  output logic [VIEW-1:0] bits
);

  always_ff @(posedge clk) begin
    if (write)
      ring <= data;
  end

  always_comb
    for (int i = 0; i < VIEW; i++)
      bits[i] = (frame[0] && ring[i]) || (frame[1] && ring[(64 + i) % 256])
                || (frame[2] && ring[(128 + i) % 256]) || (frame[3] && ring[(192 + i) % 256]);

endmodule
