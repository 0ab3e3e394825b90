// Read buffers of the rate matcher, allocated and freed in issue order, with each run's record.
module harq_tx_pool
  import harq_pkg::*;
#(
  parameter int ENTRIES = 28,
  parameter int META_W = 20,
  localparam int INDEX_W = $clog2(ENTRIES)
) (
  input logic clk,
  input logic rst_n,

  // ALLOCATION
  input logic allocate,
  input logic [META_W-1:0] allocate_meta,
  output logic space,
  output logic [INDEX_W-1:0] tail,

  // RESPONSES
  input logic [SLICES-1:0] rsp_valid,
  input logic [SLICES-1:0][TAG_W-1:0] rsp_tag,
  input logic [SLICES-1:0][WORD_W-1:0] rsp_data,

  // OLDEST ENTRY
  input logic release_head,
  output logic head_valid,
  output logic head_filled,
  output logic [META_W-1:0] head_meta,
  output logic [WORD_W-1:0] head_data
);

  logic [INDEX_W:0] count;
  logic [ENTRIES-1:0] head;               // one-hot
  logic [ENTRIES-1:0] filled;
  logic [ENTRIES-1:0][WORD_W-1:0] data;
  logic [ENTRIES-1:0] head_next;
  logic [ENTRIES-1:0][META_W-1:0] meta;
  logic [META_W-1:0] meta_next;

  assign space = count != (INDEX_W + 1)'(ENTRIES);
  assign head_valid = count != '0;
  assign head_filled = |(head & filled);
  assign head_next = {head[ENTRIES-2:0], head[ENTRIES-1]};

  // ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      tail <= '0;
      head <= ENTRIES'(1);
    end else begin
      count <= count + (INDEX_W + 1)'(allocate) - (INDEX_W + 1)'(release_head);
      if (allocate)
        tail <= tail == INDEX_W'(ENTRIES - 1) ? '0 : tail + INDEX_W'(1);
      if (release_head)
        head <= head_next;
    end
  end

  // ENTRIES
  // Each entry's record and word have a clock gate of their own, as every bit of them is
  // written at once.
  // The test enable is tied low here and joined to scan_en at the floorplan, as for the
  // clock gates that synthesis infers.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic meta_clk;
    logic data_clk;
    logic [SLICES-1:0] hit;
    logic [WORD_W-1:0] word;

    harq_clock_gate u_meta_gate (
      .clk,
      .enable(allocate && tail == INDEX_W'(e)),
      .scan_en(1'b0),
      .gated_clk(meta_clk)
    );

    logic [META_W-1:0] meta_held;
    logic [WORD_W-1:0] data_held;

    always_ff @(posedge meta_clk)
      meta_held <= allocate_meta;

    assign meta[e] = meta_held;

    always_comb begin
      word = '0;
      for (int s = 0; s < SLICES; s++) begin
        hit[s] = rsp_valid[s] && rsp_tag[s] == TAG_W'(e);
        word = word | (hit[s] ? rsp_data[s] : '0);
      end
    end

    harq_clock_gate u_data_gate (
      .clk,
      .enable(|hit),
      .scan_en(1'b0),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk)
      data_held <= word;

    assign data[e] = data_held;
  end

  // OLDEST RECORD
  // The oldest record is held in a register of its own, loaded from the entry behind it as
  // it leaves, so that the extraction decision reads no mux.
  always_comb begin
    meta_next = '0;
    for (int e = 0; e < ENTRIES; e++)
      meta_next = meta_next | (head_next[e] ? meta[e] : '0);
  end

  always_ff @(posedge clk) begin
    if (release_head)
      head_meta <= count == (INDEX_W + 1)'(1) ? allocate_meta : meta_next;
    else if (count == '0)
      head_meta <= allocate_meta;
  end

  // FILLED FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (release_head && head[e])
          filled[e] <= 1'b0;
        for (int s = 0; s < SLICES; s++)
          if (rsp_valid[s] && rsp_tag[s] == TAG_W'(e))
            filled[e] <= 1'b1;
      end
    end
  end

  // OLDEST WORD
  always_comb begin
    head_data = '0;
    for (int e = 0; e < ENTRIES; e++)
      head_data = head_data | (head[e] ? data[e] : '0);
  end

endmodule
