// Shared read buffers of the rate matcher, one partition per slice, with tag allocation.
module harq_tx_pool
  import harq_pkg::*;
#(
  parameter int ENTRIES = 12,             // entries per slice, at most 16
  parameter int READERS = 2
) (
  input logic clk,
  input logic rst_n,

  // ALLOCATION
  input logic [SLICES-1:0] allocate,
  output logic [SLICES-1:0] free,
  output logic [SLICES-1:0][3:0] free_index,

  // RESPONSES
  input logic [SLICES-1:0] rsp_valid,
  input logic [SLICES-1:0][TAG_W-1:0] rsp_tag,
  input logic [SLICES-1:0][WORD_W-1:0] rsp_data,
  output logic [2**TAG_W-1:0] filled,      // by tag {slice, index}

  // READS, EACH FREEING ITS ENTRY
  input logic [READERS-1:0] read,
  input logic [READERS-1:0][TAG_W-1:0] read_tag,
  output logic [READERS-1:0][WORD_W-1:0] read_data
);

  logic [SLICES-1:0] landed;
  logic [SLICES-1:0][3:0] landed_index;
  logic [SLICES-1:0][WORD_W-1:0] landed_data;
  logic [SLICES-1:0][ENTRIES-1:0] busy;
  logic [SLICES-1:0][ENTRIES-1:0] ready_data;
  logic [SLICES-1:0][ENTRIES-1:0][WORD_W-1:0] data;

  // RESPONSE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      landed <= '0;
    else
      landed <= rsp_valid;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++)
      if (rsp_valid[s]) begin
        landed_index[s] <= rsp_tag[s][3:0];
        landed_data[s] <= rsp_data[s];
      end
  end

  // FIRST FREE ENTRY
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      free[s] = 1'b0;
      free_index[s] = '0;
      for (int i = ENTRIES - 1; i >= 0; i--)
        if (!busy[s][i]) begin
          free[s] = 1'b1;
          free_index[s] = 4'(i);
        end
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      ready_data <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < ENTRIES; i++) begin
          if (allocate[s] && free_index[s] == 4'(i)) begin
            busy[s][i] <= 1'b1;
            ready_data[s][i] <= 1'b0;
          end else begin
            for (int r = 0; r < READERS; r++)
              if (read[r] && read_tag[r] == TAG_W'(16 * s + i))
                busy[s][i] <= 1'b0;
            if (landed[s] && landed_index[s] == 4'(i))
              ready_data[s][i] <= 1'b1;
          end
        end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < ENTRIES; i++)
        if (landed[s] && landed_index[s] == 4'(i))
          data[s][i] <= landed_data[s];
  end

  always_comb begin
    filled = '0;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < ENTRIES; i++)
        filled[16 * s + i] = ready_data[s][i];
  end

  // READ PORTS
  always_comb
    for (int r = 0; r < READERS; r++)
      read_data[r] = data[read_tag[r][5:4]][read_tag[r][3:0]];

endmodule
