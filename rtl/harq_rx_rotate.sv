// Shift of a row's soft values toward higher lanes into a window 31 lanes wider.
module harq_rx_rotate #(
  parameter int LANES_IN = 32,
  parameter int LANE_W = 5
) (
  input  logic [LANES_IN-1:0][LANE_W-1:0] data_in,
  input  logic [4:0] amount,
  output logic [LANES_IN+30:0][LANE_W-1:0] data_out
);

  localparam int OUT = LANES_IN + 31;

  // Level s holds the input shifted by amount[s-1:0], so it is LANES_IN + 2^s - 1 lanes wide.
  logic [OUT-1:0][LANE_W-1:0] level [6];

  always_comb begin
    level[0] = '0;
    for (int i = 0; i < LANES_IN; i++) begin
      level[0][i] = data_in[i];
    end
    for (int s = 0; s < 5; s++) begin
      level[s + 1] = '0;
      for (int k = 0; k < LANES_IN + (2 << s) - 1; k++) begin
        if (amount[s]) begin
          if (k >= (1 << s)) level[s + 1][k] = level[s][k - (1 << s)];
        end else if (k < LANES_IN + (1 << s) - 1) begin
          level[s + 1][k] = level[s][k];
        end
      end
    end
  end

  assign data_out = level[5];

endmodule
