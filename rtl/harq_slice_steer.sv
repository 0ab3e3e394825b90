// Input queue of one slice port and its steering register to the banks.
module harq_slice_steer
  import harq_pkg::BANK_W, harq_pkg::PORT_CREDITS;
#(
  parameter int WIDTH = 8,
  parameter int BANKS = 8,
  parameter int STEER_W = WIDTH,            // low bits of an entry that go on to a bank
  parameter int HEAD_W = 0,                // top bits of an entry that steering decides on
  parameter int BANK_DEPTH = 2,            // entries of each bank's queue for this port
  localparam int ROOM_W = $clog2(BANK_DEPTH + 1)
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic push,
  input logic [BANK_W-1:0] push_bank,
  input logic [WIDTH-1:0] push_data,

  output logic [WIDTH-1:0] head_data,
  input logic head_broadcast,              // head goes to every bank outside the queues
  output logic take,                       // head handed on in this cycle

  output logic credit,
  output logic [BANKS-1:0] steer_valid,
  output logic [STEER_W-1:0] steer_data,
  input logic [BANKS-1:0] bank_pop
);

  // INPUT QUEUE
  logic [$clog2(PORT_CREDITS + 1)-1:0] queued;
  logic [BANK_W-1:0] head_bank;

  harq_slice_fifo #(.WIDTH(BANK_W + WIDTH), .DEPTH(PORT_CREDITS), .FAST_W(BANK_W + HEAD_W)) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data({push_bank, push_data}),
    .pop(take),
    .count(queued),
    .head({head_bank, head_data})
  );

  // BANK ROOM
  // One counter a bank tracks the free entries of its queue. An entry comes back one cycle
  // after the bank pops it, so the bank queue depth covers a four-cycle loop.
  logic [BANKS-1:0] target;
  logic [BANKS-1:0] room_left;
  logic [BANKS-1:0][ROOM_W-1:0] room;

  assign target = BANKS'(1) << head_bank;

  for (genvar b = 0; b < BANKS; b++) begin : g_room
    assign room_left[b] = room[b] != '0;

    logic handed;

    assign handed = take && target[b] && !head_broadcast;

    always_ff @(posedge clk) begin
      if (!rst_n)
        room[b] <= ROOM_W'(BANK_DEPTH);
      else if (bank_pop[b] && !handed)
        room[b] <= room[b] + 1'b1;
      else if (handed && !bank_pop[b])
        room[b] <= room[b] - 1'b1;
    end
  end

  assign take = queued != '0 && (head_broadcast || (room_left & target) != '0);

  // STEERING REGISTER
  logic steer_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
      steer_valid <= '0;
    end else begin
      credit <= take;
      steer_valid <= take && !head_broadcast ? target : '0;
    end
  end

  harq_clock_gate u_steer_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(steer_clk)
  );

  always_ff @(posedge steer_clk)
    steer_data <= head_data[STEER_W-1:0];

  // CHECKS
`ifndef SYNTHESIS
  // A two-state simulation can start with the reset read as released and the state at
  // random, so the checks wait until a reset has been seen.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n == 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  a_bank_exists: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) queued != '0 && !head_broadcast |-> target != '0);
`endif

endmodule
