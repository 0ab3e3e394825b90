// Read buffers of the rate matcher, allocated and freed in issue order, with each run's record.
module harq_tx_pool
  import harq_pkg::*;
#(
  parameter int ENTRIES = 28,             // even, so the head and the entry behind it differ in parity
  parameter int META_W = 20,
  localparam int INDEX_W = $clog2(ENTRIES)
) (
  input logic clk,
  input logic rst_n,

  // ALLOCATION
  input logic [1:0] allocate,             // entries taken this cycle, at most 2
  input logic [1:0][META_W-1:0] allocate_meta,
  output logic [1:0] space,               // room for one entry, and for two
  output logic [INDEX_W-1:0] tail,
  output logic [INDEX_W-1:0] tail_next,   // the entry after the tail

  // RESPONSES
  input logic [SLICES-1:0] rsp_valid,
  input logic [SLICES-1:0][TAG_W-1:0] rsp_tag,
  input logic [SLICES-1:0][WORD_W-1:0] rsp_data,

  // OLDEST TWO ENTRIES
  input logic [1:0] release_count,        // entries freed from the head this cycle
  output logic [1:0] head_valid,          // the oldest, and the one behind it
  output logic [1:0] head_filled,
  output logic [1:0][META_W-1:0] head_meta,
  output logic [3:0][META_W-1:0] line,   // the records of the four oldest entries
  output logic head_odd,                  // the oldest entry's index is odd
  output logic [1:0][WORD_W-1:0] bank_data // the even entries' selected word, then the odd ones'
);

  logic [INDEX_W:0] count;
  logic [ENTRIES-1:0] head;               // one-hot
  logic [ENTRIES-1:0] head_second;
  logic [ENTRIES-1:0] head_third;
  logic [ENTRIES-1:0] head_fourth;
  logic [ENTRIES-1:0] filled;
  logic [ENTRIES-1:0][WORD_W-1:0] data;
  logic [ENTRIES-1:0][META_W-1:0] meta;

  function automatic logic [INDEX_W-1:0] wrap(logic [INDEX_W-1:0] index);
    return index == INDEX_W'(ENTRIES - 1) ? '0 : index + INDEX_W'(1);
  endfunction

  assign space[0] = count <= (INDEX_W + 1)'(ENTRIES - 1);
  assign space[1] = count <= (INDEX_W + 1)'(ENTRIES - 2);
  assign head_valid[0] = count != '0;
  assign head_valid[1] = count > (INDEX_W + 1)'(1);
  assign head_second = {head[ENTRIES-2:0], head[ENTRIES-1]};
  assign head_third = {head[ENTRIES-3:0], head[ENTRIES-1:ENTRIES-2]};
  assign head_fourth = {head[ENTRIES-4:0], head[ENTRIES-1:ENTRIES-3]};
  assign head_filled[0] = |(head & filled);
  assign head_filled[1] = |(head_second & filled);
  assign tail_next = wrap(tail);

  // ORDER
  // The count's five outcomes are summed from the register, and this cycle's allocation and
  // release only choose, since both decisions come late.
  logic [INDEX_W:0] count_next;

  always_comb
    case ({allocate, release_count})
      4'b0100, 4'b1001: count_next = count + (INDEX_W + 1)'(1);
      4'b1000: count_next = count + (INDEX_W + 1)'(2);
      4'b0001, 4'b0110: count_next = count - (INDEX_W + 1)'(1);
      4'b0010: count_next = count - (INDEX_W + 1)'(2);
      default: count_next = count;
    endcase

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      tail <= '0;
      head <= ENTRIES'(1);
      head_odd <= 1'b0;
    end else begin
      count <= count_next;
      if (allocate == 2'd1)
        tail <= tail_next;
      else if (allocate == 2'd2)
        tail <= wrap(tail_next);
      if (release_count == 2'd1) begin
        head <= head_second;
        head_odd <= !head_odd;
      end else if (release_count == 2'd2) begin
        head <= head_third;
      end
    end
  end

  // ENTRIES
  // The tail and the entry after it are of opposite index parity, so each half of the
  // entries takes its record from one of two sources.
  logic tail_odd;
  logic [1:0][META_W-1:0] parity_meta;

  assign tail_odd = tail[0];
  assign parity_meta[0] = tail_odd ? allocate_meta[1] : allocate_meta[0];
  assign parity_meta[1] = tail_odd ? allocate_meta[0] : allocate_meta[1];

  // Each entry's record and word have a clock gate of their own, as every bit of them is
  // written at once.
  // The test enable is tied low here and joined to scan_en at the floorplan, as for the
  // clock gates that synthesis infers.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic meta_clk;
    logic data_clk;
    logic [SLICES-1:0] hit;
    logic [WORD_W-1:0] word;
    logic first_here;
    logic second_here;

    assign first_here = allocate != '0 && tail == INDEX_W'(e);
    assign second_here = allocate == 2'd2 && tail_next == INDEX_W'(e);

    harq_clock_gate u_meta_gate (
      .clk,
      .enable(first_here || second_here),
      .scan_en(1'b0),
      .gated_clk(meta_clk)
    );

    logic [META_W-1:0] meta_held;
    logic [WORD_W-1:0] data_held;

    always_ff @(posedge meta_clk)
      meta_held <= parity_meta[e % 2];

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

  // OLDEST RECORDS
  // The two oldest records are held in registers of their own, read from the entries at the
  // head after this cycle's release, so that the extraction decision reads no mux. A record
  // allocated in this cycle reaches them a cycle later, long before its word can arrive.
  logic [1:0][META_W-1:0] near_meta;      // each half's record among the head and the entry behind it
  logic [1:0][META_W-1:0] far_meta;       // and among the two entries after those

  always_comb begin
    near_meta = '0;
    far_meta = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      near_meta[e % 2] = near_meta[e % 2] | ((head[e] || head_second[e]) ? meta[e] : '0);
      far_meta[e % 2] = far_meta[e % 2] | ((head_third[e] || head_fourth[e]) ? meta[e] : '0);
    end
  end

  assign line[0] = head_odd ? near_meta[1] : near_meta[0];
  assign line[1] = head_odd ? near_meta[0] : near_meta[1];
  assign line[2] = head_odd ? far_meta[1] : far_meta[0];
  assign line[3] = head_odd ? far_meta[0] : far_meta[1];

  always_ff @(posedge clk) begin
    head_meta[0] <= line[release_count];
    head_meta[1] <= line[release_count + 2'd1];
  end

  // The records of the filled oldest entries are current.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(head_valid[0] && head_filled[0] && head_meta[0] != line[0]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(head_valid[1] && head_filled[1] && head_meta[1] != line[1]));

  // FILLED FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if ((release_count != '0 && head[e]) || (release_count == 2'd2 && head_second[e]))
          filled[e] <= 1'b0;
        for (int s = 0; s < SLICES; s++)
          if (rsp_valid[s] && rsp_tag[s] == TAG_W'(e))
            filled[e] <= 1'b1;
      end
    end
  end

  // OLDEST WORDS
  // The head and the entry behind it are of opposite index parity, so each half of the
  // entries gives one word, and the caller picks the halves.
  always_comb begin
    bank_data = '0;
    for (int e = 0; e < ENTRIES; e++)
      bank_data[e % 2] = bank_data[e % 2] | ((head[e] || head_second[e]) ? data[e] : '0);
  end

endmodule
