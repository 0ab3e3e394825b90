// Bit selection of one COMBINE or TRANSMIT: k0, interleaver row starts and delivery length.
module harq_desc_calc
  import harq_pkg::*;
#(
  parameter int NUM_W = POS_W + 6               // k0 numerator c Ncb, with c at most 56
) (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic rx,                               // row starts as indices (COMBINE) or positions
  input logic [E_W-1:0] e,
  input logic [QM_W-1:0] qm,
  input logic [NUM_W-1:0] numerator,            // c Ncb of the RV's k0
  input logic [POS_W-1:0] divisor,              // n Zc of the base graph
  input logic [ZC_W-1:0] zc,
  input logic [F_W-1:0] f,
  input logic [POS_W-1:0] fs,
  input logic [POS_W-1:0] fe,
  input logic [POS_W-1:0] length,               // Ncb - F
  input logic [LEN_W-1:0] old_len,
  output logic busy,
  output logic done,
  output logic bad,                             // Qm or E not allowed
  output logic rows_clear,                      // the job's row starts go to zero
  output logic row_write,                       // row start of row row_index, unless bad
  output logic [3:0] row_index,
  output logic [POS_W-1:0] row_position,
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

  // QM DECODE
  // E/Qm is E shifted by the power of two in Qm, then divided exactly by its odd part.
  logic [1:0] qm_shift;
  logic [1:0] qm_odd;                           // 0: 1, 1: 3, 2: 5
  logic qm_ok;

  always_comb begin
    qm_shift = '0;
    qm_odd = '0;
    qm_ok = 1'b1;
    case (qm)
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

  // NORMALISATION
  function automatic logic [4:0] top_bit(input logic [E_W-1:0] value);
    top_bit = '0;
    for (int b = 0; b < E_W; b++)
      if (value[b])
        top_bit = 5'(b);
  endfunction

  // INPUTS
  // E is shifted and checked as it is taken, so that the steps below start from registers.
  logic job_rx;
  logic [E_W-1:0] job_e;
  logic [QM_W-1:0] job_qm;
  logic job_by_three;                           // the odd part of Qm is 3
  logic job_by_five;                            // the odd part of Qm is 5
  logic job_shape_ok;                           // Qm allowed, E a multiple of its power of two, E not 0
  logic [E_W-1:0] shifted_e;
  logic [POS_W-1:0] job_divisor;
  logic [ZC_W-1:0] job_zc;
  logic [F_W-1:0] job_f;
  logic [POS_W-1:0] job_fs;
  logic [POS_W-1:0] job_fe;
  logic [POS_W-1:0] job_length;
  logic [4:0] length_top;
  logic [LEN_W-1:0] job_old_len;

  always_ff @(posedge clk)
    if (start) begin
      job_rx <= rx;
      job_e <= e;
      job_qm <= qm;
      job_by_three <= qm_odd == 2'd1;
      job_by_five <= qm_odd == 2'd2;
      job_shape_ok <= qm_ok && (e & ((E_W'(1) << qm_shift) - E_W'(1))) == '0 && e != '0;
      shifted_e <= e >> qm_shift;
      job_divisor <= divisor;
      job_zc <= zc;
      job_f <= f;
      job_fs <= fs;
      job_fe <= fe;
      job_length <= length;
      length_top <= top_bit(E_W'(length));
      job_old_len <= old_len;
    end

  // DATAPATH REGISTERS
  logic [POS_W-1:0] partial;                    // division remainder, below n Zc
  logic [5:0] numerator_low;                    // numerator bits still to bring down
  logic quotient_bit;                           // last k0 quotient bit, added a cycle later
  logic [POS_W-1:0] k0;
  logic [2:0] bit_count;

  logic [E_W-1:0] quotient;                     // E/Qm, then reduced modulo Ncb - F
  logic [4:0] quotient_top;
  logic [E_W:0] length_shifted;
  logic [4:0] shift_count;

  logic [POS_W-1:0] index;
  logic [POS_W:0] step_back;                    // quotient - length, negative
  logic [3:0] row;
  logic [POS_W-1:0] origin;
  logic k0_below_fs;
  logic k0_below_fe;
  logic [POS_W-1:0] k0_less_f;
  logic [E_W:0] reach;                          // origin + E
  logic e_covers;                               // E reaches every index

  // K0 DIVISION
  // The remainder is shifted up against n Zc, so that each step is one compare of POS_W + 1
  // bits. c Ncb is below 64 n Zc, which leaves six quotient bits.
  logic [POS_W:0] partial_up;
  logic [POS_W+1:0] partial_less;
  logic partial_fits;

  assign partial_up = {partial, numerator_low[5]};
  assign partial_less = {1'b0, partial_up} - {2'b0, job_divisor};
  assign partial_fits = !partial_less[POS_W+1];

  // MULTIPLICATION BY THE INVERSE
  // An exact multiple of 3 or 5 is divided by multiplying with the inverse modulo 2^18
  // (0x2AAAB and 0x0CCCD) in four shift-and-add steps. The product is at most 0x15555 or
  // 0xCCCC exactly when E/2^j is such a multiple, which is the check of E.
  // Each step adds its low half in one cycle and its high half with that carry in the next,
  // so that the high half of a step runs beside the low half of the one after.
  localparam int HALF = E_W / 2;

  logic [HALF-1:0] product_low;                 // low half of the newest step
  logic [HALF-1:0] product_low_last;            // low half of the step before
  logic [HALF-1:0] product_high;
  logic product_carry;
  logic [1:0] low_step;
  logic [1:0] high_step;
  logic [E_W-1:0] low_source;
  logic [E_W-1:0] high_source;
  logic [HALF-1:0] low_shifted;
  logic [HALF-1:0] high_shifted;
  logic [HALF:0] low_sum;
  logic [HALF-1:0] high_sum;

  // Steps: e + e << 2 (e + e << 1 for 5), p + p << 4, p + p << 8, e + p << 1 (e + p << 2).
  function automatic logic [E_W-1:0] step_shift(input logic [1:0] step, input logic odd_five,
                                                input logic [E_W-1:0] value);
    case (step)
      2'd0: step_shift = odd_five ? value << 1 : value << 2;
      2'd1: step_shift = value << 4;
      2'd2: step_shift = value << 8;
      default: step_shift = odd_five ? value << 2 : value << 1;
    endcase
  endfunction

  assign low_source = low_step == 2'd0 ? shifted_e : {{HALF{1'b0}}, product_low};
  assign high_source = high_step == 2'd0 ? shifted_e : {product_high, product_low_last};
  assign low_shifted = HALF'(step_shift(low_step, job_by_five, low_source));
  assign high_shifted = HALF'(step_shift(high_step, job_by_five, high_source) >> HALF);
  assign low_sum = (low_step == 2'd1 || low_step == 2'd2 ? {1'b0, product_low} : {1'b0, shifted_e[HALF-1:0]})
                 + {1'b0, low_shifted};
  // The last step for 3 also adds e << 17, which flips the top bit by the low bit of e.
  assign high_sum = ((high_step == 2'd1 || high_step == 2'd2 ? product_high : shifted_e[E_W-1:HALF])
                     + high_shifted + HALF'(product_carry))
                  ^ {high_step == 2'd3 && job_by_three && shifted_e[0], {(HALF-1){1'b0}}};

  logic [E_W-1:0] row_length;
  logic multiple_ok;

  assign row_length = !job_by_three && !job_by_five ? shifted_e : {product_high, product_low_last};
  assign multiple_ok = !job_by_three && !job_by_five ? 1'b1
                     : job_by_three ? quotient <= E_W'(18'h15555)
                     : quotient <= E_W'(18'h0cccc);

  logic [4:0] first_shift;

  assign first_shift = quotient_top > length_top ? quotient_top - length_top : '0;

  // ROW STEP
  // Both sums are formed at once and the one without a wrap past Ncb - F is kept.
  logic [POS_W-1:0] index_sum;
  logic [POS_W:0] index_wrapped;
  logic [POS_W-1:0] index_next;
  logic [POS_W-1:0] position;

  assign index_sum = index + quotient[POS_W-1:0];
  assign index_wrapped = {1'b0, index} + step_back;
  assign index_next = index_wrapped[POS_W] ? index_sum : index_wrapped[POS_W-1:0];
  assign position = job_rx || index < job_fs ? index : index + POS_W'(job_f);

  // DELIVERY LENGTH
  // The new length is min(origin + E, Ncb - F), at least the old one.
  logic reach_over;
  logic reach_above_old;
  logic length_above_old;
  logic [LEN_W-1:0] new_len;

  assign reach_over = e_covers || reach > (E_W+1)'(job_length);
  assign reach_above_old = reach > (E_W+1)'(job_old_len);
  assign length_above_old = LEN_W'(job_length) > job_old_len;
  assign new_len = reach_over ? (length_above_old ? LEN_W'(job_length) : job_old_len)
                              : (reach_above_old ? LEN_W'(reach) : job_old_len);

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

  // ROW STARTS
  // They are written straight into the job, which is free while its kind is calculated, a
  // cycle after they are found, which is still before the job is handed over.
  assign rows_clear = state == ORIGIN;

  always_ff @(posedge clk)
    if (!rst_n)
      row_write <= 1'b0;
    else
      row_write <= state == ROW_STARTS && !bad;

  always_ff @(posedge clk)
    if (state == ROW_STARTS) begin
      row_index <= row;
      row_position <= position;
    end

  always_ff @(posedge clk) begin
    case (state)
      IDLE:
        if (start) begin
          bit_count <= 3'd5;
          partial <= numerator[NUM_W-1:6];
          numerator_low <= numerator[5:0];
          quotient_bit <= 1'b0;
          k0 <= '0;
          low_step <= 2'd0;
          high_step <= 2'd3;
        end
      DIVIDE: begin
        partial <= partial_fits ? partial_less[POS_W-1:0] : partial_up[POS_W-1:0];
        numerator_low <= numerator_low << 1;
        quotient_bit <= partial_fits;
        k0 <= (k0 << 1) + (quotient_bit ? POS_W'(job_zc) : '0);
        if (bit_count >= 3'd2) begin
          product_low <= low_sum[HALF-1:0];
          product_carry <= low_sum[HALF];
        end
        product_low_last <= product_low;
        low_step <= low_step + 1'b1;
        high_step <= high_step + 1'b1;
        if (bit_count <= 3'd4 && bit_count != '0)
          product_high <= high_sum;
        // The product has taken its last step by the last cycle here.
        if (bit_count == '0) begin
          quotient <= row_length;
          quotient_top <= top_bit(row_length);
        end
        bit_count <= bit_count - 1'b1;
      end
      NORMALISE: begin
        k0 <= (k0 << 1) + (quotient_bit ? POS_W'(job_zc) : '0);
        length_shifted <= (E_W+1)'(job_length) << first_shift;
        shift_count <= first_shift;
      end
      REDUCE: begin
        if ((E_W+1)'(quotient) >= length_shifted)
          quotient <= quotient - E_W'(length_shifted);
        length_shifted <= length_shifted >> 1;
        shift_count <= shift_count - 1'b1;
        k0_below_fs <= k0 < job_fs;
        k0_below_fe <= k0 < job_fe;
        k0_less_f <= k0 - POS_W'(job_f);
      end
      ORIGIN: begin
        // A k0 among the fillers starts at the first position after them.
        if (k0_below_fs)
          origin <= k0;
        else if (k0_below_fe)
          origin <= job_fs;
        else
          origin <= k0_less_f;
        if (k0_below_fs)
          index <= k0;
        else if (k0_below_fe)
          index <= job_fs;
        else
          index <= k0_less_f;
        step_back <= {1'b0, quotient[POS_W-1:0]} - {1'b0, job_length};
        e_covers <= job_e >= E_W'(job_length);
        row <= '0;
      end
      ROW_STARTS: begin
        index <= index_next;
        row <= row + 1'b1;
        if (row == '0)
          reach <= (E_W+1)'(origin) + (E_W+1)'(job_e);
      end
      FINISH:
        deliver_len <= new_len;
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
      bad <= !job_shape_ok || !multiple_ok;

endmodule
