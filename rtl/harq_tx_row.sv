// Bit ring of one interleaver row: runs land at their positions, beats read from the frame.
module harq_tx_row #(
  parameter int VIEW = 64                 // bits the interleave network reads
) (
  input logic clk,

  // LANDING RUN
  input logic write,
  input logic [255:0] mask,               // ring positions the run covers
  input logic [127:0] data,               // rotated to the positions, modulo 128

  // BEAT
  input logic [3:0] frame,                // one-hot quarter of the ring where the beat's group starts
  output logic [VIEW-1:0] bits
);

  logic [255:0] ring;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 256; k++)
      if (write && mask[k])
        ring[k] <= data[k % 128];
  end

  always_comb
    for (int i = 0; i < VIEW; i++)
      bits[i] = (frame[0] && ring[i]) || (frame[1] && ring[(64 + i) % 256])
                || (frame[2] && ring[(128 + i) % 256]) || (frame[3] && ring[(192 + i) % 256]);

endmodule
