// Shared widths, codes and job records of the HARQ block.
package harq_pkg;

  // STORE
  localparam int BANKS = 8;                 // banks per slice
  localparam int SLICES = 4;
  localparam int ROWS = 256;
  localparam int ROW_W = 8;
  localparam int BANK_W = 3;
  localparam int ADDR_W = ROW_W + BANK_W;   // slice-local word address {row, bank}
  localparam int WORD_W = 128;
  localparam int LANES = 32;                // soft values per word
  localparam int SOFT_W = 4;
  localparam int ADDEND_W = 5;
  localparam int CMB_W = LANES * ADDEND_W;  // 160
  localparam int TAG_W = 6;
  localparam int SLOTS = 4;
  localparam int COUNT_W = 4;               // per-slot count in done_cmb and done_wr
  localparam int PORT_CREDITS = 8;          // input queue depth of each slice port

  // CODEBLOCK PARAMETERS
  localparam int CB_W = 8;
  localparam int POS_W = 15;                // circular-buffer position, Ncb <= 25,344
  localparam int LEN_W = 16;                // delivery length, up to Ncb
  localparam int E_W = 18;
  localparam int QM_W = 4;
  localparam int ZC_W = 9;
  localparam int F_W = 14;
  localparam int MAX_ROWS = 10;             // interleaver rows for Qm = 10
  localparam int TXWORDS_W = 10;            // ceil(Ncb/128) <= 198
  localparam int RXWORDS_W = 10;            // ceil(Ncb/32) <= 792
  localparam int ISSUED_W = 16;             // combine requests issued to one slice by one job

  // STREAMS
  localparam int LLR_W = 6;
  localparam int DM_LLRS = 64;
  localparam int USER_W = 9;                // {codeblock, first beat}

  // DESCRIPTOR OPS
  localparam logic [3:0] OP_OPEN = 4'd1;
  localparam logic [3:0] OP_COMBINE = 4'd2;
  localparam logic [3:0] OP_TRANSMIT = 4'd3;
  localparam logic [3:0] OP_SPILL = 4'd4;
  localparam logic [3:0] OP_FILL = 4'd5;
  localparam logic [3:0] OP_RELEASE = 4'd6;

  // SLICE WRITE OPS
  localparam logic [1:0] WR_WRITE = 2'd0;
  localparam logic [1:0] WR_CLEAR = 2'd1;

  // ERROR BITS
  localparam int ERR_BAD_DESC = 0;
  localparam int ERR_DM_LEN = 1;
  localparam int ERR_DM_CB = 2;
  localparam int ERR_ENC_LEN = 3;
  localparam int ERR_ENC_CB = 4;
  localparam int ERR_FILL_HDR = 5;
  localparam int ERR_FILL_CUT = 6;
  localparam int ERR_INVALID_CB = 7;
  localparam int ERR_W = 8;

  // ENGINE JOBS
  typedef struct packed {
    logic [CB_W-1:0] cb;
    logic [1:0] slot;
    logic discard;
    logic [ROW_W-1:0] base;
    logic [POS_W-1:0] ncb;
    logic [POS_W-1:0] fs;                   // first filler position
    logic [POS_W-1:0] fe;                   // first position after the fillers
    logic [QM_W-1:0] qm;
    logic [E_W-1:0] e;
    logic [MAX_ROWS*POS_W-1:0] row_start;   // row r in [POS_W*r +: POS_W]
    logic [LEN_W-1:0] deliver_len;          // furthest position combined plus one
  } rx_job_t;

  typedef struct packed {
    logic [CB_W-1:0] cb;
    logic [1:0] slot;
    logic discard;
    logic [ROW_W-1:0] base;
    logic [POS_W-1:0] fs;
    logic [POS_W-1:0] fe;
    logic [LEN_W-1:0] deliver_len;
    logic [SLICES*ISSUED_W-1:0] issued;     // combine requests issued to slice s
  } deliver_job_t;

  typedef struct packed {
    logic [CB_W-1:0] cb;
    logic slot;                             // write slot 0 or 1
    logic discard;
    logic [ROW_W-1:0] base;
    logic [TXWORDS_W-1:0] words;
  } txw_job_t;

  typedef struct packed {
    logic [CB_W-1:0] cb;
    logic discard;
    logic [ROW_W-1:0] base;
    logic [POS_W-1:0] ncb;
    logic [POS_W-1:0] fs;
    logic [POS_W-1:0] fe;
    logic [QM_W-1:0] qm;
    logic [E_W-1:0] e;
    logic [MAX_ROWS*POS_W-1:0] row_start;
  } tx_job_t;

  typedef struct packed {
    logic fill;                             // 0 spill, 1 fill
    logic [CB_W-1:0] cb;
    logic dir;
    logic [ROW_W-1:0] base;
    logic [RXWORDS_W-1:0] words;
    logic [LEN_W-1:0] deliver_len;
  } link_job_t;

endpackage
