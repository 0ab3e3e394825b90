// Memory side of the fill link, and the proof that the fill buffer never takes a ninth beat.
`ifndef FILL_DOWN_MIN
`define FILL_DOWN_MIN 4
`endif

module fill_partner_check #(
  parameter int DOWN_MIN = 4                // cycles that fill_peer_up stays low once it falls
) (
  input logic clk,
  input logic rst_n,
  input logic fill_peer_up,
  input logic fill_up,
  input logic fill_credit,
  input logic fill_valid,
  input logic [3:0] fill_depth,
  input logic fill_credit_q,
  input logic fill_valid_port,
  input logic fill_valid_q,
  input logic fill_link_was,
  input logic local_up,
  input logic [3:0] depth,
  input logic [3:0] outstanding,
  input logic [3:0] fill_held,
  input logic fill_push
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // MEMORY
  // The memory reads both up levels at its pins in the cycle they change, and may spend a
  // credit in the cycle that it arrives.
  logic both_up;
  logic [3:0] down_run;                     // cycles low in a row, up to 15
  logic [4:0] credits;

  assign both_up = fill_peer_up && fill_up;

  always_ff @(posedge clk)
    if (fill_peer_up)
      down_run <= '0;
    else if (down_run != 4'd15)
      down_run <= down_run + 1'b1;

  always_ff @(posedge clk)
    if (!both_up)
      credits <= '0;
    else
      credits <= credits + 5'(fill_credit) - 5'(fill_valid);

  always_comb begin
    memory_down_hold: assume (!fill_peer_up || down_run == 4'd0 || down_run >= 4'(DOWN_MIN));
    memory_spend: assume (!fill_valid || (both_up && (credits != 5'd0 || fill_credit)));
  end

  // The register block keeps FILL_DEPTH at 8 or below.
  always_comb
    depth_range: assume (fill_depth <= 4'd8);

  // PROPERTY
  always_comb
    if (reset_seen && rst_n)
      fill_room: assert (!fill_push || fill_held < 4'd8);

  // CREDIT COUNT
  // Credits and beats on their way, and those the memory holds, are never more than the
  // receiver counts as outstanding. A credit is left out when the memory must still be down
  // as it arrives, since the memory then drops it.
  logic credit_dropped;
  logic credit_q_dropped;
  logic [5:0] tokens;                       // wide enough for every count

  assign credit_dropped = down_run != 4'd0 && down_run < 4'(DOWN_MIN);
  assign credit_q_dropped = down_run != 4'd0 && 5'(down_run) + 5'd1 < 5'(DOWN_MIN);
  assign tokens = 6'(fill_credit && !credit_dropped) + 6'(fill_credit_q && !credit_q_dropped)
                  + 6'(credits) + 6'(fill_valid_port) + 6'(fill_valid_q);

  // LEMMAS
  always_comb
    if (reset_seen) begin
      depth_max: assert (!fill_link_was || depth <= 4'd8);
      room_kept: assert (outstanding == 4'd0 || (fill_link_was && 5'(fill_held) + 5'(outstanding) <= 5'(depth)));
      tokens_owed: assert (!local_up || tokens <= 6'(outstanding));
    end

endmodule

bind harq_link fill_partner_check #(.DOWN_MIN(`FILL_DOWN_MIN)) u_fill_partner (.*);
