// Synchronizer chain of kit flops, with an optional asynchronous clear for reset release.
module harq_sync #(
  parameter int STAGES = 2,
  parameter bit CLEAR = 1'b0      // 1: clear_n resets the chain to 0 at once
) (
  input logic clk,
  input logic clear_n,
  input logic d,
  output logic q
);

  logic [STAGES-1:0] stage_qn;

  // The kit flops have inverting outputs, so each stage takes the previous QN and the stored
  // polarity alternates along the chain. The first, third and later odd stages clear and the
  // others set, which is the state of a chain that holds 0.
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic stage_d;

    if (i == 0) begin : g_first
      assign stage_d = d;
    end else begin : g_next
      assign stage_d = stage_qn[i-1];
    end

    if (CLEAR && i % 2 == 0) begin : g_clear
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK(clk),
        .D(stage_d),
        .RESETN(clear_n),
        .SETN(1'b1),
        .QN(stage_qn[i])
      );
    end else if (CLEAR) begin : g_set
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK(clk),
        .D(stage_d),
        .RESETN(1'b1),
        .SETN(clear_n),
        .QN(stage_qn[i])
      );
    end else begin : g_plain
      DFFHQNx1_ASAP7_75t_R u_flop (
        .CLK(clk),
        .D(stage_d),
        .QN(stage_qn[i])
      );
    end
  end

  if (STAGES % 2 == 0) begin : g_even
    assign q = stage_qn[STAGES-1];
  end else begin : g_odd
    assign q = ~stage_qn[STAGES-1];
  end

  if (!CLEAR) begin : g_unused
    logic unused_clear_n;
    assign unused_clear_n = clear_n;
  end

endmodule
