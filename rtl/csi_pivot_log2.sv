// Determinants, log2 and scores of one chain from its Gram entries.
module csi_pivot_log2 (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [2:0]         beam,
  input  logic               phase,
  input  logic signed [21:0] g11,
  input  logic signed [21:0] g33,
  input  logic signed [21:0] g44,
  input  logic signed [21:0] g13_real,
  input  logic signed [21:0] g13_imag,
  input  logic signed [21:0] g14_real,
  input  logic signed [21:0] g14_imag,
  input  logic signed [21:0] complement,
  input  logic [6:0]         gram_exponent,
  input  logic [7:0]         adjugate_exponent,
  input  logic [15:0]        rank4,
  input  logic [63:0]        offsets,
  output logic               score_valid,
  output logic [2:0]         score_beam,
  output logic               score_phase,
  output logic [95:0]        score_data,
  output logic               busy
);

  // SCHEDULE
  // Step 0 is the cycle after start, thirteen cycles after the chain's first Gram step. The sums
  // are read while they hold still: the real ones in steps 0-15, the imaginary ones in steps 6-24
  // and the complement in steps 14-30. The base and the offsets are read only at start.
  //   steps 0, 3, 6, 9, 12, 15  operands of G11 G33, G13r^2, G13i^2, G11 G44, G14r^2, G14i^2
  //   steps 1-18                17x3 and 17x4 partial products of one six-bit digit each
  //   steps 2-19                digit products, in place
  //   steps 3-20                determinant sums, det13 ready in step 12, det14 from step 21
  //   steps 12-15, 21           log2 of det13, G11, G33, complement, det14
  //   steps 14-17, 23           scores of det13, G11, G33, complement, det14
  //   step 24                   score_valid (the next chain's step 0)
  // The rank 4 score leaves the base at start and is written in step 1.
  localparam int LAST_STEP = 23;
  logic        active;
  logic [4:0]  step;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step <= 5'd0;
    end else if (start) begin
      active <= 1'b1;
      step <= 5'd0;
    end else if (active) begin
      if (step == 5'(LAST_STEP)) begin
        active <= 1'b0;
      end
      step <= step + 5'd1;
    end
  end

  assign busy = active || score_valid;

  // CHAIN CONTEXT
  // Held for the whole chain, since the base may change before its last scores.
  logic signed [6:0]  chain_gram_exponent;
  logic signed [7:0]  chain_adjugate_exponent;
  logic        [15:0] chain_offset [3];
  logic        [16:0] chain_rank4;
  logic        [2:0]  chain_beam;
  logic               chain_phase;
  logic        [16:0] rank4_sum;

  assign rank4_sum = 17'(rank4) + 17'(offsets[63:48]);

  always_ff @(posedge clk) begin
    if (start) begin
      chain_gram_exponent <= signed'(gram_exponent);
      chain_adjugate_exponent <= signed'(adjugate_exponent);
      chain_offset[0] <= offsets[15:0];
      chain_offset[1] <= offsets[31:16];
      chain_offset[2] <= offsets[47:32];
      chain_rank4 <= rank4_sum;
      chain_beam <= beam;
      chain_phase <= phase;
    end
  end

  // OPERANDS
  // Each sum is rounded by four bits to 17 bits; the second operand then leaves six bits at a time.
  logic               read;
  logic signed [21:0] first_sum;
  logic signed [21:0] second_sum;
  logic               square;
  logic signed [17:0] first_rounded;
  logic signed [17:0] second_rounded;
  logic signed [16:0] first_operand;
  logic signed [16:0] second_operand;
  logic               product_negative;
  logic               product_first;

  assign read = active && (step == 5'd0 || step == 5'd3 || step == 5'd6 || step == 5'd9
      || step == 5'd12 || step == 5'd15);

  always_comb begin
    square = 1'b1;
    second_sum = g33;
    case (step)
      5'd0: begin
        first_sum = g11;
        square = 1'b0;
      end
      5'd3:    first_sum = g13_real;
      5'd6:    first_sum = g13_imag;
      5'd9: begin
        first_sum = g11;
        second_sum = g44;
        square = 1'b0;
      end
      5'd12:   first_sum = g14_real;
      default: first_sum = g14_imag;
    endcase
  end

  assign first_rounded = 18'((first_sum + 22'sd8) >>> 4);
  assign second_rounded = square ? first_rounded : 18'((second_sum + 22'sd8) >>> 4);

  always_ff @(posedge clk) begin
    if (read) begin
      first_operand <= first_rounded[16:0];
      product_negative <= square;
      product_first <= !square;
    end
    if (read) begin
      second_operand <= second_rounded[16:0];
    end else begin
      second_operand <= second_operand >>> 6;
    end
  end

  // PARTIAL PRODUCTS
  // Digits 0 and 1 are unsigned six-bit fields, digit 2 the signed top five bits. Each digit
  // splits into an unsigned low half and a signed high half of three bits.
  logic               multiplying;
  logic [1:0]         digit;
  logic signed [3:0]  digit_high;
  logic               half_valid;
  logic signed [19:0] half_low;
  logic signed [20:0] half_high;
  logic [1:0]         half_digit;
  logic               half_negative;
  logic               half_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiplying <= 1'b0;
      digit <= 2'd0;
      half_valid <= 1'b0;
    end else begin
      if (read) begin
        multiplying <= 1'b1;
        digit <= 2'd0;
      end else if (multiplying) begin
        if (digit == 2'd2) begin
          multiplying <= 1'b0;
        end
        digit <= digit + 2'd1;
      end
      half_valid <= multiplying;
    end
  end

  assign digit_high = {digit == 2'd2 && second_operand[5], second_operand[5:3]};

  always_ff @(posedge clk) begin
    half_low <= 20'(first_operand) * 20'(signed'({1'b0, second_operand[2:0]}));
    half_high <= 21'(first_operand) * 21'(digit_high);
    half_digit <= digit;
    half_negative <= product_negative;
    half_clear <= product_first && digit == 2'd0;
  end

  // Each digit product leaves in place and inverted for a subtraction, zero between products
  logic signed [23:0] digit_product;
  logic signed [34:0] placed;
  logic        [34:0] partial;
  logic               partial_carry;
  logic               partial_clear;

  assign digit_product = 24'(half_low) + (24'(half_high) <<< 3);

  always_comb begin
    case (half_digit)
      2'd0:    placed = 35'(digit_product);
      2'd1:    placed = 35'(digit_product) <<< 6;
      default: placed = 35'(digit_product) <<< 12;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_carry <= 1'b0;
      partial_clear <= 1'b0;
    end else begin
      partial_carry <= half_valid && half_negative;
      partial_clear <= half_valid && half_clear;
    end
  end

  always_ff @(posedge clk) begin
    partial <= half_valid ? placed ^ {35{half_negative}} : 35'd0;
  end

  // DETERMINANTS
  // Two halves with the carry between them held back a cycle, so no carry runs through both:
  // the sum is (upper + carry) 2^18 + lower. The first digit of a determinant (positive, no
  // carry) replaces the sum.
  logic [17:0]        determinant_lower;
  logic [16:0]        determinant_upper;
  logic               determinant_carry;
  logic signed [34:0] determinant;

  always_ff @(posedge clk) begin
    if (partial_clear) begin
      determinant_lower <= partial[17:0];
      determinant_upper <= partial[34:18];
      determinant_carry <= 1'b0;
    end else begin
      {determinant_carry, determinant_lower} <= {1'b0, determinant_lower} + {1'b0, partial[17:0]}
          + 19'(partial_carry);
      determinant_upper <= determinant_upper + partial[34:18] + 17'(determinant_carry);
    end
  end

  assign determinant = {determinant_upper + 17'(determinant_carry), determinant_lower};

  // LOG2 INPUT
  // Kind 0 takes the Gram exponent, kind 1 (determinants) twice it plus eight, kind 2 the
  // adjugate exponent plus four.
  logic               log_start;
  logic signed [34:0] log_input;
  logic [1:0]         log_kind;
  logic [2:0]         log_field;
  logic [5:0]         leading;

  always_comb begin
    log_start = active;
    log_input = determinant;
    log_kind = 2'd1;
    log_field = 3'd2;
    case (step)
      5'd12:   log_field = 3'd2;
      5'd13: begin
        log_input = 35'(g11);
        log_kind = 2'd0;
        log_field = 3'd0;
      end
      5'd14: begin
        log_input = 35'(g33);
        log_kind = 2'd0;
        log_field = 3'd1;
      end
      5'd15: begin
        log_input = 35'(complement);
        log_kind = 2'd2;
        log_field = 3'd4;
      end
      5'd21:   log_field = 3'd3;
      default: log_start = 1'b0;
    endcase
  end

  always_comb begin
    leading = 6'd0;
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      if (log_input[bit_index]) begin
        leading = 6'(bit_index);
      end
    end
  end

  logic               stage1_valid;
  logic [33:0]        stage1_value;
  logic               stage1_positive;
  logic [5:0]         stage1_leading;
  logic [1:0]         stage1_kind;
  logic [2:0]         stage1_field;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= log_start;
    end
  end

  always_ff @(posedge clk) begin
    stage1_value <= log_input[33:0];
    stage1_positive <= !log_input[34] && log_input != 35'sd0;
    stage1_leading <= leading;
    stage1_kind <= log_kind;
    stage1_field <= log_field;
  end

  // NORMALIZE
  logic signed [8:0]  exponent;
  logic [32:0]        normalized;
  logic               stage2_valid;
  logic [6:0]         stage2_fraction;
  logic signed [8:0]  stage2_characteristic;
  logic               stage2_positive;
  logic [2:0]         stage2_field;

  always_comb begin
    case (stage1_kind)
      2'd0:    exponent = 9'(chain_gram_exponent);
      2'd1:    exponent = (9'(chain_gram_exponent) <<< 1) + 9'sd8;
      default: exponent = 9'(chain_adjugate_exponent) + 9'sd4;
    endcase
  end

  assign normalized = 33'(stage1_value << (6'd33 - stage1_leading));

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_fraction <= 7'(normalized >> 26);
    stage2_characteristic <= 9'(stage1_leading) + exponent;
    stage2_positive <= stage1_positive;
    stage2_field <= stage1_field;
  end

  // SCORE
  // A non-positive value or a negative characteristic gives 0, before the offset.
  logic [7:0]         fraction_log;
  logic [15:0]        log_value;
  logic [15:0]        offset;
  logic [16:0]        score_sum;

  csi_pivot_log2_table u_table (
    .index (stage2_fraction),
    .value (fraction_log)
  );

  assign log_value = (stage2_positive && !stage2_characteristic[8])
      ? {stage2_characteristic[7:0], fraction_log} : 16'd0;

  always_comb begin
    case (stage2_field)
      3'd0, 3'd1: offset = chain_offset[0];
      3'd2, 3'd3: offset = chain_offset[1];
      default:    offset = chain_offset[2];
    endcase
  end

  assign score_sum = 17'(log_value) + 17'(offset);

  always_ff @(posedge clk) begin
    if (active && step == 5'd1) begin
      score_data[95:80] <= chain_rank4[16] ? 16'hFFFF : chain_rank4[15:0];
    end
    for (int field = 0; field < 5; field++) begin
      if (stage2_valid && stage2_field == 3'(field)) begin
        score_data[16 * field +: 16] <= score_sum[16] ? 16'hFFFF : score_sum[15:0];
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
      score_beam <= 3'd0;
      score_phase <= 1'b0;
    end else begin
      score_valid <= active && step == 5'(LAST_STEP);
      if (active && step == 5'(LAST_STEP)) begin
        score_beam <= chain_beam;
        score_phase <= chain_phase;
      end
    end
  end

  // CHECKS
  // Every base that the R broadcast forms keeps the rounded sums within 17 bits.
  operand_range : assert property (@(posedge clk) disable iff (rst)
      !(read && (first_rounded[17] != first_rounded[16]
      || second_rounded[17] != second_rounded[16])));

endmodule
