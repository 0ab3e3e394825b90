// Descriptor unit: in-flight table, ordering holds, parameter checks and engine jobs.
module harq_desc
  import harq_pkg::*;
(
  input logic clk,
  input logic rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input logic [127:0] desc_data,              // bits 127:68 are unused by every op
  /* verilator lint_on UNUSEDSIGNAL */
  input logic desc_valid,
  output logic desc_ready,

  output rx_job_t rx_job,
  output logic rx_job_valid,
  input logic rx_job_ready,
  input logic deliver_done,
  input logic [1:0] deliver_done_slot,
  input logic rx_skip,

  output txw_job_t txw_job,
  output logic txw_job_valid,
  input logic txw_job_ready,
  input logic txw_done,

  output tx_job_t tx_job,
  output logic tx_job_valid,
  input logic tx_job_ready,
  input logic tx_done,

  output link_job_t link_job,
  output logic link_job_valid,
  input logic link_job_ready,
  input logic link_done,
  input logic link_done_fill,
  input logic link_fill_ok,
  input logic [15:0] link_fill_len,
  input logic link_fill_cut,

  output logic [3:0] cl_valid,
  input logic [3:0] cl_ready,
  output logic [7:0] cl_row,
  output logic [7:0] cl_count,
  input logic [3:0] clear_done,

  output logic err_bad_desc,
  output logic err_invalid_cb,
  output logic [7:0] err_cb,
  output logic idle,
  output logic done_count_inc
);

  localparam int ENTRIES = 12;                  // 4 COMBINE, 4 TRANSMIT, 2 OPEN, 2 held on a hazard
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int BACKLOG = 3;                   // TRANSMIT jobs loaded that let a COMBINE start without a slot

  // Context entry, low word: {8'b0, rows, F, BG, Zc, Ncb, base, dir}
  // Context entry, high word: {46'b0, delivery length, state}
  localparam logic [1:0] CTX_FREE = 2'd0;
  localparam logic [1:0] CTX_OPEN = 2'd1;
  localparam logic [1:0] CTX_INVALID = 2'd2;

  typedef struct packed {
    logic [7:0] spare;
    logic [7:0] rows;
    logic [F_W-1:0] f;
    logic bg;
    logic [ZC_W-1:0] zc;
    logic [POS_W-1:0] ncb;
    logic [ROW_W-1:0] base;
    logic dir;
  } context_low_t;

  typedef struct packed {
    logic [45:0] spare;
    logic [LEN_W-1:0] deliver_len;
    logic [1:0] state;
  } context_high_t;

  // Entry kinds that keep issue order among themselves
  localparam logic [2:0] KIND_OTHER = 3'd0;
  localparam logic [2:0] KIND_COMBINE = 3'd1;
  localparam logic [2:0] KIND_TX_OPEN = 3'd2;
  localparam logic [2:0] KIND_TRANSMIT = 3'd3;
  localparam logic [2:0] KIND_SPILL = 3'd4;
  localparam logic [2:0] KIND_FILL = 3'd5;

  // ==========================================================================================
  // CONTEXT TABLE PORT
  // ==========================================================================================

  logic init_busy;
  logic [7:0] init_addr;

  logic request_fill;
  logic request_calc;
  logic request_fetch_write;
  logic request_fetch_read;
  logic request_insert_read;
  logic grant_fill;
  logic grant_calc;
  logic grant_fetch_write;
  logic grant_fetch_read;
  logic grant_insert_read;

  logic [7:0] fill_write_cb;
  logic fill_write_ok;                          // open, else invalid
  logic [LEN_W-1:0] fill_write_len;
  logic [7:0] calc_write_cb;
  logic [LEN_W-1:0] calc_write_len;
  logic [7:0] fetch_cb;
  logic [7:0] fetch_read_cb;                    // the picked entry's, or the fetched one's
  logic fetch_write_both;
  logic [7:0] insert_cb;

  // Fixed priority: reset fill, then writes that finish descriptors, then reads.
  assign grant_fill = !init_busy && request_fill;
  assign grant_calc = !init_busy && !request_fill && request_calc;
  assign grant_fetch_write = !init_busy && !request_fill && !request_calc && request_fetch_write;
  assign grant_fetch_read = !init_busy && !request_fill && !request_calc && !request_fetch_write
                          && request_fetch_read;
  assign grant_insert_read = !init_busy && !request_fill && !request_calc && !request_fetch_write
                           && !request_fetch_read && request_insert_read;

  logic port_read;
  logic port_write_low;
  logic port_write_high;
  logic [7:0] port_addr;
  logic [55:0] port_low;                        // context low word below its spare bits
  logic [LEN_W-1:0] port_len;
  logic [1:0] port_state;
  logic [127:0] context_data;

  always_ff @(posedge clk)
    if (!rst_n) begin
      port_read <= 1'b0;
      port_write_low <= 1'b0;
      port_write_high <= 1'b0;
    end else begin
      port_read <= grant_fetch_read || grant_insert_read;
      port_write_low <= grant_fetch_write && fetch_write_both;
      port_write_high <= init_busy || grant_fill || grant_calc || grant_fetch_write;
    end

  always_ff @(posedge clk) begin
    if (init_busy)
      port_addr <= init_addr;
    else if (grant_fill)
      port_addr <= fill_write_cb;
    else if (grant_calc)
      port_addr <= calc_write_cb;
    else if (grant_fetch_write)
      port_addr <= fetch_cb;
    else if (grant_fetch_read)
      port_addr <= fetch_read_cb;
    else
      port_addr <= insert_cb;

    if (init_busy) begin
      port_len <= '0;
      port_state <= CTX_FREE;
    end else if (grant_fill) begin
      port_len <= fill_write_len;
      port_state <= fill_write_ok ? CTX_OPEN : CTX_INVALID;
    end else if (grant_calc) begin
      port_len <= calc_write_len;
      port_state <= CTX_OPEN;
    end else begin
      port_low <= fetch_low[55:0];
      port_len <= '0;
      port_state <= fetch_op == OP_OPEN ? CTX_OPEN : CTX_FREE;
    end
  end

  harq_context u_context (
    .clk(clk),
    .read(port_read),
    .write_low(port_write_low),
    .write_high(port_write_high),
    .addr(port_addr),
    .write_data({46'b0, port_len, port_state, 8'b0, port_low}),
    .read_data(context_data)
  );

  // Every codeblock starts free: the high words are written with zeros after a reset.
  always_ff @(posedge clk)
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_addr <= '0;
    end else if (init_busy) begin
      init_addr <= init_addr + 1'b1;
      if (init_addr == 8'hff)
        init_busy <= 1'b0;
    end

  // ==========================================================================================
  // TABLE
  // ==========================================================================================

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_started;
  logic [ENTRIES-1:0] entry_bad;
  logic [ENTRIES-1:0] entry_latest;             // youngest valid OPEN of its codeblock
  logic [ENTRIES-1:0][3:0] entry_op;
  logic [ENTRIES-1:0][7:0] entry_cb;
  logic [ENTRIES-1:0][7:0] entry_first;
  logic [ENTRIES-1:0][7:0] entry_rows;
  logic [ENTRIES-1:0][39:0] entry_payload;      // OPEN: F, BG, Zc, Ncb and dir; else RV, E and Qm
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_depend;
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_order;

  logic [ENTRIES-1:0] finish;                   // entries that end this cycle
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] start;
  logic [ENTRIES-1:0] begun;                    // the started entry, a cycle after its start

  // ==========================================================================================
  // INSERTION
  // ==========================================================================================

  typedef enum logic [3:0] {
    INSERT_IDLE,
    INSERT_CHECK,
    INSERT_SIZE,
    INSERT_FIT,
    INSERT_ROWS,
    INSERT_READ,
    INSERT_WAIT,
    INSERT_DATA,
    INSERT_WRITE
  } insert_state_t;

  insert_state_t insert_state;
  logic [67:0] desc;
  logic insert_stale;
  logic [1:0] insert_wait;
  logic insert_drop;                            // unknown op: rejected at once

  logic [3:0] desc_op;
  logic desc_dir;
  logic [ROW_W-1:0] desc_base;
  logic [POS_W-1:0] desc_ncb;
  logic [ZC_W-1:0] desc_zc;
  logic desc_bg;
  logic [F_W-1:0] desc_f;

  assign desc_op = desc[3:0];
  assign insert_cb = desc[11:4];
  assign desc_dir = desc[12];
  assign desc_base = desc[20:13];
  assign desc_ncb = desc[35:21];
  assign desc_zc = desc[44:36];
  assign desc_bg = desc[45];
  assign desc_f = desc[59:46];

  always_ff @(posedge clk)
    if (desc_valid && desc_ready)
      desc <= desc_data[67:0];

  // LIFTING SIZES
  // The lifting sizes are a 2^j with a in {2, 3, 5, 7, 9, 11, 13, 15}, up to 384.
  function automatic logic lifting_size(input logic [ZC_W-1:0] zc);
    logic [ZC_W-1:0] odd;
    odd = '0;
    for (int b = 0; b < ZC_W; b++)
      if (zc[b] && (zc & ((ZC_W'(1) << b) - 1'b1)) == '0)
        odd = zc >> b;
    lifting_size = zc >= 9'd2 && zc <= 9'd384 && odd <= 9'd15;
  endfunction

  // OPEN CHECK
  // FE is kept as FE + 64 and FE - 64, so that the bounds and the filler check below are
  // plain compares.
  logic [POS_W:0] check_fe_high;                // FE + 64
  logic [POS_W+1:0] check_fe_low;               // FE - 64, negative for small Zc
  logic [POS_W+1:0] check_max;
  logic check_zc;
  logic [POS_W:0] check_length;                 // Ncb - F, negative when F is too large
  logic [8:0] check_room;                       // rows from the base to the end of the store
  logic check_fs_ok;                            // FE - F at least 64
  logic [RXWORDS_W:0] check_words;
  logic check_fe_fits;                          // FE + 64 at most Ncb
  logic check_max_fits;                         // Ncb at most the largest for Zc and BG
  logic [8:0] check_rows;
  logic check_ok;

  always_ff @(posedge clk) begin
    if (insert_state == INSERT_CHECK) begin
      check_fe_high <= desc_bg ? ((POS_W+1)'(desc_zc) << 3) + (POS_W+1)'(64)
                               : ((POS_W+1)'(desc_zc) << 4) + ((POS_W+1)'(desc_zc) << 2) + (POS_W+1)'(64);
      check_fe_low <= desc_bg ? ((POS_W+2)'(desc_zc) << 3) - (POS_W+2)'(64)
                              : ((POS_W+2)'(desc_zc) << 4) + ((POS_W+2)'(desc_zc) << 2) - (POS_W+2)'(64);
      check_max <= desc_bg ? ((POS_W+2)'(desc_zc) << 5) + ((POS_W+2)'(desc_zc) << 4) + ((POS_W+2)'(desc_zc) << 1)
                           : ((POS_W+2)'(desc_zc) << 6) + ((POS_W+2)'(desc_zc) << 1);
      check_zc <= lifting_size(desc_zc);
      check_length <= (POS_W+1)'(desc_ncb) - (POS_W+1)'(desc_f);
      check_room <= 9'd256 - 9'(desc_base);
    end
    if (insert_state == INSERT_SIZE) begin
      check_fs_ok <= !check_fe_low[POS_W+1] && check_fe_low[POS_W:0] >= (POS_W+1)'(desc_f);
      check_words <= desc_dir ? (RXWORDS_W+1)'(({1'b0, desc_ncb} + 16'd127) >> 7)
                              : (RXWORDS_W+1)'((check_length + (POS_W+1)'(31)) >> 5);
      check_fe_fits <= check_fe_high <= (POS_W+1)'(desc_ncb);
      check_max_fits <= (POS_W+2)'(desc_ncb) <= check_max;
    end
    if (insert_state == INSERT_FIT) begin
      check_rows <= 9'((check_words + (RXWORDS_W+1)'(31)) >> 5);
      check_ok <= check_zc && !check_length[POS_W] && check_fe_fits && check_max_fits && check_fs_ok;
    end
  end

  logic check_fits;

  assign check_fits = check_rows <= check_room;

  // ROWS OF A NEW DESCRIPTOR
  // Those of the youngest valid OPEN of its codeblock in the table, else the context's.
  context_low_t read_low;
  /* verilator lint_off UNUSEDSIGNAL */
  context_high_t read_high;                     // spare bits are written as zeros
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] insert_first;
  logic [7:0] insert_rows;
  logic insert_bad;

  assign read_low = context_data[63:0];
  assign read_high = context_data[127:64];

  // At most one valid entry is the latest OPEN of a codeblock, so its rows are read through
  // an AND-OR.
  logic [ENTRIES-1:0] latest_match;
  logic [7:0] latest_first;
  logic [7:0] latest_rows;

  always_comb begin
    latest_first = '0;
    latest_rows = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      latest_match[j] = entry_valid[j] && entry_latest[j] && entry_cb[j] == insert_cb;
      latest_first = latest_first | (entry_first[j] & {8{latest_match[j]}});
      latest_rows = latest_rows | (entry_rows[j] & {8{latest_match[j]}});
    end
  end

  always_ff @(posedge clk)
    if (insert_state == INSERT_ROWS) begin
      insert_first <= desc_base;
      insert_rows <= check_rows[7:0];
      insert_bad <= !(check_ok && check_fits);
      if (!(check_ok && check_fits))
        insert_rows <= '0;
    end else if (insert_state == INSERT_DATA) begin
      insert_bad <= 1'b0;
      if (latest_match != '0) begin
        insert_first <= latest_first;
        insert_rows <= latest_rows;
      end else begin
        insert_first <= read_low.base;
        insert_rows <= read_high.state == CTX_FREE ? '0 : read_low.rows;
      end
    end

  // A context write to the same codeblock while the read is on its way makes it stale.
  logic context_write_hit;

  assign context_write_hit = (grant_fill && fill_write_cb == insert_cb)
                          || (grant_calc && calc_write_cb == insert_cb)
                          || (grant_fetch_write && fetch_cb == insert_cb);

  assign request_insert_read = insert_state == INSERT_READ;
  assign insert_drop = insert_state == INSERT_CHECK && (desc_op == 4'd0 || desc_op > OP_RELEASE);

  always_ff @(posedge clk)
    if (!rst_n) begin
      insert_state <= INSERT_IDLE;
      insert_stale <= 1'b0;
      insert_wait <= '0;
    end else
      case (insert_state)
        INSERT_IDLE:
          if (desc_valid && desc_ready)
            insert_state <= INSERT_CHECK;
        INSERT_CHECK:
          if (insert_drop)
            insert_state <= INSERT_IDLE;
          else if (desc_op == OP_OPEN)
            insert_state <= INSERT_SIZE;
          else
            insert_state <= INSERT_READ;
        INSERT_SIZE:
          insert_state <= INSERT_FIT;
        INSERT_FIT:
          insert_state <= INSERT_ROWS;
        INSERT_ROWS:
          insert_state <= INSERT_WRITE;
        INSERT_READ:
          if (grant_insert_read) begin
            insert_state <= INSERT_WAIT;
            insert_stale <= 1'b0;
            insert_wait <= 2'd2;
          end
        INSERT_WAIT: begin
          insert_stale <= insert_stale || context_write_hit;
          insert_wait <= insert_wait - 1'b1;
          if (insert_wait == 2'd1)
            insert_state <= INSERT_DATA;
        end
        INSERT_DATA:
          if (insert_stale || context_write_hit)
            insert_state <= INSERT_READ;
          else
            insert_state <= INSERT_WRITE;
        default:
          insert_state <= INSERT_IDLE;
      endcase

  // ALLOCATION
  logic [INDEX_W-1:0] free_index;

  always_comb begin
    free_index = '0;
    for (int j = ENTRIES - 1; j >= 0; j--)
      if (!entry_valid[j])
        free_index = INDEX_W'(j);
  end

  function automatic logic [2:0] kind_of(input logic [3:0] op, input logic dir);
    kind_of = KIND_OTHER;
    if (op == OP_COMBINE)
      kind_of = KIND_COMBINE;
    else if (op == OP_TRANSMIT)
      kind_of = KIND_TRANSMIT;
    else if (op == OP_OPEN && dir)
      kind_of = KIND_TX_OPEN;
    else if (op == OP_SPILL)
      kind_of = KIND_SPILL;
    else if (op == OP_FILL)
      kind_of = KIND_FILL;
  endfunction

  logic [2:0] insert_kind;
  logic insert_holds;                           // waits for every earlier user of its rows

  assign insert_kind = kind_of(desc_op, desc_dir);

  assign insert_holds = (desc_op == OP_OPEN && !insert_bad) || desc_op == OP_FILL;

  always_comb begin
    allocate = '0;
    if (insert_state == INSERT_WRITE)
      allocate[free_index] = 1'b1;
  end

  logic [ENTRIES-1:0] insert_depend;
  logic [ENTRIES-1:0] insert_order;

  // A TRANSMIT follows an earlier one of its codeblock in kind order alone, since neither
  // writes the store.
  logic insert_transmit;

  assign insert_transmit = desc_op == OP_TRANSMIT;

  always_comb
    for (int j = 0; j < ENTRIES; j++) begin
      insert_depend[j] = entry_valid[j]
                       && ((entry_cb[j] == insert_cb && !(insert_transmit && entry_op[j] == OP_TRANSMIT))
                           || (insert_holds && insert_rows != '0 && entry_rows[j] != '0
                               && 9'(entry_first[j]) + 9'(entry_rows[j]) > 9'(insert_first)
                               && 9'(insert_first) + 9'(insert_rows) > 9'(entry_first[j])));
      insert_order[j] = entry_valid[j] && insert_kind != KIND_OTHER
                      && kind_of(entry_op[j], entry_payload[j][0]) == insert_kind;
    end

  // An entry's fields are written whole as it is allocated, so each entry takes one clock
  // gate. The test enables are tied low here and joined to scan_en at the floorplan, as for
  // the clock gates that synthesis infers.
  logic [39:0] insert_payload;

  assign insert_payload = desc_op == OP_OPEN ? {desc_f, desc_bg, desc_zc, desc_ncb, desc_dir} : 40'(desc[35:12]);

  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    logic entry_clk;
    logic [3:0] op_held;
    logic [7:0] cb_held;
    logic bad_held;
    logic [7:0] first_held;
    logic [7:0] rows_held;
    logic [39:0] payload_held;

    harq_clock_gate u_gate (
      .clk,
      .enable(allocate[j]),
      .scan_en(1'b0),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      op_held <= desc_op;
      cb_held <= insert_cb;
      bad_held <= insert_bad;
      first_held <= insert_first;
      rows_held <= insert_rows;
      payload_held <= insert_payload;
    end

    assign entry_op[j] = op_held;
    assign entry_cb[j] = cb_held;
    assign entry_bad[j] = bad_held;
    assign entry_first[j] = first_held;
    assign entry_rows[j] = rows_held;
    assign entry_payload[j] = payload_held;
  end

  always_ff @(posedge clk)
    for (int j = 0; j < ENTRIES; j++) begin
      if (allocate[j]) begin
        entry_depend[j] <= insert_depend;
        entry_order[j] <= insert_order;
      end
      // A new entry is younger than every other, so nobody waits for it.
      for (int i = 0; i < ENTRIES; i++)
        if (allocate[j] && i != j) begin
          entry_depend[i][j] <= 1'b0;
          entry_order[i][j] <= 1'b0;
        end
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      entry_valid <= '0;
      entry_started <= '0;
      entry_latest <= '0;
    end else begin
      entry_valid <= (entry_valid & ~finish) | allocate;
      entry_started <= (entry_started | begun) & ~allocate;
      for (int j = 0; j < ENTRIES; j++) begin
        if (allocate[j])
          entry_latest[j] <= desc_op == OP_OPEN && !insert_bad;
        else if (allocate != '0 && desc_op == OP_OPEN && !insert_bad && entry_cb[j] == insert_cb)
          entry_latest[j] <= 1'b0;
      end
    end

  // ==========================================================================================
  // START SELECTION
  // ==========================================================================================

  typedef enum logic [3:0] {
    FETCH_IDLE,
    FETCH_LOAD,
    FETCH_READ,
    FETCH_WAIT,
    FETCH_DATA,
    FETCH_SIZE,
    FETCH_WORDS,
    FETCH_ACT,
    FETCH_WRITE,
    FETCH_CALC
  } fetch_state_t;

  fetch_state_t fetch_state;

  logic rx_out_busy;
  logic tx_out_busy;
  logic txw_out_busy;
  logic link_out_busy;
  logic clear_busy;
  logic combine_busy;                           // a COMBINE in the fetch or calculation
  logic transmit_busy;
  logic tx_backlog;                             // at least BACKLOG TRANSMIT jobs loaded, not ended
  logic [SLOTS-1:0] slot_busy;

  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] ready;

  assign waiting = entry_valid & ~entry_started;

  // Entry kinds as one-hot vectors, so that a start sets the busy flags without a select
  logic [ENTRIES-1:0] entry_is_combine;
  logic [ENTRIES-1:0] entry_is_transmit;
  logic [ENTRIES-1:0] entry_is_open;

  always_comb
    for (int j = 0; j < ENTRIES; j++) begin
      entry_is_combine[j] = entry_op[j] == OP_COMBINE;
      entry_is_transmit[j] = entry_op[j] == OP_TRANSMIT;
      entry_is_open[j] = entry_op[j] == OP_OPEN;
    end

  // Eligibility is registered, so an entry may start a cycle after nothing blocks it. Blocking
  // entries only ever go away and a start keeps the fetch busy for several cycles, so the
  // delay never lets a blocked entry start. The engines' busy flags apply as they stand.
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] unblocked;
  logic transmit_eligible;                      // some TRANSMIT is eligible

  always_comb
    for (int i = 0; i < ENTRIES; i++)
      unblocked[i] = waiting[i]
                  && (entry_depend[i] & entry_valid) == '0
                  && (entry_order[i] & waiting) == '0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      eligible <= '0;
      transmit_eligible <= 1'b0;
    end else begin
      eligible <= unblocked;
      transmit_eligible <= (unblocked & entry_is_transmit) != '0;
    end

  always_comb
    for (int i = 0; i < ENTRIES; i++) begin
      ready[i] = eligible[i];
      case (entry_op[i])
        // A COMBINE starts without a free combine slot only while no TRANSMIT is eligible, or
        // while the TRANSMIT job register is full and at least BACKLOG TRANSMIT jobs are
        // loaded and not yet ended, so that a calculation whose job would wait for a slot
        // never delays a TRANSMIT that the modulator is short of.
        OP_COMBINE: ready[i] = ready[i] && !rx_out_busy && !combine_busy
                               && (slot_busy != '1 || !transmit_eligible || (tx_out_busy && tx_backlog));
        OP_TRANSMIT: ready[i] = ready[i] && !tx_out_busy && !transmit_busy;
        OP_OPEN: ready[i] = ready[i] && (entry_payload[i][0] ? !txw_out_busy : !clear_busy);
        OP_SPILL,
        OP_FILL: ready[i] = ready[i] && !link_out_busy;
        default: ;
      endcase
    end

  // Round robin from the entry after the last one started
  logic [INDEX_W-1:0] turn;
  logic [ENTRIES-1:0] later;                    // entries from the turn on
  logic [INDEX_W-1:0] pick;
  logic pick_any;

  always_comb
    for (int k = 0; k < ENTRIES; k++)
      later[k] = INDEX_W'(k) >= turn;

  always_comb begin
    pick = '0;
    pick_any = 1'b0;
    for (int k = ENTRIES - 1; k >= 0; k--)
      if (ready[k]) begin
        pick = INDEX_W'(k);
        pick_any = 1'b1;
      end
    for (int k = ENTRIES - 1; k >= 0; k--)
      if (ready[k] && later[k])
        pick = INDEX_W'(k);
  end

  always_comb begin
    start = '0;
    if (fetch_state == FETCH_IDLE && pick_any)
      start[pick] = 1'b1;
  end

  // ==========================================================================================
  // FETCH AND EVALUATION
  // ==========================================================================================

  logic [INDEX_W-1:0] fetch_index;
  logic [3:0] fetch_op;
  logic fetch_bad;
  logic [23:0] fetch_payload;            // RV, E and Qm
  context_low_t fetch_low;
  logic [1:0] fetch_state_code;
  logic [LEN_W-1:0] fetch_len;
  logic [1:0] fetch_wait;

  logic [POS_W-1:0] fetch_fe;
  logic [POS_W-1:0] fetch_fs;
  logic [POS_W-1:0] fetch_length;
  logic [TXWORDS_W-1:0] fetch_tx_words;
  logic [RXWORDS_W-1:0] fetch_rx_words;

  logic [1:0] fetch_rv;
  logic [E_W-1:0] fetch_e;
  logic [QM_W-1:0] fetch_qm;

  assign fetch_rv = fetch_payload[1:0];
  assign fetch_e = fetch_payload[19:2];
  assign fetch_qm = fetch_payload[23:20];

  logic calc_busy;
  logic calc_start;
  logic calc_done;
  logic calc_bad;
  logic calc_rows_clear;
  logic calc_row_write;
  logic [3:0] calc_row;
  logic [POS_W-1:0] calc_position;
  logic [LEN_W-1:0] calc_len;

  logic open_state;
  logic invalid_state;
  logic free_state;

  assign open_state = fetch_state_code == CTX_OPEN;
  assign invalid_state = fetch_state_code == CTX_INVALID;
  assign free_state = !open_state && !invalid_state;

  logic fetch_rx_ok;
  logic fetch_tx_ok;

  assign fetch_rx_ok = open_state && !fetch_low.dir;
  assign fetch_tx_ok = open_state && fetch_low.dir;

  // PICKED ENTRY
  // The pick is registered one-hot and its entry read through an AND-OR in the next cycle,
  // which also asks for the context read.
  logic [ENTRIES-1:0] fetch_pick;
  logic [3:0] pick_op;
  logic [7:0] pick_cb;
  logic pick_bad;
  logic [7:0] pick_first;
  logic [7:0] pick_rows;
  logic [39:0] pick_payload;
  logic pick_open;

  // Both load in every idle cycle, which keeps the pick off their enables.
  always_ff @(posedge clk)
    if (fetch_state == FETCH_IDLE) begin
      fetch_pick <= start;
      fetch_index <= pick;
    end

  // The started flag, the turn and the busy flags follow from the registered pick. No entry
  // starts while the fetch is busy, so nothing reads them in the cycle between.
  assign begun = fetch_state == FETCH_LOAD ? fetch_pick : '0;

  always_ff @(posedge clk)
    if (!rst_n)
      turn <= '0;
    else if (fetch_state == FETCH_LOAD)
      turn <= 32'(fetch_index) == ENTRIES - 1 ? '0 : fetch_index + 1'b1;

  always_comb begin
    pick_op = '0;
    pick_cb = '0;
    pick_bad = 1'b0;
    pick_first = '0;
    pick_rows = '0;
    pick_payload = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      pick_op = pick_op | (entry_op[j] & {4{fetch_pick[j]}});
      pick_cb = pick_cb | (entry_cb[j] & {8{fetch_pick[j]}});
      pick_bad = pick_bad | (entry_bad[j] & fetch_pick[j]);
      pick_first = pick_first | (entry_first[j] & {8{fetch_pick[j]}});
      pick_rows = pick_rows | (entry_rows[j] & {8{fetch_pick[j]}});
      pick_payload = pick_payload | (entry_payload[j] & {40{fetch_pick[j]}});
    end
  end

  assign pick_open = (fetch_pick & entry_is_open) != '0;

  assign fetch_read_cb = fetch_state == FETCH_LOAD ? pick_cb : fetch_cb;
  assign request_fetch_read = (fetch_state == FETCH_LOAD && !pick_open) || fetch_state == FETCH_READ;
  assign request_fetch_write = fetch_state == FETCH_WRITE;
  assign calc_start = fetch_state == FETCH_CALC && !calc_busy && !calc_done;

  // K0 NUMERATOR
  // k0 = floor(c Ncb / (n Zc)) Zc. c Ncb is summed from shifted copies of Ncb over two
  // cycles, two terms at a time, and n Zc takes its last term in the second cycle.
  localparam int NUM_W = POS_W + 6;

  logic [NUM_W-1:0] wide_ncb;
  logic [3:0][NUM_W-1:0] numerator_terms;
  logic [NUM_W-1:0] numerator_high;
  logic [NUM_W-1:0] numerator_low;
  logic [NUM_W-1:0] fetch_numerator;
  logic [POS_W-1:0] fetch_divisor;

  assign wide_ncb = NUM_W'(fetch_low.ncb);

  always_comb begin
    numerator_terms = '0;
    case ({fetch_low.bg, fetch_rv})
      3'b001: numerator_terms = {NUM_W'(0), NUM_W'(0), wide_ncb, wide_ncb << 4};                 // 17
      3'b010: numerator_terms = {NUM_W'(0), NUM_W'(0), wide_ncb, wide_ncb << 5};                 // 33
      3'b011: numerator_terms = {NUM_W'(0), wide_ncb << 3, wide_ncb << 4, wide_ncb << 5};        // 56
      3'b101: numerator_terms = {NUM_W'(0), wide_ncb, wide_ncb << 2, wide_ncb << 3};             // 13
      3'b110: numerator_terms = {NUM_W'(0), wide_ncb, wide_ncb << 3, wide_ncb << 4};             // 25
      3'b111: numerator_terms = {wide_ncb, wide_ncb << 1, wide_ncb << 3, wide_ncb << 5};         // 43
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    if (fetch_state == FETCH_LOAD) begin
      fetch_op <= pick_op;
      fetch_cb <= pick_cb;
      fetch_bad <= pick_bad;
      fetch_payload <= pick_payload[23:0];
    end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_LOAD && pick_open) begin
      fetch_low <= {8'b0, pick_rows, pick_payload[39:1], pick_first, pick_payload[0]};
      fetch_state_code <= CTX_FREE;
      fetch_len <= '0;
    end else if (fetch_state == FETCH_DATA) begin
      fetch_low <= read_low;
      fetch_state_code <= read_high.state;
      fetch_len <= read_high.deliver_len;
    end
    if (fetch_state == FETCH_SIZE) begin
      fetch_fe <= fetch_low.bg ? POS_W'(fetch_low.zc) << 3 : (POS_W'(fetch_low.zc) << 4) + (POS_W'(fetch_low.zc) << 2);
      fetch_length <= fetch_low.ncb - POS_W'(fetch_low.f);
      fetch_tx_words <= TXWORDS_W'(({1'b0, fetch_low.ncb} + 16'd127) >> 7);
      fetch_divisor <= fetch_low.bg ? (POS_W'(fetch_low.zc) << 5) + (POS_W'(fetch_low.zc) << 4)
                                    : POS_W'(fetch_low.zc) << 6;
      numerator_high <= numerator_terms[0] + numerator_terms[1];
      numerator_low <= numerator_terms[2] + numerator_terms[3];
    end
    if (fetch_state == FETCH_WORDS) begin
      fetch_fs <= fetch_fe - POS_W'(fetch_low.f);
      fetch_rx_words <= RXWORDS_W'(({1'b0, fetch_length} + 16'd31) >> 5);
      fetch_numerator <= numerator_high + numerator_low;
      fetch_divisor <= fetch_divisor + (POS_W'(fetch_low.zc) << 1);
    end
  end

  // WRITE OF AN OPEN OR A RELEASE
  assign fetch_write_both = fetch_op == OP_OPEN;

  // ACTIONS
  logic fetch_finish;                           // the fetched entry ends now
  logic fetch_reject;
  logic fetch_reject_invalid;
  logic fetch_to_rx;
  logic fetch_to_tx;
  logic fetch_to_txw;
  logic fetch_to_link;
  logic fetch_to_clear;

  always_comb begin
    fetch_finish = 1'b0;
    fetch_reject = 1'b0;
    fetch_reject_invalid = 1'b0;
    fetch_to_rx = 1'b0;
    fetch_to_tx = 1'b0;
    fetch_to_txw = 1'b0;
    fetch_to_link = 1'b0;
    fetch_to_clear = 1'b0;
    if (fetch_state == FETCH_ACT)
      case (fetch_op)
        OP_OPEN:
          if (fetch_bad) begin
            fetch_reject = 1'b1;
            fetch_to_txw = fetch_low.dir;
            fetch_finish = !fetch_low.dir;
          end
        OP_COMBINE:
          if (!fetch_rx_ok) begin
            fetch_reject = !(invalid_state && !fetch_low.dir);
            fetch_reject_invalid = invalid_state && !fetch_low.dir;
            fetch_to_rx = 1'b1;
          end
        OP_TRANSMIT:
          if (!fetch_tx_ok) begin
            fetch_reject = !(invalid_state && fetch_low.dir);
            fetch_reject_invalid = invalid_state && fetch_low.dir;
            fetch_to_tx = 1'b1;
          end
        OP_SPILL: begin
          fetch_reject = free_state;
          fetch_reject_invalid = invalid_state;
          fetch_finish = !open_state;
          fetch_to_link = open_state;
        end
        OP_FILL: begin
          fetch_reject = free_state;
          fetch_finish = free_state;
          fetch_to_link = !free_state;
        end
        OP_RELEASE: begin
          fetch_reject = free_state;
          fetch_finish = free_state;
        end
        default: begin
          fetch_reject = 1'b1;
          fetch_finish = 1'b1;
        end
      endcase
    if (fetch_state == FETCH_WRITE && grant_fetch_write) begin
      fetch_finish = fetch_op == OP_RELEASE;
      fetch_to_clear = fetch_op == OP_OPEN && !fetch_low.dir;
      fetch_to_txw = fetch_op == OP_OPEN && fetch_low.dir;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      fetch_state <= FETCH_IDLE;
    else
      case (fetch_state)
        FETCH_IDLE:
          if (start != '0)
            fetch_state <= FETCH_LOAD;
        FETCH_LOAD:
          if (pick_open)
            fetch_state <= FETCH_SIZE;
          else if (grant_fetch_read)
            fetch_state <= FETCH_WAIT;
          else
            fetch_state <= FETCH_READ;
        FETCH_READ:
          if (grant_fetch_read)
            fetch_state <= FETCH_WAIT;
        FETCH_WAIT:
          if (fetch_wait == 2'd1)
            fetch_state <= FETCH_DATA;
        FETCH_DATA:
          fetch_state <= FETCH_SIZE;
        FETCH_SIZE:
          fetch_state <= FETCH_WORDS;
        FETCH_WORDS:
          fetch_state <= FETCH_ACT;
        FETCH_ACT:
          if ((fetch_op == OP_OPEN && !fetch_bad) || (fetch_op == OP_RELEASE && !free_state))
            fetch_state <= FETCH_WRITE;
          else if ((fetch_op == OP_COMBINE && fetch_rx_ok) || (fetch_op == OP_TRANSMIT && fetch_tx_ok))
            fetch_state <= FETCH_CALC;
          else
            fetch_state <= FETCH_IDLE;
        FETCH_WRITE:
          if (grant_fetch_write)
            fetch_state <= FETCH_IDLE;
        FETCH_CALC:
          if (calc_start)
            fetch_state <= FETCH_IDLE;
        default:
          fetch_state <= FETCH_IDLE;
      endcase

  always_ff @(posedge clk)
    if (grant_fetch_read)
      fetch_wait <= 2'd2;
    else if (fetch_state == FETCH_WAIT)
      fetch_wait <= fetch_wait - 1'b1;

  // ==========================================================================================
  // CALCULATION
  // ==========================================================================================

  logic [INDEX_W-1:0] calc_index;
  logic calc_rx;
  logic [7:0] calc_cb;

  always_ff @(posedge clk)
    if (calc_start) begin
      calc_index <= fetch_index;
      calc_rx <= fetch_op == OP_COMBINE;
      calc_cb <= fetch_cb;
    end

  harq_desc_calc u_calc (
    .clk(clk),
    .rst_n(rst_n),
    .start(calc_start),
    .rx(fetch_op == OP_COMBINE),
    .e(fetch_e),
    .qm(fetch_qm),
    .numerator(fetch_numerator),
    .divisor(fetch_divisor),
    .zc(fetch_low.zc),
    .f(fetch_low.f),
    .fs(fetch_fs),
    .fe(fetch_fe),
    .length(fetch_length),
    .old_len(fetch_len),
    .busy(calc_busy),
    .done(calc_done),
    .bad(calc_bad),
    .rows_clear(calc_rows_clear),
    .row_write(calc_row_write),
    .row_index(calc_row),
    .row_position(calc_position),
    .deliver_len(calc_len)
  );

  logic calc_job_rx;                            // a COMBINE job leaves the calculation
  logic calc_job_tx;

  assign calc_job_rx = calc_done && calc_rx;
  assign calc_job_tx = calc_done && !calc_rx;

  // Free combine slot, lowest first
  logic [1:0] free_slot;

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!slot_busy[s])
        free_slot = 2'(s);
  end

  // A COMBINE that starts without a free slot (see START SELECTION for when) waits in the
  // job register, unoffered, and takes a slot as the calculation ends or, if none is free
  // then, as the next one frees.
  logic rx_held;                                // a calculated job waits for a slot
  logic bind_slot;

  assign bind_slot = ((calc_job_rx && !calc_bad) || rx_held) && slot_busy != '1;

  always_ff @(posedge clk)
    if (!rst_n)
      rx_held <= 1'b0;
    else if (calc_job_rx && !calc_bad && !bind_slot)
      rx_held <= 1'b1;
    else if (bind_slot)
      rx_held <= 1'b0;

  // The delivery length is written back when the COMBINE starts, so a short packet still
  // extends it.
  logic calc_write_pending;

  assign request_calc = calc_write_pending;

  always_ff @(posedge clk)
    if (!rst_n)
      calc_write_pending <= 1'b0;
    else if (calc_job_rx && !calc_bad)
      calc_write_pending <= 1'b1;
    else if (grant_calc)
      calc_write_pending <= 1'b0;

  always_ff @(posedge clk)
    if (calc_job_rx) begin
      calc_write_cb <= calc_cb;
      calc_write_len <= calc_len;
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      combine_busy <= 1'b0;
      transmit_busy <= 1'b0;
    end else begin
      if ((begun & entry_is_combine) != '0)
        combine_busy <= 1'b1;
      else if (fetch_to_rx || calc_job_rx)
        combine_busy <= 1'b0;
      if ((begun & entry_is_transmit) != '0)
        transmit_busy <= 1'b1;
      else if (fetch_to_tx || calc_job_tx)
        transmit_busy <= 1'b0;
    end

  // ==========================================================================================
  // ENGINE JOBS
  // ==========================================================================================

  // The flops have an inverted output only, so the wide job registers hold the complement
  // and the engines take their copies of a job with no inverters.

  // RX JOB
  logic load_rx;

  assign load_rx = fetch_to_rx || (calc_job_rx && calc_bad) || bind_slot;

  always_ff @(posedge clk)
    if (!rst_n)
      rx_job_valid <= 1'b0;
    else if (load_rx)
      rx_job_valid <= 1'b1;
    else if (rx_job_ready)
      rx_job_valid <= 1'b0;

  // The job is free while a COMBINE is fetched and calculated, so it takes the fields as the
  // calculation starts and the row starts as they are found.
  logic calc_start_rx;
  logic calc_start_tx;

  assign calc_start_rx = calc_start && fetch_op == OP_COMBINE;
  assign calc_start_tx = calc_start && fetch_op != OP_COMBINE;

  logic [7:0] rx_cb;
  logic [INDEX_W-1:0] rx_index;                 // table entry of the job, kept for its slot
  logic [1:0] rx_slot;
  logic rx_discard;
  logic [ROW_W-1:0] rx_base;
  logic [POS_W-1:0] rx_length;                  // also fs and fe: no fillers in index space
  logic [QM_W-1:0] rx_qm;
  logic [E_W-1:0] rx_e;
  logic [MAX_ROWS*POS_W-1:0] rx_rows_inverted;
  logic [LEN_W-1:0] rx_len;

  always_ff @(posedge clk) begin
    if (fetch_to_rx) begin
      rx_cb <= fetch_cb;
      rx_discard <= 1'b1;
      rx_e <= fetch_e;
      rx_slot <= '0;
      rx_base <= '0;
      rx_length <= '0;
      rx_qm <= '0;
      rx_len <= '0;
    end else if (calc_start_rx) begin
      rx_cb <= fetch_cb;
      rx_index <= fetch_index;
      rx_e <= fetch_e;
      rx_base <= fetch_low.base;
      rx_length <= fetch_length;
      rx_qm <= fetch_qm;
    end else if (calc_job_rx) begin
      rx_discard <= calc_bad;
      rx_len <= calc_bad ? '0 : calc_len;
      if (calc_bad) begin
        rx_slot <= '0;
        rx_base <= '0;
        rx_length <= '0;
        rx_qm <= '0;
      end
    end

    if (bind_slot)
      rx_slot <= free_slot;

    if (fetch_to_rx || (calc_rows_clear && calc_rx))
      rx_rows_inverted <= '1;
    else if (calc_row_write && calc_rx)
      for (int r = 0; r < MAX_ROWS; r++)
        if (calc_row == 4'(r))
          rx_rows_inverted[POS_W*r +: POS_W] <= ~calc_position;
  end

  always_comb begin
    rx_job.cb = rx_cb;
    rx_job.slot = rx_slot;
    rx_job.discard = rx_discard;
    rx_job.base = rx_base;
    rx_job.ncb = rx_length;
    rx_job.fs = rx_length;
    rx_job.fe = rx_length;
    rx_job.qm = rx_qm;
    rx_job.e = rx_e;
    rx_job.row_start = ~rx_rows_inverted;
    rx_job.deliver_len = rx_len;
  end

  assign rx_out_busy = rx_job_valid || rx_held;

  // TX JOB
  tx_job_t tx_job_inverted;
  logic load_tx;

  assign load_tx = fetch_to_tx || calc_job_tx;

  always_ff @(posedge clk)
    if (!rst_n)
      tx_job_valid <= 1'b0;
    else if (load_tx)
      tx_job_valid <= 1'b1;
    else if (tx_job_ready)
      tx_job_valid <= 1'b0;

  always_ff @(posedge clk) begin
    if (fetch_to_tx) begin
      tx_job_inverted.cb <= ~fetch_cb;
      tx_job_inverted.discard <= 1'b0;
    end else if (calc_start_tx) begin
      tx_job_inverted.cb <= ~fetch_cb;
      tx_job_inverted.base <= ~fetch_low.base;
      tx_job_inverted.ncb <= ~fetch_low.ncb;
      tx_job_inverted.fs <= ~fetch_fs;
      tx_job_inverted.fe <= ~fetch_fe;
      tx_job_inverted.qm <= ~fetch_qm;
      tx_job_inverted.e <= ~fetch_e;
    end else if (calc_job_tx)
      tx_job_inverted.discard <= ~calc_bad;

    if (fetch_to_tx || (calc_job_tx && calc_bad)) begin
      tx_job_inverted.base <= '1;
      tx_job_inverted.ncb <= '1;
      tx_job_inverted.fs <= '1;
      tx_job_inverted.fe <= '1;
      tx_job_inverted.qm <= '1;
      tx_job_inverted.e <= '1;
    end

    if (fetch_to_tx || (calc_rows_clear && !calc_rx))
      tx_job_inverted.row_start <= '1;
    else if (calc_row_write && !calc_rx)
      for (int r = 0; r < MAX_ROWS; r++)
        if (calc_row == 4'(r))
          tx_job_inverted.row_start[POS_W*r +: POS_W] <= ~calc_position;
  end

  assign tx_job = ~tx_job_inverted;
  assign tx_out_busy = tx_job_valid;

  // TRANSMIT jobs loaded and not yet ended on the modulator stream, at most one a table entry
  logic [3:0] tx_loaded;

  always_ff @(posedge clk)
    if (!rst_n) begin
      tx_loaded <= '0;
      tx_backlog <= 1'b0;
    end else begin
      tx_loaded <= tx_loaded + 4'(load_tx) - 4'(tx_done);
      tx_backlog <= tx_loaded + 4'(load_tx) - 4'(tx_done) >= 4'(BACKLOG);
    end

  // ENCODER WRITE JOB
  txw_job_t txw_job_inverted;
  logic txw_slot;

  always_ff @(posedge clk)
    if (!rst_n) begin
      txw_job_valid <= 1'b0;
      txw_slot <= 1'b0;
    end else if (fetch_to_txw) begin
      txw_job_valid <= 1'b1;
      if (!fetch_bad)
        txw_slot <= !txw_slot;
    end else if (txw_job_ready)
      txw_job_valid <= 1'b0;

  always_ff @(posedge clk)
    if (fetch_to_txw) begin
      txw_job_inverted.cb <= ~fetch_cb;
      txw_job_inverted.slot <= ~txw_slot;
      txw_job_inverted.discard <= ~fetch_bad;
      txw_job_inverted.base <= ~fetch_low.base;
      txw_job_inverted.words <= ~fetch_tx_words;
    end

  assign txw_job = ~txw_job_inverted;
  assign txw_out_busy = txw_job_valid;

  // LINK JOB
  link_job_t link_job_inverted;

  always_ff @(posedge clk)
    if (!rst_n)
      link_job_valid <= 1'b0;
    else if (fetch_to_link)
      link_job_valid <= 1'b1;
    else if (link_job_ready)
      link_job_valid <= 1'b0;

  always_ff @(posedge clk)
    if (fetch_to_link) begin
      link_job_inverted.fill <= ~(fetch_op == OP_FILL);
      link_job_inverted.cb <= ~fetch_cb;
      link_job_inverted.dir <= ~fetch_low.dir;
      link_job_inverted.base <= ~fetch_low.base;
      link_job_inverted.words <= ~(fetch_low.dir ? RXWORDS_W'(fetch_tx_words) : fetch_rx_words);
      link_job_inverted.deliver_len <= ~fetch_len;
    end

  assign link_job = ~link_job_inverted;
  assign link_out_busy = link_job_valid;

  // CLEAR
  logic [INDEX_W-1:0] clear_index;
  logic [3:0] clear_seen;

  always_ff @(posedge clk)
    if (!rst_n) begin
      cl_valid <= '0;
      clear_busy <= 1'b0;
      clear_seen <= '0;
    end else begin
      if (fetch_to_clear) begin
        cl_valid <= '1;
        clear_busy <= 1'b1;
        clear_seen <= '0;
      end else begin
        cl_valid <= cl_valid & ~cl_ready;
        clear_seen <= clear_seen | clear_done;
        if ((clear_seen | clear_done) == '1)
          clear_busy <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (fetch_to_clear) begin
      clear_index <= fetch_index;
      cl_row <= fetch_low.base;
      cl_count <= fetch_low.rows;
    end

  logic clear_finish;

  assign clear_finish = clear_busy && (clear_seen | clear_done) == '1;

  // ==========================================================================================
  // DONE MESSAGES
  // ==========================================================================================

  logic [INDEX_W-1:0] skip_head;
  logic [INDEX_W-1:0] txw_head;
  logic [INDEX_W-1:0] tx_head;
  logic [INDEX_W-1:0] spill_head;
  logic [INDEX_W-1:0] fill_head;
  logic spill_end;
  logic fill_end;

  // Each engine's done pulses come in the order of its jobs, so a queue of table indices
  // names the entry that each pulse ends. A queue holds the most jobs that its engine can
  // hold from its job register on:
  // - skips: the job register and the dematcher's pending and current job, and a place for
  //   the cycle between a job's end and its pulse
  // - encoder writes: the job register and the engine's queued, running and draining job
  // - transmits: the job register, the rate matcher's setup register, its 4 send queue
  //   entries and 3 jobs whose last beats are on their way to the modulator
  // - spills and fills: the job register and the link's waiting and running transfer
  localparam int SKIP_PLACES = 4;
  localparam int TXW_PLACES = 4;
  localparam int TX_PLACES = 9;
  localparam int LINK_PLACES = 3;

  assign spill_end = link_done && !link_done_fill;
  assign fill_end = link_done && link_done_fill;

  harq_desc_order #(.PLACES(SKIP_PLACES), .INDEX_W(INDEX_W)) u_skip_order (
    .clk(clk),
    .rst_n(rst_n),
    .push(fetch_to_rx || (calc_job_rx && calc_bad)),
    .push_index(fetch_to_rx ? fetch_index : calc_index),
    .pop(rx_skip),
    .head(skip_head)
  );

  harq_desc_order #(.PLACES(TXW_PLACES), .INDEX_W(INDEX_W)) u_txw_order (
    .clk(clk),
    .rst_n(rst_n),
    .push(fetch_to_txw),
    .push_index(fetch_index),
    .pop(txw_done),
    .head(txw_head)
  );

  harq_desc_order #(.PLACES(TX_PLACES), .INDEX_W(INDEX_W)) u_tx_order (
    .clk(clk),
    .rst_n(rst_n),
    .push(load_tx),
    .push_index(fetch_to_tx ? fetch_index : calc_index),
    .pop(tx_done),
    .head(tx_head)
  );

  harq_desc_order #(.PLACES(LINK_PLACES), .INDEX_W(INDEX_W)) u_spill_order (
    .clk(clk),
    .rst_n(rst_n),
    .push(fetch_to_link && fetch_op == OP_SPILL),
    .push_index(fetch_index),
    .pop(spill_end),
    .head(spill_head)
  );

  harq_desc_order #(.PLACES(LINK_PLACES), .INDEX_W(INDEX_W)) u_fill_order (
    .clk(clk),
    .rst_n(rst_n),
    .push(fetch_to_link && fetch_op == OP_FILL),
    .push_index(fetch_index),
    .pop(fill_end),
    .head(fill_head)
  );

  // COMBINE SLOTS
  logic [SLOTS-1:0][INDEX_W-1:0] slot_entry;

  always_ff @(posedge clk)
    if (!rst_n)
      slot_busy <= '0;
    else
      for (int s = 0; s < SLOTS; s++)
        if (bind_slot && free_slot == 2'(s))
          slot_busy[s] <= 1'b1;
        else if (deliver_done && deliver_done_slot == 2'(s))
          slot_busy[s] <= 1'b0;

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      if (bind_slot && free_slot == 2'(s))
        slot_entry[s] <= rx_index;

  // FILL OUTCOME
  // A filled codeblock becomes open with the header's length, and a cut one invalid. The
  // FILL ends when that write is made, so that no later descriptor reads the old state.
  logic fill_write_pending;
  logic [INDEX_W-1:0] fill_write_index;

  assign request_fill = fill_write_pending;

  always_ff @(posedge clk)
    if (!rst_n)
      fill_write_pending <= 1'b0;
    else if (fill_end && (link_fill_ok || link_fill_cut))
      fill_write_pending <= 1'b1;
    else if (grant_fill)
      fill_write_pending <= 1'b0;

  always_ff @(posedge clk)
    if (fill_end) begin
      fill_write_index <= fill_head;
      fill_write_cb <= entry_cb[fill_head];
      fill_write_ok <= link_fill_ok;
      fill_write_len <= link_fill_ok ? link_fill_len : '0;
    end

  // FINISHED ENTRIES
  always_comb begin
    finish = '0;
    if (fetch_finish)
      finish[fetch_index] = 1'b1;
    if (deliver_done)
      finish[slot_entry[deliver_done_slot]] = 1'b1;
    if (rx_skip)
      finish[skip_head] = 1'b1;
    if (txw_done)
      finish[txw_head] = 1'b1;
    if (tx_done)
      finish[tx_head] = 1'b1;
    if (spill_end)
      finish[spill_head] = 1'b1;
    if (fill_end && !link_fill_ok && !link_fill_cut)
      finish[fill_head] = 1'b1;
    if (grant_fill)
      finish[fill_write_index] = 1'b1;
    if (clear_finish)
      finish[clear_index] = 1'b1;
  end

  // ==========================================================================================
  // STATUS AND ERRORS
  // ==========================================================================================

  // DONE COUNT
  // Each source ends a different entry, so the sources are counted, a cycle later, rather
  // than the entries.
  localparam int SOURCES = 10;

  logic [SOURCES-1:0] done_source;
  logic [SOURCES-1:0] done_source_q;
  logic [4:0] done_pending;
  logic [3:0] done_new;

  assign done_source = {insert_drop, fetch_finish, deliver_done, rx_skip, txw_done, tx_done, spill_end,
                        fill_end && !link_fill_ok && !link_fill_cut, grant_fill, clear_finish};

  always_comb begin
    done_new = '0;
    for (int j = 0; j < SOURCES; j++)
      done_new = done_new + 4'(done_source_q[j]);
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      done_source_q <= '0;
      done_pending <= '0;
      done_count_inc <= 1'b0;
    end else begin
      done_source_q <= done_source;
      done_pending <= done_pending + 5'(done_new) - 5'(done_pending != '0);
      done_count_inc <= done_pending != '0;
    end

  // An entry that ends in this cycle frees its place a cycle later.
  logic insert_idle_next;

  assign insert_idle_next = insert_state == INSERT_WRITE || insert_drop
                         || (insert_state == INSERT_IDLE && !(desc_valid && desc_ready));

  always_ff @(posedge clk)
    if (!rst_n) begin
      desc_ready <= 1'b0;
      idle <= 1'b0;
    end else begin
      desc_ready <= !init_busy && insert_idle_next && (entry_valid | allocate) != '1;
      idle <= entry_valid == '0 && allocate == '0 && insert_idle_next;
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      err_bad_desc <= 1'b0;
      err_invalid_cb <= 1'b0;
    end else begin
      err_bad_desc <= insert_drop || fetch_reject || (calc_done && calc_bad);
      err_invalid_cb <= fetch_reject_invalid;
    end

  always_ff @(posedge clk)
    if (calc_done && calc_bad)
      err_cb <= calc_cb;
    else if (fetch_reject || fetch_reject_invalid)
      err_cb <= fetch_cb;
    else if (insert_drop)
      err_cb <= insert_cb;

  // CHECKS
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!deliver_done || slot_busy[deliver_done_slot]);
      assert (!rx_held || !rx_job_valid);
      assert (clear_done == '0 || clear_busy);
      assert (!fill_end || !fill_write_pending);
      assert ($countones(done_source) == $countones(finish) + 32'(insert_drop));
      assert (6'(done_pending) + 6'(done_new) - 6'(done_pending != '0) < 6'd32);
      assert ($onehot0(latest_match));
    end

  // A start from the registered eligibility is one that nothing blocks now, and the job that
  // the calculation fills is not waiting for its engine.
  always_ff @(posedge clk)
    if (rst_n) begin
      for (int i = 0; i < ENTRIES; i++)
        assert (!start[i] || (waiting[i] && (entry_depend[i] & entry_valid) == '0
                              && (entry_order[i] & waiting) == '0));
      assert (!(calc_start_rx || ((calc_rows_clear || calc_row_write) && calc_rx)) || !rx_out_busy);
      assert (!(calc_start_tx || ((calc_rows_clear || calc_row_write) && !calc_rx)) || !tx_job_valid);
    end

endmodule
