// Word queue of one interleaver row: open word, closed words and their issue order.
module harq_rx_store
  import harq_pkg::*;
#(
  parameter int SOURCES = 1,
  parameter int DEPTH = 4,
  parameter int STAMP_W = 6
) (
  input  logic clk,
  input  logic rst_n,

  // allocation, one beat a cycle
  input  logic [SOURCES-1:0][3:0] piece_exists,               // A high, A low, B high, B low
  input  logic [SOURCES-1:0][3:0][RXWORDS_W-1:0] piece_word,
  input  logic [SOURCES-1:0] piece_merge,                     // A high goes on in the last entry
  input  logic row_active,                                    // the row places LLRs this beat
  input  logic last_here,                                     // and its last run lands here
  input  logic keep_open,                                     // that run goes on next beat
  input  logic end_job,
  input  logic advance,
  output logic fits,
  output logic closes,

  // write, the cycle after the allocation
  input  logic [SOURCES-1:0][LANES-1:0][ADDEND_W-1:0] run_data_a,
  input  logic [SOURCES-1:0][LANES-1:0][ADDEND_W-1:0] run_data_b,
  input  logic [SOURCES-1:0][4:0] lane_a,
  input  logic [SOURCES-1:0][4:0] lane_b,
  input  logic [ROW_W-1:0] write_base,
  input  logic [1:0] write_slot,
  input  logic write_ordered,
  input  logic [STAMP_W-1:0] write_stamp,

  // issue
  input  logic [STAMP_W-1:0] oldest,
  output logic head_ready,
  output logic head_ordered,
  output logic head_current,
  output logic [1:0] head_slice,
  output logic [SLICES-1:0] waiting_oldest,
  input  logic pop,
  output logic [CMB_W-1:0] pop_data,
  output logic [RXWORDS_W-1:0] pop_word,
  output logic [ROW_W-1:0] pop_base,
  output logic [1:0] pop_slot
);

  localparam int PIECES = SOURCES * 4;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ENTRIES
  logic [DEPTH-1:0][LANES-1:0][ADDEND_W-1:0] data;
  logic [DEPTH-1:0][RXWORDS_W-1:0] word;
  logic [DEPTH-1:0][ROW_W-1:0] base;
  logic [DEPTH-1:0][1:0] slot;
  logic [DEPTH-1:0][STAMP_W-1:0] stamp;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] closed;
  logic [DEPTH-1:0] ordered;

  logic [PTR_W-1:0] alloc_ptr;
  logic [PTR_W-1:0] head_ptr;
  logic [PTR_W-1:0] popped;
  logic [COUNT_BITS-1:0] count;
  logic open_valid;

  // ALLOCATION
  logic [PIECES-1:0] exists;
  logic [PIECES-1:0] fresh;
  logic [PIECES-1:0][PTR_W-1:0] target;
  logic [2:0] total;
  logic keep;
  logic stays_old;
  logic close_old;
  logic [PTR_W-1:0] last_ptr;
  logic [PTR_W-1:0] final_ptr;
  logic [DEPTH-1:0] alloc_now;
  logic [DEPTH-1:0] closed_now;
  logic [DEPTH-1:0][RXWORDS_W-1:0] word_now;

  always_comb begin
    total = '0;
    for (int p = 0; p < PIECES; p++) begin
      exists[p] = piece_exists[p / 4][p % 4];
      fresh[p] = exists[p] && !((p % 4 == 0) && piece_merge[p / 4]);
      target[p] = alloc_ptr + PTR_W'(total) - PTR_W'(fresh[p] ? 0 : 1);
      total = total + 3'(fresh[p]);
    end
  end

  assign fits = (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(total) <= (COUNT_BITS + 1)'(DEPTH);
  assign keep = last_here && keep_open && !end_job;
  assign stays_old = keep && (total == 0);
  assign close_old = open_valid && !stays_old && (end_job || row_active);
  assign last_ptr = alloc_ptr - 1'b1;
  assign final_ptr = alloc_ptr + PTR_W'(total) - 1'b1;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      alloc_now[e] = 1'b0;
      word_now[e] = '0;
      for (int p = 0; p < PIECES; p++) begin
        if (fresh[p] && target[p] == PTR_W'(e)) begin
          alloc_now[e] = 1'b1;
          word_now[e] = word_now[e] | piece_word[p / 4][p % 4];
        end
      end
      closed_now[e] = alloc_now[e] && !(keep && PTR_W'(e) == final_ptr);
    end
  end

  assign closes = close_old || (|closed_now);

  // WRITE CONTROL
  logic write_valid;
  logic [PIECES-1:0][DEPTH-1:0] hit;
  logic [DEPTH-1:0] alloc_q;
  logic [DEPTH-1:0] closed_q;
  logic [DEPTH-1:0] close_old_q;
  logic [DEPTH-1:0][RXWORDS_W-1:0] word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int p = 0; p < PIECES; p++) begin
        for (int e = 0; e < DEPTH; e++) begin
          hit[p][e] <= exists[p] && target[p] == PTR_W'(e);
        end
      end
      alloc_q <= alloc_now;
      closed_q <= closed_now;
      word_q <= word_now;
      for (int e = 0; e < DEPTH; e++) begin
        close_old_q[e] <= close_old && last_ptr == PTR_W'(e);
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      head_ptr <= '0;
      popped <= '0;
      count <= '0;
      open_valid <= 1'b0;
    end else begin
      count <= count + COUNT_BITS'(advance ? total : 3'd0) - COUNT_BITS'(pop);
      if (advance) begin
        alloc_ptr <= alloc_ptr + PTR_W'(total);
        open_valid <= row_active ? keep : (open_valid && !end_job);
      end
      if (pop) begin
        head_ptr <= head_ptr + 1'b1;
        popped <= head_ptr;
      end
    end
  end

  // DATA WRITE
  // Lanes of one run are disjoint from the lanes already in its entry, so runs are ORed in.
  logic [DEPTH-1:0] touched;
  logic [DEPTH-1:0][LANES-1:0][ADDEND_W-1:0] data_next;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      touched[e] = alloc_q[e];
      for (int p = 0; p < PIECES; p++) begin
        touched[e] = touched[e] | hit[p][e];
      end
      for (int m = 0; m < LANES; m++) begin
        data_next[e][m] = alloc_q[e] ? '0 : data[e][m];
        for (int j = 0; j < SOURCES; j++) begin
          if ((5'(m) >= lane_a[j]) ? hit[4 * j][e] : hit[4 * j + 1][e]) begin
            data_next[e][m] = data_next[e][m] | run_data_a[j][m];
          end
          if ((5'(m) >= lane_b[j]) ? hit[4 * j + 2][e] : hit[4 * j + 3][e]) begin
            data_next[e][m] = data_next[e][m] | run_data_b[j][m];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write_valid && touched[e]) begin
        data[e] <= data_next[e];
      end
      if (write_valid && alloc_q[e]) begin
        word[e] <= word_q[e];
        base[e] <= write_base;
        slot[e] <= write_slot;
        ordered[e] <= write_ordered;
      end
      if (write_valid && (closed_q[e] || close_old_q[e])) begin
        stamp[e] <= write_stamp;
      end
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      closed <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (write_valid && alloc_q[e]) begin
          valid[e] <= 1'b1;
          closed[e] <= closed_q[e];
        end else if (write_valid && close_old_q[e]) begin
          closed[e] <= 1'b1;
        end else if (pop && head_ptr == PTR_W'(e)) begin
          valid[e] <= 1'b0;
        end
      end
    end
  end

  // ISSUE
  always_comb begin
    head_ready = valid[head_ptr] && closed[head_ptr];
    head_ordered = ordered[head_ptr];
    head_current = stamp[head_ptr] == oldest;
    head_slice = word[head_ptr][1:0];
    waiting_oldest = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (valid[e] && closed[e] && ordered[e] && stamp[e] == oldest) begin
        waiting_oldest[word[e][1:0]] = 1'b1;
      end
    end
  end

  assign pop_data = data[popped];
  assign pop_word = word[popped];
  assign pop_base = base[popped];
  assign pop_slot = slot[popped];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!advance || fits);
      assert (!pop || head_ready);
    end
  end

endmodule
