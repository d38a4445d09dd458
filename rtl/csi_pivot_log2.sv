// Determinants of one chain as sums of squares, their log2 and the six scores.
module csi_pivot_log2 (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [34:0] value_real,
  input  logic signed [34:0] value_imaginary,
  input  logic [4:0]         value_tag,
  input  logic [1:0]         value_kind,
  input  logic               capture,
  input  logic [2:0]         beam,
  input  logic               phase,
  input  logic [1:0]         r_exponent,
  input  logic [5:0]         adjugate_exponent,
  input  logic [15:0]        rank4,
  input  logic [63:0]        offsets,
  output logic               score_valid,
  output logic [2:0]         score_beam,
  output logic               score_phase,
  output logic [95:0]        score_data,
  output logic               busy
);

  // Tags of the values, as the column unit sends them; a value tagged t leaves its square in step t + 4
  localparam logic [4:0] TAG_R33 = 5'd1;
  localparam logic [4:0] TAG_S2 = 5'd2;
  localparam logic [4:0] TAG_R11 = 5'd3;
  localparam logic [4:0] TAG_P0 = 5'd4;      // or, of kind 2, mc of the phase 0 chain before
  localparam logic [4:0] TAG_R22 = 5'd5;
  localparam logic [4:0] TAG_Y0 = 5'd6;
  localparam logic [4:0] TAG_Y1 = 5'd7;
  localparam logic [4:0] TAG_A10 = 5'd8;
  localparam logic [4:0] TAG_A11 = 5'd9;
  localparam logic [4:0] TAG_M01 = 5'd10;
  localparam logic [4:0] TAG_A30 = 5'd11;
  localparam logic [4:0] TAG_PB = 5'd12;     // kind 1: Q33 YS
  localparam logic [4:0] TAG_A31 = 5'd13;
  localparam logic [4:0] TAG_Z0 = 5'd14;
  localparam logic [4:0] TAG_Z1 = 5'd15;
  localparam logic [4:0] TAG_M02 = 5'd16;
  localparam logic [4:0] TAG_Z2 = 5'd17;
  localparam logic [4:0] TAG_Z3 = 5'd18;
  localparam logic [4:0] TAG_PA = 5'd19;     // kind 1: XA XC
  localparam logic [4:0] TAG_M12 = 5'd22;

  localparam logic [5:0] VALUE_BITS = 6'd9;    // parts within 2^9 before they are squared
  localparam logic [5:0] FACTOR_BITS = 6'd9;   // mantissas within 2^9 before a product

  typedef struct packed {
    logic [21:0] mantissa;
    logic [5:0]  exponent;
  } float_t;

  // SUMS OF THE CHAIN
  // Q33 = |R33|^2, XC = Q33 + |S2|^2, YS = |R22|^2 + |y0|^2 + |y1|^2, D1 = XC + |A c1 row 0|^2 + |A c1
  // row 1|^2 and D3 likewise, D14 = |m01|^2 + Q33 YS + |m02|^2 + |m12|^2, ZZ = |z0|^2 + ... + |z3|^2, and
  // in phase 0 XA = |R11|^2 + |P0|^2 and D13 = XA XC + |mc|^2. Registers are shared where the lives do not
  // overlap: Q33 then D1 from step 12, XA then D13, and YS, then D3 from step 15, then ZZ from step 18.
  float_t q33_d1;
  float_t xc;
  float_t xa_d13;
  float_t ys_d3_zz;
  float_t d14;

  // SQUARES
  // A value's parts are shifted, with rounding, to lie within 2^9 by the bit length of their two's
  // complement fields; the square's exponent is twice the shift. A product of two sums (kind 1) takes
  // both mantissas rounded to lie within 2^9 and squares a + b and a - b: their difference is 4 a b.
  function automatic logic [5:0] length_of(input logic [33:0] bits);
    logic [5:0] length;
    length = 6'd0;
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      if (bits[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [5:0] excess(input logic [5:0] length, input logic [5:0] keep);
    return length > keep ? length - keep : 6'd0;
  endfunction

  logic               is_product;
  float_t             factor_a;
  float_t             factor_b;
  logic [5:0]         value_shift;
  logic [5:0]         a_shift;
  logic [5:0]         b_shift;

  assign is_product = value_kind == 2'd1;

  // PB and PA differ in bit 4 of their tags
  always_comb begin
    if (value_tag[4]) begin
      factor_a = xa_d13;
      factor_b = xc;
    end else begin
      factor_a = q33_d1;
      factor_b = ys_d3_zz;
    end
    value_shift = excess(length_of((value_real[33:0] ^ {34{value_real[34]}})
        | (value_imaginary[33:0] ^ {34{value_imaginary[34]}})), VALUE_BITS);
    a_shift = excess(length_of(34'(factor_a.mantissa)), FACTOR_BITS);
    b_shift = excess(length_of(34'(factor_b.mantissa)), FACTOR_BITS);
  end

  // The shifts are registered less one, with a flag for a shift of zero; the square's exponent is the
  // factors' exponents plus both shifts.
  logic signed [34:0] shift_real;
  logic signed [34:0] shift_imaginary;
  logic [5:0]         shift_less_real;
  logic [5:0]         shift_less_imaginary;
  logic               shift_round_real;
  logic               shift_round_imaginary;
  logic [5:0]         shift_exponent;
  logic               shift_product;
  logic [4:0]         shift_tag;
  logic [1:0]         shift_kind;

  always_ff @(posedge clk) begin
    logic [5:0] real_amount;
    logic [5:0] imaginary_amount;
    if (rst) begin
      shift_tag <= '0;
    end else begin
      shift_tag <= value_tag;
    end
    shift_kind <= value_kind;
    shift_product <= is_product;
    if (is_product) begin
      shift_real <= 35'(factor_a.mantissa);
      shift_imaginary <= 35'(factor_b.mantissa);
      real_amount = a_shift;
      imaginary_amount = b_shift;
      shift_exponent <= factor_a.exponent + factor_b.exponent;
    end else begin
      shift_real <= value_real;
      shift_imaginary <= value_imaginary;
      real_amount = value_shift;
      imaginary_amount = value_shift;
      shift_exponent <= 6'd0;
    end
    shift_less_real <= real_amount == 6'd0 ? 6'd0 : real_amount - 6'd1;
    shift_less_imaginary <= imaginary_amount == 6'd0 ? 6'd0 : imaginary_amount - 6'd1;
    shift_round_real <= real_amount != 6'd0;
    shift_round_imaginary <= imaginary_amount != 6'd0;
  end

  // rnd(v, s) is ((v >> (s - 1)) + 1) >> 1
  function automatic logic signed [10:0] round_down(input logic signed [34:0] value, input logic [5:0] less,
                                                    input logic round);
    logic signed [34:0] shifted;
    logic signed [11:0] rounded;
    shifted = value >>> less;
    rounded = (shifted[11:0] + 12'sd1) >>> 1;
    return round ? rounded[10:0] : shifted[10:0];
  endfunction

  logic signed [11:0] part_real;
  logic signed [11:0] part_imaginary;
  logic [5:0]         part_exponent;
  logic               part_product;
  logic [4:0]         part_tag;
  logic [1:0]         part_kind;

  always_ff @(posedge clk) begin
    logic signed [10:0] rounded_real;
    logic signed [10:0] rounded_imaginary;
    rounded_real = round_down(shift_real, shift_less_real, shift_round_real);
    rounded_imaginary = round_down(shift_imaginary, shift_less_imaginary, shift_round_imaginary);
    if (rst) begin
      part_tag <= '0;
    end else begin
      part_tag <= shift_tag;
    end
    part_kind <= shift_kind;
    part_product <= shift_product;
    part_exponent <= shift_exponent + shift_less_real + 6'(shift_round_real) + shift_less_imaginary
        + 6'(shift_round_imaginary);
    if (shift_product) begin
      part_real <= 12'(rounded_real) + 12'(rounded_imaginary);
      part_imaginary <= 12'(rounded_real) - 12'(rounded_imaginary);
    end else begin
      part_real <= 12'(rounded_real);
      part_imaginary <= 12'(rounded_imaginary);
    end
  end

  logic [20:0]        squares_real;
  logic [20:0]        squares_imaginary;
  logic [5:0]         squares_exponent;
  logic               squares_product;
  logic [4:0]         squares_tag;
  logic [1:0]         squares_kind;

  // x^2 from |x| = m + s, m the complement of a negative x: m^2 + s (2 m + 1), with the square of m from
  // its bit products, each pair once
  function automatic logic [20:0] square_of(input logic signed [11:0] value);
    logic [10:0] magnitude;
    logic        negative;
    logic [20:0] total;
    negative = value[11];
    magnitude = value[10:0] ^ {11{negative}};
    total = 21'(negative) + (negative ? 21'(magnitude) << 1 : 21'd0);
    for (int i = 0; i < 11; i++) begin
      total = total + (magnitude[i] ? 21'd1 << (2 * i) : 21'd0);
      for (int j = i + 1; j < 11; j++) begin
        total = total + ((magnitude[i] & magnitude[j]) ? 21'd1 << (i + j + 1) : 21'd0);
      end
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      squares_tag <= '0;
    end else begin
      squares_tag <= part_tag;
    end
    squares_kind <= part_kind;
    squares_product <= part_product;
    squares_exponent <= part_exponent;
    squares_real <= square_of(part_real);
    squares_imaginary <= square_of(part_imaginary);
  end

  // TERM AND ITS SUM
  // The sum's registers are picked here from the tag, a step ahead of the sum: other and write hold one bit
  // each for Q33/D1, XC, XA/D13, YS/D3/ZZ and D14. The shifts of the sum are found here too, from the
  // exponent that the picked register will hold, which the sum of this step may be writing.
  logic [20:0] square;
  logic [4:0]  square_tag;
  logic [4:0]  other_pick;
  logic [4:0]  write_pick;
  logic [5:0]  term_shift;
  logic [5:0]  other_shift;
  logic [5:0]  sum_exponent;
  logic        square_last_z3;
  logic        square_last_m12;
  logic        square_last_mc;
  logic        square_d1;
  logic        square_d3;
  logic [4:0]  other_next;
  logic [5:0]  other_exponent;

  always_comb begin
    case (squares_tag)
      TAG_S2, TAG_A11: other_next = 5'b00001;
      TAG_A10, TAG_A30: other_next = 5'b00010;
      TAG_P0: other_next = 5'b00100;
      TAG_Y0, TAG_Y1, TAG_A31, TAG_Z1, TAG_Z2, TAG_Z3: other_next = 5'b01000;
      TAG_PB, TAG_M02, TAG_M12: other_next = 5'b10000;
      default: other_next = 5'b00000;
    endcase
    other_exponent = (other_next[0] ? (write_pick[0] ? sum_exponent : q33_d1.exponent) : 6'd0)
        | (other_next[1] ? (write_pick[1] ? sum_exponent : xc.exponent) : 6'd0)
        | (other_next[2] ? (write_pick[2] ? sum_exponent : xa_d13.exponent) : 6'd0)
        | (other_next[3] ? (write_pick[3] ? sum_exponent : ys_d3_zz.exponent) : 6'd0)
        | (other_next[4] ? (write_pick[4] ? sum_exponent : d14.exponent) : 6'd0);
  end

  // A sum truncates both terms to the larger exponent. Both differences of the exponents are formed side by
  // side, so no negation follows the compare.
  always_ff @(posedge clk) begin
    logic       prior_mc;
    logic [6:0] term_over;
    logic [5:0] other_over;
    logic       other_larger;
    prior_mc = squares_kind == 2'd2;
    if (rst) begin
      square_tag <= '0;
      other_pick <= '0;
      write_pick <= '0;
      square_last_z3 <= 1'b0;
      square_last_m12 <= 1'b0;
      square_last_mc <= 1'b0;
      square_d1 <= 1'b0;
      square_d3 <= 1'b0;
    end else begin
      square_tag <= squares_tag;
      other_pick <= other_next;
      case (squares_tag)
        TAG_R33, TAG_A10, TAG_A11: write_pick <= 5'b00001;
        TAG_S2: write_pick <= 5'b00010;
        TAG_R11, TAG_P0, TAG_PA: write_pick <= 5'b00100;
        TAG_R22, TAG_Y0, TAG_Y1, TAG_A30, TAG_A31, TAG_Z0, TAG_Z1, TAG_Z2, TAG_Z3: write_pick <= 5'b01000;
        TAG_M01, TAG_PB, TAG_M02, TAG_M12: write_pick <= 5'b10000;
        default: write_pick <= 5'b00000;
      endcase
      square_last_z3 <= squares_tag == TAG_Z3;
      square_last_m12 <= squares_tag == TAG_M12;
      square_last_mc <= squares_tag == TAG_P0 && prior_mc;
      square_d1 <= squares_tag == TAG_A30;
      square_d3 <= squares_tag == TAG_Z0;
    end
    square <= squares_product ? (squares_real - squares_imaginary) >> 2 : squares_real + squares_imaginary;
    term_over = {1'b0, squares_exponent} - {1'b0, other_exponent};
    other_over = other_exponent - squares_exponent;
    other_larger = term_over[6];
    term_shift <= other_larger ? other_over : 6'd0;
    other_shift <= other_larger ? 6'd0 : term_over[5:0];
    sum_exponent <= other_larger ? other_exponent : squares_exponent;
  end

  // FLOATING SUMS
  // Every sum takes one term a step, starting from the term or from Q33 or XC.
  logic [21:0] other_mantissa;
  float_t      sum;

  assign other_mantissa = (other_pick[0] ? q33_d1.mantissa : '0) | (other_pick[1] ? xc.mantissa : '0)
      | (other_pick[2] ? xa_d13.mantissa : '0) | (other_pick[3] ? ys_d3_zz.mantissa : '0)
      | (other_pick[4] ? d14.mantissa : '0);
  assign sum.mantissa = (22'(square) >> term_shift) + (other_mantissa >> other_shift);
  assign sum.exponent = sum_exponent;

  always_ff @(posedge clk) begin
    if (write_pick[0]) begin
      q33_d1 <= sum;
    end
    if (write_pick[1]) begin
      xc <= sum;
    end
    if (write_pick[2]) begin
      xa_d13 <= sum;
    end
    if (write_pick[3]) begin
      ys_d3_zz <= sum;
    end
    if (write_pick[4]) begin
      d14 <= sum;
    end
  end

  // CHAIN CONTEXT
  // The base and the offsets may change after step 22 of a subband's last chain, so what is read later is
  // captured in step 12: the offsets of ranks 2 and 3 and the adjugate's exponent, read from step 23 on,
  // and R's exponent for D14, read in step 3 of the next chain, and for the D13 of a phase 0 chain, read
  // during the next chain.
  logic [1:0]  chain_scale;
  logic [5:0]  chain_adjugate_exponent;
  logic [15:0] chain_offset [2];

  always_ff @(posedge clk) begin
    if (capture) begin
      chain_scale <= r_exponent;
      chain_adjugate_exponent <= adjugate_exponent;
      chain_offset[0] <= offsets[31:16];
      chain_offset[1] <= offsets[47:32];
    end
  end

  // LOG2 INPUT
  // Fields: 0 D1, 1 D3, 2 D13, 3 D14, 4 rank 3, each read once its last term is in. A rank 1
  // determinant carries twice R's exponent, a rank 2 one a factor 4 and four times R's exponent, rank 3 a
  // factor 16 and twice the adjugate's exponent.
  logic        after_z3;
  logic        after_m12;
  logic        after_mc;
  logic        log_start;
  float_t      log_source;
  logic [2:0]  log_field;
  logic [7:0]  log_extra;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_z3 <= 1'b0;
      after_m12 <= 1'b0;
      after_mc <= 1'b0;
    end else begin
      after_z3 <= square_last_z3;
      after_m12 <= square_last_m12;
      after_mc <= square_last_mc;
    end
  end

  always_comb begin
    log_start = 1'b1;
    log_source = q33_d1;
    log_field = 3'd0;
    log_extra = {5'd0, r_exponent, 1'b0};
    if (square_d1) begin
      log_source = q33_d1;
    end else if (square_d3) begin
      log_source = ys_d3_zz;
      log_field = 3'd1;
    end else if (after_z3) begin
      log_source = ys_d3_zz;
      log_field = 3'd4;
      log_extra = 8'd4 + {1'b0, chain_adjugate_exponent, 1'b0};
    end else if (after_m12) begin
      log_source = d14;
      log_field = 3'd3;
      log_extra = 8'd2 + {4'd0, chain_scale, 2'd0};
    end else if (after_mc) begin
      log_source = xa_d13;
      log_field = 3'd2;
      log_extra = 8'd2 + {4'd0, chain_scale, 2'd0};
    end else begin
      log_start = 1'b0;
    end
  end

  // LEADING ONE AND NORMALIZE
  // The seven bits below the leading one index the table; the characteristic is the leading one's place
  // plus the exponent, below 256 for every base.
  logic [4:0]  leading;
  logic [9:0]  characteristic;
  logic [21:0] normalized;
  logic        stage2_valid;
  logic [6:0]  stage2_fraction;
  logic [7:0]  stage2_characteristic;
  logic        stage2_positive;
  logic [2:0]  stage2_field;

  always_comb begin
    leading = 5'd0;
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      if (log_source.mantissa[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
  end

  assign characteristic = 10'(leading) + 10'(log_source.exponent) + 10'(log_extra);
  assign normalized = log_source.mantissa << (5'd21 - leading);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= log_start;
    end
    stage2_fraction <= normalized[20:14];
    stage2_characteristic <= characteristic[7:0];
    stage2_positive <= log_source.mantissa != 22'd0;
    stage2_field <= log_field;
  end

  // TABLE AND OFFSET
  // The offset is added in two parts: the upper byte to the characteristic, with and without the carry
  // that the lower byte will give.
  logic [7:0]  fraction_log;
  logic [15:0] offset;
  logic [7:0]  kept_characteristic;
  logic        stage3_valid;
  logic [8:0]  stage3_lower;
  logic [8:0]  stage3_upper;
  logic [8:0]  stage3_upper_carry;
  logic [2:0]  stage3_field;

  csi_pivot_log2_table u_table (
    .index (stage2_fraction),
    .value (fraction_log)
  );

  always_comb begin
    case (stage2_field)
      3'd0, 3'd1: offset = offsets[15:0];
      3'd2, 3'd3: offset = chain_offset[0];
      default:    offset = chain_offset[1];
    endcase
  end

  assign kept_characteristic = stage2_positive ? stage2_characteristic : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
    stage3_lower <= 9'(stage2_positive ? fraction_log : 8'd0) + 9'(offset[7:0]);
    stage3_upper <= 9'(kept_characteristic) + 9'(offset[15:8]);
    stage3_upper_carry <= 9'(kept_characteristic) + 9'(offset[15:8]) + 9'd1;
    stage3_field <= stage2_field;
  end

  // SCORE
  // Rank 4 and the chain's beam and phase go with the D1 score. The scores leave six steps after D14's:
  // by then a phase 0 chain has its D13 score too, and a phase 1 chain keeps that of the phase 0 chain
  // before it, whose determinant is the same.
  localparam int HOLD = 6;
  logic [8:0]      upper;
  logic [15:0]     score;
  logic            first_score;
  logic            d14_score;
  logic [HOLD-1:0] hold;
  logic [2:0]      pending_beam;
  logic            pending_phase;

  // Rank 4 with its offset, read with the D1 score in step 18
  logic [16:0] rank4_score;

  assign rank4_score = 17'(rank4) + 17'(offsets[63:48]);
  assign upper = stage3_lower[8] ? stage3_upper_carry : stage3_upper;
  assign score = upper[8] ? 16'hFFFF : {upper[7:0], stage3_lower[7:0]};
  assign first_score = stage3_valid && stage3_field == 3'd0;
  assign d14_score = stage3_valid && stage3_field == 3'd3;

  always_ff @(posedge clk) begin
    for (int field = 0; field < 5; field++) begin
      if (stage3_valid && stage3_field == 3'(field)) begin
        score_data[16 * field +: 16] <= score;
      end
    end
    if (first_score) begin
      score_data[95:80] <= rank4_score[16] ? 16'hFFFF : rank4_score[15:0];
      pending_beam <= beam;
      pending_phase <= phase;
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= '0;
      score_valid <= 1'b0;
      score_beam <= 3'd0;
      score_phase <= 1'b0;
    end else begin
      hold <= {hold[HOLD-2:0], d14_score};
      score_valid <= hold[HOLD-1];
      if (hold[HOLD-1]) begin
        score_beam <= pending_beam;
        score_phase <= pending_phase;
      end
    end
  end

  assign busy = value_tag != '0 || shift_tag != '0 || part_tag != '0 || squares_tag != '0 || square_tag != '0
      || after_z3 || after_m12 || after_mc || stage2_valid || stage3_valid || hold != '0 || score_valid;

  // CHECKS
  characteristic_range : assert property (@(posedge clk) disable iff (rst)
      !(log_start && characteristic[9:8] != 2'd0));

endmodule
