// Simulation model of the kit's flop with inverted output.
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input logic D,
  input logic CLK
);

  logic state;

  always_ff @(posedge CLK)
    state <= D;

  assign QN = ~state;

endmodule
