// Rate matcher: reads a stored transmit codeblock row by row and sends the interleaved bits.
module harq_tx_match
  import harq_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // JOBS
  input tx_job_t tx_job,
  input logic tx_job_valid,
  output logic tx_job_ready,

  // SLICE READS
  output logic [SLICES-1:0] tr_valid,
  input logic [SLICES-1:0] tr_ready,
  output logic [SLICES-1:0][ADDR_W-1:0] tr_addr,
  output logic [SLICES-1:0][TAG_W-1:0] tr_tag,
  input logic [SLICES-1:0] tr_rsp_valid,
  input logic [SLICES-1:0][TAG_W-1:0] tr_rsp_tag,
  input logic [SLICES-1:0][WORD_W-1:0] tr_rsp_data,

  // MODULATOR STREAM
  output logic [WORD_W-1:0] mod_tdata,
  output logic mod_tvalid,
  input logic mod_tready,
  output logic mod_tlast,
  output logic [USER_W-1:0] mod_tuser,
  output logic tx_done
);

  localparam int ROW_COUNT = MAX_ROWS;
  localparam int POOL_ENTRIES = 12;        // per slice
  localparam int TOKENS = 5;               // beats between the fire decision and the modulator
  localparam int COMBOS = 12;
  localparam int COMBO_W = $clog2(COMBOS);
  localparam int CHUNK_W = 2 + 8 + 7 + TAG_W;
  localparam int BEATS_W = E_W - 7 + 1;
  localparam int ROW_W_IDX = $clog2(ROW_COUNT);

  // Most bits a row gives one beat (at the smallest Qm that has the row), ring lines,
  // and chunk queue depth, by row.
  function automatic int take_of(int r);
    case (r)
      0: return 128;
      1: return 64;
      2, 3: return 32;
      4, 5: return 22;
      6, 7: return 16;
      default: return 13;
    endcase
  endfunction

  function automatic int lines_of(int r);
    return r == 0 ? 8 : r < 4 ? 4 : 2;
  endfunction

  function automatic int depth_of(int r);
    case (r)
      0: return 32;
      1: return 16;
      2, 3, 4, 5: return 8;
      default: return 4;
    endcase
  endfunction

  function automatic int base_of(int r);
    int sum = 0;
    for (int q = 0; q < r; q++)
      sum += take_of(q);
    return sum;
  endfunction

  localparam int FLAT_W = base_of(ROW_COUNT);

  // Bits of row r in a beat whose first output bit belongs to row o.
  function automatic logic [7:0] share(int r, logic [QM_W-1:0] qm, logic [QM_W-1:0] o);
    logic [QM_W-1:0] first;
    case (qm)
      4'd1: return r < 1 ? 8'd128 : 8'd0;
      4'd2: return r < 2 ? 8'd64 : 8'd0;
      4'd4: return r < 4 ? 8'd32 : 8'd0;
      4'd8: return r < 8 ? 8'd16 : 8'd0;
      4'd6: begin
        first = QM_W'(r) >= o ? QM_W'(r) - o : QM_W'(r) + 4'd6 - o;
        return r < 6 ? (first < 4'd2 ? 8'd22 : 8'd21) : 8'd0;
      end
      default: begin
        first = QM_W'(r) >= o ? QM_W'(r) - o : QM_W'(r) + 4'd10 - o;
        return first < 4'd8 ? 8'd13 : 8'd12;
      end
    endcase
  endfunction

  function automatic logic [COMBO_W-1:0] combo_of(logic [QM_W-1:0] qm, logic [QM_W-2:0] half_offset);
    case (qm)
      4'd1: return 4'd0;
      4'd2: return 4'd1;
      4'd4: return 4'd2;
      4'd6: return 4'd3 + COMBO_W'(half_offset);
      4'd8: return 4'd6;
      default: return 4'd7 + COMBO_W'(half_offset);
    endcase
  endfunction

  function automatic logic [3:0] cap_of(logic [QM_W-1:0] qm);
    case (qm)
      4'd1: return 4'd12;
      4'd2: return 4'd6;
      4'd4: return 4'd3;
      4'd6: return 4'd2;
      default: return 4'd1;
    endcase
  endfunction

  function automatic logic [E_W-1:0] smaller(logic [E_W-1:0] bits, logic [7:0] beat_bits);
    return bits < E_W'(beat_bits) ? bits : E_W'(beat_bits);
  endfunction

  // SETUP
  tx_job_t setup_job;
  logic setup_valid;
  logic divide_done;
  logic [E_W-1:0] row_bits;
  logic take_job;
  logic fetch_busy;
  logic send_full;

  assign tx_job_ready = !setup_valid;
  assign take_job = setup_valid && divide_done && !fetch_busy && !send_full;

  // The next job's cursors load in the cycle in which the last one issues its final
  // chunk, so that a single cursor at Qm 1 issues a read every cycle across jobs.

  always_ff @(posedge clk) begin
    if (tx_job_valid && tx_job_ready)
      setup_job <= tx_job;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      setup_valid <= 1'b0;
    else if (tx_job_valid && tx_job_ready)
      setup_valid <= 1'b1;
    else if (take_job)
      setup_valid <= 1'b0;
  end

  harq_tx_divide u_divide (
    .clk,
    .rst_n,
    .start(tx_job_valid && tx_job_ready),
    .dividend(tx_job.e),
    .divisor(tx_job.qm),
    .done(divide_done),
    .quotient(row_bits)
  );

  // FETCH JOB
  logic load_rows;
  logic [ROW_W-1:0] fetch_base;
  logic [POS_W-1:0] fetch_fe;
  logic [POS_W-1:0] fetch_fs_last;
  logic [POS_W-1:0] fetch_ncb_last;
  logic [3:0] fetch_cap;
  logic [1:0] fetch_gen;

  assign load_rows = take_job && !setup_job.discard;

  always_ff @(posedge clk) begin
    if (load_rows) begin
      fetch_base <= setup_job.base;
      fetch_fe <= setup_job.fe;
      fetch_fs_last <= setup_job.fs - POS_W'(1);
      fetch_ncb_last <= setup_job.ncb - POS_W'(1);
      fetch_cap <= cap_of(setup_job.qm);
    end
  end

  // Chunks carry the generation of the job they were fetched for, so that only the
  // fetching job's own entries count against its per-slice shares.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_gen <= '0;
    else if (load_rows)
      fetch_gen <= fetch_gen + 2'd1;
  end

  // CURSORS
  logic [ROW_COUNT-1:0] active;
  logic [ROW_COUNT-1:0][7:0] cursor_word;
  logic [ROW_COUNT-1:0][6:0] cursor_lo;
  logic [ROW_COUNT-1:0][7:0] cursor_len;
  logic [ROW_COUNT-1:0] cursor_final;
  logic [ROW_COUNT-1:0] grant;

  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_cursor
    logic [POS_W-1:0] start;
    logic [POS_W-1:0] row_start;

    assign row_start = setup_job.row_start[POS_W*r +: POS_W];
    assign start = (row_start >= setup_job.fs && row_start < setup_job.fe) ? setup_job.fe : row_start;

    harq_tx_cursor u_cursor (
      .clk,
      .rst_n,
      .load(load_rows),
      .load_pos(start),
      .load_low(start < setup_job.fs),
      .load_bits(QM_W'(r) < setup_job.qm ? row_bits : '0),
      .fe(fetch_fe),
      .fs_last(fetch_fs_last),
      .ncb_last(fetch_ncb_last),
      .grant(grant[r]),
      .active(active[r]),
      .word(cursor_word[r]),
      .lo(cursor_lo[r]),
      .len(cursor_len[r]),
      .final_chunk(cursor_final[r])
    );
  end

  assign fetch_busy = |(active & ~(grant & cursor_final));

  // READ ISSUE
  logic [SLICES-1:0] pool_free;
  logic [SLICES-1:0][3:0] pool_free_index;
  logic [SLICES-1:0] allocate;
  logic [SLICES-1:0][ROW_W_IDX-1:0] granted_row;
  logic [ROW_COUNT-1:0] queue_full;
  logic [ROW_COUNT-1:0][SLICES-1:0][3:0] held;

  always_comb begin
    grant = '0;
    for (int s = 0; s < SLICES; s++) begin
      allocate[s] = 1'b0;
      granted_row[s] = '0;
      for (int r = ROW_COUNT - 1; r >= 0; r--)
        if (active[r] && cursor_word[r][1:0] == 2'(s) && !queue_full[r] && held[r][s] < fetch_cap) begin
          allocate[s] = 1'b1;
          granted_row[s] = ROW_W_IDX'(r);
        end
      allocate[s] = allocate[s] && pool_free[s] && (!tr_valid[s] || tr_ready[s]);
      if (allocate[s])
        grant[granted_row[s]] = 1'b1;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_issue
    always_ff @(posedge clk) begin
      if (!rst_n)
        tr_valid[s] <= 1'b0;
      else if (allocate[s])
        tr_valid[s] <= 1'b1;
      else if (tr_ready[s])
        tr_valid[s] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (allocate[s]) begin
        tr_addr[s] <= {fetch_base + ROW_W'(cursor_word[granted_row[s]][7:5]), cursor_word[granted_row[s]][4:2]};
        tr_tag[s] <= {2'(s), pool_free_index[s]};
      end
    end
  end

  // POOL
  logic [2**TAG_W-1:0] filled;
  logic [1:0] pool_read;
  logic [1:0][TAG_W-1:0] pool_read_tag;
  logic [1:0][WORD_W-1:0] pool_read_data;

  harq_tx_pool #(
    .ENTRIES(POOL_ENTRIES),
    .READERS(2)
  ) u_pool (
    .clk,
    .rst_n,
    .allocate,
    .free(pool_free),
    .free_index(pool_free_index),
    .rsp_valid(tr_rsp_valid),
    .rsp_tag(tr_rsp_tag),
    .rsp_data(tr_rsp_data),
    .filled,
    .read(pool_read),
    .read_tag(pool_read_tag),
    .read_data(pool_read_data)
  );

  // CHUNK QUEUES
  // Each row's chunks leave in the order they were issued, whatever the order of the
  // responses.
  logic [ROW_COUNT-1:0] chunk_valid;
  logic [ROW_COUNT-1:0][CHUNK_W-1:0] chunk;
  logic [ROW_COUNT-1:0] chunk_pop;
  logic [ROW_COUNT-1:0][1:0] chunk_gen;
  logic [ROW_COUNT-1:0][7:0] chunk_len;
  logic [ROW_COUNT-1:0][6:0] chunk_lo;
  logic [ROW_COUNT-1:0][TAG_W-1:0] chunk_tag;

  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_queue
    logic [1:0] slice;

    assign slice = cursor_word[r][1:0];

    harq_tx_queue #(
      .WIDTH(CHUNK_W),
      .DEPTH(depth_of(r))
    ) u_queue (
      .clk,
      .rst_n,
      .push(grant[r]),
      .push_data({fetch_gen, cursor_len[r], cursor_lo[r], slice, pool_free_index[slice]}),
      .pop(chunk_pop[r]),
      .head_valid(chunk_valid[r]),
      .head(chunk[r]),
      .full(queue_full[r])
    );

    assign {chunk_gen[r], chunk_len[r], chunk_lo[r], chunk_tag[r]} = chunk[r];

    for (genvar s = 0; s < SLICES; s++) begin : g_held
      always_ff @(posedge clk) begin
        if (!rst_n || load_rows)
          held[r][s] <= '0;
        else
          held[r][s] <= held[r][s] + 4'(grant[r] && slice == 2'(s))
                        - 4'(chunk_pop[r] && chunk_gen[r] == fetch_gen && chunk_tag[r][5:4] == 2'(s));
      end
    end
  end

  // EXTRACTORS
  // Extractor x moves the chunks of rows x, x + 2, ... from the pool into their rings:
  // select (reserving ring space), read and rotate, write.
  logic [ROW_COUNT-1:0][10:0] reserved;
  logic [ROW_COUNT-1:0][10:0] present;
  logic [ROW_COUNT-1:0][9:0] write_pos;
  logic [ROW_COUNT-1:0] extract_ready;
  logic [1:0] select_valid;
  logic [1:0][ROW_W_IDX-1:0] select_row;
  logic [1:0] pick_valid;
  logic [1:0][ROW_W_IDX-1:0] pick_row;
  logic [1:0][6:0] pick_lo;
  logic [1:0][7:0] pick_len;
  logic [1:0][9:0] pick_pos;
  logic [1:0] land_valid;
  logic [1:0][ROW_W_IDX-1:0] land_row;
  logic [1:0][9:0] land_pos;
  logic [1:0][7:0] land_len;
  logic [1:0][WORD_W-1:0] land_data;
  logic [1:0][127:0] land_first;
  logic [1:0][127:0] land_second;

  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_ready
    assign extract_ready[r] = chunk_valid[r] && filled[chunk_tag[r]]
                              && {1'b0, reserved[r]} + {4'b0, chunk_len[r]} <= 12'(128 * lines_of(r));
  end

  // Round-robin from the row after the last one served, so that rows with deep rings
  // cannot hold off a row that is about to run dry.
  localparam int SHARE = ROW_COUNT / 2;
  logic [1:0][$clog2(SHARE)-1:0] last_served;

  always_comb begin
    chunk_pop = '0;
    for (int x = 0; x < 2; x++) begin
      select_valid[x] = 1'b0;
      select_row[x] = '0;
      for (int k = SHARE; k >= 1; k--) begin
        automatic int slot = (int'(last_served[x]) + k) % SHARE;
        if (extract_ready[2 * slot + x]) begin
          select_valid[x] = 1'b1;
          select_row[x] = ROW_W_IDX'(2 * slot + x);
        end
      end
      if (select_valid[x])
        chunk_pop[select_row[x]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_served <= '0;
    else
      for (int x = 0; x < 2; x++)
        if (select_valid[x])
          last_served[x] <= ($clog2(SHARE))'(select_row[x] >> 1);
  end

  for (genvar x = 0; x < 2; x++) begin : g_extract
    logic [6:0] rotation;
    logic [255:0] doubled;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0] rotated;                // the low half is the rotated word
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_valid[x] <= 1'b0;
        land_valid[x] <= 1'b0;
      end else begin
        pick_valid[x] <= select_valid[x];
        land_valid[x] <= pick_valid[x];
      end
    end

    always_ff @(posedge clk) begin
      if (select_valid[x]) begin
        pick_row[x] <= select_row[x];
        pool_read_tag[x] <= chunk_tag[select_row[x]];
        pick_lo[x] <= chunk_lo[select_row[x]];
        pick_len[x] <= chunk_len[select_row[x]];
        pick_pos[x] <= write_pos[select_row[x]];
      end
    end

    // Bit lo of the word goes to the ring offset of the write position.
    assign pool_read[x] = pick_valid[x];
    assign rotation = pick_pos[x][6:0] - pick_lo[x];
    assign doubled = {pool_read_data[x], pool_read_data[x]};
    assign rotated = doubled >> (7'd0 - rotation);

    always_ff @(posedge clk) begin
      if (pick_valid[x]) begin
        land_row[x] <= pick_row[x];
        land_pos[x] <= pick_pos[x];
        land_len[x] <= pick_len[x];
        land_data[x] <= rotated[WORD_W-1:0];
      end
    end

    // A chunk covers offsets from its position up to its end, running into the next
    // line when the end passes 128; all rings of the extractor share these masks.
    logic [8:0] land_end;
    logic [127:0] from_start;
    logic [127:0] below_end;

    assign land_end = {2'b0, land_pos[x][6:0]} + {1'b0, land_len[x]};
    assign from_start = ~((128'd1 << land_pos[x][6:0]) - 128'd1);
    assign below_end = land_end[8:7] != 2'd0 ? '1 : (128'd1 << land_end[6:0]) - 128'd1;
    assign land_first[x] = from_start & below_end;
    assign land_second[x] = land_end[8:7] != 2'd0 ? (128'd1 << land_end[6:0]) - 128'd1 : '0;
  end

  // SEND QUEUE
  typedef struct packed {
    logic [CB_W-1:0] cb;
    logic discard;
    logic [QM_W-1:0] qm;
    logic [E_W-1:0] bits;
    logic [BEATS_W-1:0] beats;
  } send_t;

  send_t [3:0] send_store;
  logic [1:0] send_head;
  logic [2:0] send_count;
  send_t head_job;
  send_t next_job;
  logic send_pop;

  assign send_full = send_count == 3'd4;
  assign head_job = send_store[send_head];
  assign next_job = send_store[send_head + 2'd1];

  always_ff @(posedge clk) begin
    if (take_job)
      send_store[send_head + send_count[1:0]] <= '{
        cb: setup_job.cb,
        discard: setup_job.discard,
        qm: setup_job.qm,
        bits: row_bits,
        beats: BEATS_W'(setup_job.e[E_W-1:7]) + BEATS_W'(setup_job.e[6:0] != '0)
      };
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_head <= '0;
      send_count <= '0;
    end else begin
      send_head <= send_head + 2'(send_pop);
      send_count <= send_count + 3'(take_job) - 3'(send_pop);
    end
  end

  // BEAT CONTROL
  logic loaded;
  logic [CB_W-1:0] beat_cb;
  logic [QM_W-1:0] beat_qm;
  logic [QM_W-1:0] beat_offset;
  logic [QM_W-1:0] next_offset;
  logic [BEATS_W-1:0] beats_left;
  logic beat_first;
  logic [ROW_COUNT-1:0][E_W-1:0] remaining;
  logic [ROW_COUNT-1:0][7:0] take;
  logic [ROW_COUNT-1:0] enough;
  logic [$clog2(TOKENS+1)-1:0] tokens;
  logic fire;
  logic last_beat;
  logic discard_done;
  logic accept;
  send_t candidate;
  logic candidate_valid;
  logic load_beat;

  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_enough
    assign enough[r] = present[r] >= {3'b0, take[r]};
  end

  assign fire = loaded && tokens < ($clog2(TOKENS+1))'(TOKENS) && &enough;
  assign last_beat = beats_left == BEATS_W'(1);
  assign discard_done = !loaded && send_count != '0 && head_job.discard && tokens == '0;
  assign send_pop = (fire && last_beat) || discard_done;
  assign candidate = (fire && last_beat) ? next_job : head_job;
  assign candidate_valid = (fire && last_beat) ? send_count >= 3'd2 : (!loaded && send_count != '0);
  assign load_beat = candidate_valid && !candidate.discard;

  always_comb
    case (beat_qm)
      4'd6: next_offset = beat_offset >= 4'd4 ? beat_offset - 4'd4 : beat_offset + 4'd2;
      4'd10: next_offset = beat_offset >= 4'd2 ? beat_offset - 4'd2 : beat_offset + 4'd8;
      default: next_offset = '0;
    endcase

  always_ff @(posedge clk) begin
    if (!rst_n)
      loaded <= 1'b0;
    else if (load_beat)
      loaded <= 1'b1;
    else if (fire && last_beat)
      loaded <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      beat_cb <= candidate.cb;
      beat_qm <= candidate.qm;
      beat_offset <= '0;
      beats_left <= candidate.beats;
      beat_first <= 1'b1;
      for (int r = 0; r < ROW_COUNT; r++) begin
        remaining[r] <= QM_W'(r) < candidate.qm ? candidate.bits : '0;
        take[r] <= QM_W'(r) < candidate.qm ? 8'(smaller(candidate.bits, share(r, candidate.qm, '0))) : 8'd0;
      end
    end else if (fire) begin
      beat_offset <= next_offset;
      beats_left <= beats_left - BEATS_W'(1);
      beat_first <= 1'b0;
      for (int r = 0; r < ROW_COUNT; r++) begin
        remaining[r] <= remaining[r] - E_W'(take[r]);
        take[r] <= 8'(smaller(remaining[r] - E_W'(take[r]), share(r, beat_qm, next_offset)));
      end
    end
  end

  // RING COUNTERS
  // Space is reserved when a chunk is selected and returned when a beat fires; bits
  // count as present from the cycle after they are written.
  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_count
    localparam int X = r % 2;
    localparam logic [9:0] MASK = 10'(128 * lines_of(r) - 1);
    logic [7:0] reserve;
    logic [7:0] arrive;
    logic [7:0] leave;

    assign reserve = select_valid[X] && select_row[X] == ROW_W_IDX'(r) ? chunk_len[r] : 8'd0;
    assign arrive = land_valid[X] && land_row[X] == ROW_W_IDX'(r) ? land_len[X] : 8'd0;
    assign leave = fire ? take[r] : 8'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved[r] <= '0;
        present[r] <= '0;
        write_pos[r] <= '0;
      end else begin
        reserved[r] <= reserved[r] + 11'(reserve) - 11'(leave);
        present[r] <= present[r] + 11'(arrive) - 11'(leave);
        write_pos[r] <= (write_pos[r] + 10'(reserve)) & MASK;
      end
    end
  end

  // RINGS
  logic [ROW_COUNT-1:0][9:0] read_pos;
  logic [FLAT_W-1:0] row_bits_flat;

  for (genvar r = 0; r < ROW_COUNT; r++) begin : g_ring
    localparam int X = r % 2;
    localparam int POS_BITS = 7 + $clog2(lines_of(r));
    localparam logic [9:0] MASK = 10'(128 * lines_of(r) - 1);

    always_ff @(posedge clk) begin
      if (!rst_n)
        read_pos[r] <= '0;
      else if (fire)
        read_pos[r] <= (read_pos[r] + 10'(take[r])) & MASK;
    end

    harq_tx_ring #(
      .LINES(lines_of(r)),
      .TAKE(take_of(r))
    ) u_ring (
      .clk,
      .write(land_valid[X] && land_row[X] == ROW_W_IDX'(r)),
      .write_line(land_pos[X][POS_BITS-1:7]),
      .first_mask(land_first[X]),
      .second_mask(land_second[X]),
      .write_data(land_data[X]),
      .read(fire),
      .read_pos(read_pos[r][POS_BITS-1:0]),
      .read_take(take[r]),
      .bits(row_bits_flat[base_of(r) +: take_of(r)])
    );
  end

  // BEAT PIPELINE
  logic read_valid;
  logic read_last;
  logic [USER_W-1:0] read_user;
  logic [COMBO_W-1:0] read_combo;
  logic place_valid;
  logic place_last;
  logic [USER_W-1:0] place_user;
  logic [COMBO_W-1:0] place_combo;
  logic [WORD_W-1:0] placed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      place_valid <= 1'b0;
    end else begin
      read_valid <= fire;
      place_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      read_last <= last_beat;
      read_user <= {beat_cb, beat_first};
      read_combo <= combo_of(beat_qm, beat_offset[QM_W-1:1]);
    end
    if (read_valid) begin
      place_last <= read_last;
      place_user <= read_user;
      place_combo <= read_combo;
    end
  end

  harq_tx_interleave #(
    .ROWS(ROW_COUNT),
    .FLAT_W(FLAT_W),
    .COMBOS(COMBOS),
    .ROW_BASE('{base_of(0), base_of(1), base_of(2), base_of(3), base_of(4),
                base_of(5), base_of(6), base_of(7), base_of(8), base_of(9)})
  ) u_interleave (
    .combo(place_combo),
    .rows(row_bits_flat),
    .beat(placed)
  );

  // OUTPUT
  // Beats are fired only against free tokens, so the queue never overflows and the
  // modulator's ready reaches no register but the output stage.
  logic out_full;

  harq_tx_queue #(
    .WIDTH(1 + USER_W + WORD_W),
    .DEPTH(TOKENS - 1)
  ) u_output (
    .clk,
    .rst_n,
    .push(place_valid),
    .push_data({place_last, place_user, placed}),
    .pop(mod_tvalid && mod_tready),
    .head_valid(mod_tvalid),
    .head({mod_tlast, mod_tuser, mod_tdata}),
    .full(out_full)
  );

  assign accept = mod_tvalid && mod_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= '0;
      tx_done <= 1'b0;
    end else begin
      tokens <= tokens + ($clog2(TOKENS+1))'(fire) - ($clog2(TOKENS+1))'(accept);
      tx_done <= (accept && mod_tlast) || discard_done;
    end
  end

  // Tokens bound the queue; a push into a full queue would lose a beat.
  assert property (@(posedge clk) disable iff (!rst_n) !(place_valid && out_full && !accept));

endmodule
