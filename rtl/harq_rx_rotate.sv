// Rotation of soft values toward higher lanes, modulo 32.
module harq_rx_rotate #(
  parameter int LANES_IN = 32,
  parameter int LANE_W = 5
) (
  input  logic [LANES_IN-1:0][LANE_W-1:0] data_in,
  input  logic [4:0] amount,
  output logic [31:0][LANE_W-1:0] data_out
);

  logic [31:0][LANE_W-1:0] level [6];

  always_comb begin
    level[0] = '0;
    for (int i = 0; i < LANES_IN; i++) begin
      level[0][i] = data_in[i];
    end
    for (int s = 0; s < 5; s++) begin
      for (int m = 0; m < 32; m++) begin
        level[s + 1][m] = amount[s] ? level[s][(m + 32 - (1 << s)) % 32] : level[s][m];
      end
    end
  end

  assign data_out = level[5];

endmodule
