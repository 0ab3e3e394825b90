// Bit selection of one COMBINE or TRANSMIT: k0, interleaver row starts and delivery length.
module harq_desc_calc
  import harq_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic rx,                               // row starts as indices (COMBINE) or positions
  input logic [1:0] rv,
  input logic [E_W-1:0] e,
  input logic [QM_W-1:0] qm,
  input logic [POS_W-1:0] ncb,
  input logic [ZC_W-1:0] zc,
  input logic bg,
  input logic [F_W-1:0] f,
  input logic [POS_W-1:0] fs,
  input logic [POS_W-1:0] fe,
  input logic [POS_W-1:0] length,               // Ncb - F
  input logic [LEN_W-1:0] old_len,
  output logic busy,
  output logic done,
  output logic bad,                             // Qm or E not allowed
  output logic [MAX_ROWS*POS_W-1:0] row_start,
  output logic [LEN_W-1:0] deliver_len
);

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    NORMALISE,
    REDUCE,
    ORIGIN,
    ROW_STARTS,
    FINISH
  } state_t;

  state_t state;

  // INPUTS
  logic job_rx;
  logic [1:0] job_rv;
  logic [E_W-1:0] job_e;
  logic [QM_W-1:0] job_qm;
  logic [POS_W-1:0] job_ncb;
  logic [ZC_W-1:0] job_zc;
  logic job_bg;
  logic [F_W-1:0] job_f;
  logic [POS_W-1:0] job_fs;
  logic [POS_W-1:0] job_fe;
  logic [POS_W-1:0] job_length;
  logic [LEN_W-1:0] job_old_len;

  always_ff @(posedge clk)
    if (start) begin
      job_rx <= rx;
      job_rv <= rv;
      job_e <= e;
      job_qm <= qm;
      job_ncb <= ncb;
      job_zc <= zc;
      job_bg <= bg;
      job_f <= f;
      job_fs <= fs;
      job_fe <= fe;
      job_length <= length;
      job_old_len <= old_len;
    end

  // QM DECODE
  // E/Qm is E shifted by the power of two in Qm, then divided exactly by its odd part.
  logic [1:0] qm_shift;
  logic [1:0] qm_odd;                           // 0: 1, 1: 3, 2: 5
  logic qm_ok;

  always_comb begin
    qm_shift = '0;
    qm_odd = '0;
    qm_ok = 1'b1;
    case (job_qm)
      4'd1: qm_shift = 2'd0;
      4'd2: qm_shift = 2'd1;
      4'd4: qm_shift = 2'd2;
      4'd6: begin
        qm_shift = 2'd1;
        qm_odd = 2'd1;
      end
      4'd8: qm_shift = 2'd3;
      4'd10: begin
        qm_shift = 2'd1;
        qm_odd = 2'd2;
      end
      default: qm_ok = 1'b0;
    endcase
  end

  logic [E_W-1:0] shifted_e;
  logic low_bits_clear;

  assign shifted_e = job_e >> qm_shift;
  assign low_bits_clear = (job_e & ((E_W'(1) << qm_shift) - E_W'(1))) == '0;

  // K0 NUMERATOR AND DIVISOR
  // k0 = floor(c Ncb / (n Zc)) Zc, with c at most 56, so the quotient has six bits.
  localparam int NUM_W = POS_W + 6;

  logic [NUM_W-1:0] numerator;
  logic [NUM_W-1:0] wide_ncb;
  logic [POS_W-1:0] divisor;

  assign wide_ncb = NUM_W'(job_ncb);

  always_comb begin
    case ({job_bg, job_rv})
      3'b001: numerator = (wide_ncb << 4) + wide_ncb;
      3'b010: numerator = (wide_ncb << 5) + wide_ncb;
      3'b011: numerator = (wide_ncb << 5) + (wide_ncb << 4) + (wide_ncb << 3);
      3'b101: numerator = (wide_ncb << 3) + (wide_ncb << 2) + wide_ncb;
      3'b110: numerator = (wide_ncb << 4) + (wide_ncb << 3) + wide_ncb;
      3'b111: numerator = (wide_ncb << 5) + (wide_ncb << 3) + (wide_ncb << 1) + wide_ncb;
      default: numerator = '0;
    endcase
  end

  assign divisor = job_bg ? (POS_W'(job_zc) << 5) + (POS_W'(job_zc) << 4) + (POS_W'(job_zc) << 1)
                          : (POS_W'(job_zc) << 6) + (POS_W'(job_zc) << 1);

  // DATAPATH REGISTERS
  logic [NUM_W-1:0] remainder;
  logic [NUM_W-1:0] divisor_shifted;
  logic [POS_W-1:0] zc_shifted;
  logic [POS_W-1:0] k0;
  logic [2:0] bit_count;

  logic [E_W-1:0] quotient;                     // E/Qm, then reduced modulo Ncb - F
  logic [E_W-1:0] product;
  logic [2:0] product_step;
  logic [E_W:0] length_shifted;
  logic [4:0] shift_count;

  logic [POS_W-1:0] index;
  logic [3:0] row;
  logic [POS_W-1:0] origin;

  // MULTIPLICATION BY THE INVERSE
  // An exact multiple of 3 or 5 is divided by multiplying with the inverse modulo 2^18
  // (0x2AAAB and 0x0CCCD), one shift-and-add a cycle.
  logic [E_W-1:0] product_next;

  always_comb begin
    product_next = product;
    if (qm_odd == 2'd1)
      case (product_step)
        3'd0: product_next = shifted_e + (shifted_e << 2);
        3'd1: product_next = product + (product << 4);
        3'd2: product_next = product + (product << 8);
        3'd3: product_next = product + (shifted_e << 16);
        default: product_next = shifted_e + (product << 1);
      endcase
    else
      case (product_step)
        3'd0: product_next = shifted_e + (shifted_e << 1);
        3'd1: product_next = product + (product << 4);
        3'd2: product_next = product + (product << 8);
        default: product_next = shifted_e + (product << 2);
      endcase
  end

  logic [2:0] product_steps;

  assign product_steps = qm_odd == 2'd1 ? 3'd5 : qm_odd == 2'd2 ? 3'd4 : 3'd0;

  logic [E_W-1:0] row_length;
  logic [E_W+2:0] wide_product;
  logic multiple_ok;

  // The product times the odd part wraps back to E modulo 2^18 for every E, so the check
  // is made without the wrap: only an exact multiple gives E back.
  assign row_length = qm_odd == 2'd0 ? shifted_e : product;
  assign wide_product = (E_W+3)'(product);
  assign multiple_ok = qm_odd == 2'd0 ? 1'b1
                     : qm_odd == 2'd1 ? (wide_product + (wide_product << 1)) == (E_W+3)'(shifted_e)
                     : (wide_product + (wide_product << 2)) == (E_W+3)'(shifted_e);

  // NORMALISATION
  function automatic logic [4:0] top_bit(input logic [E_W-1:0] value);
    top_bit = '0;
    for (int b = 0; b < E_W; b++)
      if (value[b])
        top_bit = 5'(b);
  endfunction

  logic [4:0] length_top;
  logic [4:0] quotient_top;
  logic [4:0] first_shift;

  assign length_top = top_bit(E_W'(job_length));
  assign quotient_top = top_bit(row_length);
  assign first_shift = quotient_top > length_top ? quotient_top - length_top : '0;

  // ROW STEP
  logic [POS_W:0] index_sum;
  logic [POS_W:0] index_wrapped;
  logic [POS_W-1:0] index_next;
  logic [POS_W-1:0] position;

  assign index_sum = {1'b0, index} + {1'b0, quotient[POS_W-1:0]};
  assign index_wrapped = index_sum - {1'b0, job_length};
  assign index_next = index_wrapped[POS_W] ? index_sum[POS_W-1:0] : index_wrapped[POS_W-1:0];
  assign position = job_rx || index < job_fs ? index : index + POS_W'(job_f);

  // DELIVERY LENGTH
  logic [E_W:0] reach;
  logic [LEN_W-1:0] new_len;

  assign reach = (E_W+1)'(origin) + (E_W+1)'(job_e);
  assign new_len = (job_e >= E_W'(job_length)) || (reach > (E_W+1)'(job_length))
                 ? LEN_W'(job_length) : LEN_W'(reach);

  // SEQUENCE
  always_ff @(posedge clk)
    if (!rst_n)
      state <= IDLE;
    else
      case (state)
        IDLE:
          if (start)
            state <= DIVIDE;
        DIVIDE:
          if (bit_count == '0)
            state <= NORMALISE;
        NORMALISE:
          state <= REDUCE;
        REDUCE:
          if (shift_count == '0)
            state <= ORIGIN;
        ORIGIN:
          state <= ROW_STARTS;
        ROW_STARTS:
          if (row + 1'b1 >= job_qm || row == 4'(MAX_ROWS - 1))
            state <= FINISH;
        default:
          state <= IDLE;
      endcase

  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    case (state)
      IDLE:
        if (start) begin
          bit_count <= 3'd5;
          product_step <= '0;
          k0 <= '0;
        end
      DIVIDE: begin
        if (bit_count == 3'd5) begin
          remainder <= numerator;
          divisor_shifted <= NUM_W'(divisor) << 5;
          zc_shifted <= POS_W'(job_zc) << 5;
        end
        if (product_step != product_steps) begin
          product <= product_next;
          product_step <= product_step + 1'b1;
        end
        if (bit_count != 3'd5) begin
          if (divisor_shifted <= remainder) begin
            remainder <= remainder - divisor_shifted;
            k0 <= k0 + zc_shifted;
          end
          divisor_shifted <= divisor_shifted >> 1;
          zc_shifted <= zc_shifted >> 1;
        end
        bit_count <= bit_count - 1'b1;
      end
      NORMALISE: begin
        if (divisor_shifted <= remainder)
          k0 <= k0 + zc_shifted;
        quotient <= row_length;
        length_shifted <= (E_W+1)'(job_length) << first_shift;
        shift_count <= first_shift;
      end
      REDUCE: begin
        if ((E_W+1)'(quotient) >= length_shifted)
          quotient <= quotient - E_W'(length_shifted);
        length_shifted <= length_shifted >> 1;
        shift_count <= shift_count - 1'b1;
      end
      ORIGIN: begin
        // A k0 among the fillers starts at the first position after them.
        if (k0 < job_fs)
          origin <= k0;
        else if (k0 < job_fe)
          origin <= job_fs;
        else
          origin <= k0 - POS_W'(job_f);
        if (k0 < job_fs)
          index <= k0;
        else if (k0 < job_fe)
          index <= job_fs;
        else
          index <= k0 - POS_W'(job_f);
        row <= '0;
        row_start <= '0;
      end
      ROW_STARTS: begin
        row_start[POS_W*row +: POS_W] <= position;
        index <= index_next;
        row <= row + 1'b1;
        if (row == '0)
          deliver_len <= new_len;
      end
      FINISH:
        if (job_old_len > deliver_len)
          deliver_len <= job_old_len;
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    if (!rst_n)
      done <= 1'b0;
    else
      done <= state == FINISH;

  always_ff @(posedge clk)
    if (state == NORMALISE)
      bad <= !qm_ok || !low_bits_clear || !multiple_ok || job_e == '0;

endmodule
