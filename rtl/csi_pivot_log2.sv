// Determinants, log2 and scores of one chain from its Gram entries.
module csi_pivot_log2 (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [2:0]         capture,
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
  // Step 0 is the cycle after start, eighteen cycles after the chain's first Gram step. The sums
  // are read while they hold still: the real ones in steps 0-12, the imaginary ones in steps 6-15
  // and the complement in step 15.
  //   steps 0, 3, 6, 9, 12, 15  operands of G11 G33, G13r^2, G13i^2, G11 G44, G14r^2, G14i^2
  //   steps 2-19                carry-save partial products of one six-bit digit each
  //   steps 3-20                digit products
  //   steps 4-21                placed digit products
  //   steps 6-23                determinant sums, det13 final in step 14, det14 in step 23
  //   steps 10, 11, 14, 15, 23  log2 input: G11, G33, det13, complement, det14
  //   five cycles later         the score, G11's with rank 4, det14's with score_valid in step 29
  // The chain's context is captured in three later cycles (capture, steps 20-22 of the chain's
  // Gram sequence), after the previous chain's last use of each part (steps 9, 20 and 21) and
  // before the base may change.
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

  // CHAIN CONTEXT
  logic signed [6:0]  chain_gram_exponent;
  logic signed [7:0]  chain_adjugate_exponent;
  logic        [15:0] chain_offset [3];
  logic        [15:0] chain_rank4_log;
  logic        [15:0] chain_rank4_offset;
  logic        [16:0] chain_rank4;
  logic        [2:0]  chain_beam;
  logic               chain_phase;

  always_ff @(posedge clk) begin
    if (capture[0]) begin
      chain_rank4_log <= rank4;
      chain_rank4_offset <= offsets[63:48];
      chain_beam <= beam;
      chain_phase <= phase;
    end
    if (capture[1]) begin
      chain_gram_exponent <= signed'(gram_exponent);
      chain_adjugate_exponent <= signed'(adjugate_exponent);
    end
    if (capture[2]) begin
      chain_offset[0] <= offsets[15:0];
      chain_offset[1] <= offsets[31:16];
      chain_offset[2] <= offsets[47:32];
    end
  end

  // Rank 4 with its offset, a byte a cycle; settles three cycles after capture[0], before the
  // chain's G11 score, with which it is written
  logic [8:0]         rank4_lower;

  always_ff @(posedge clk) begin
    rank4_lower <= 9'(chain_rank4_log[7:0]) + 9'(chain_rank4_offset[7:0]);
    chain_rank4 <= {9'(chain_rank4_log[15:8]) + 9'(chain_rank4_offset[15:8]) + 9'(rank4_lower[8]),
                    rank4_lower[7:0]};
  end

  // OPERANDS
  // The reads are decoded a cycle ahead. The chosen sums are registered, then rounded by four
  // bits to 17 bits. The second operand then leaves six bits at a time.
  localparam int PRODUCTS = 6;
  localparam int LOG_READS = 5;
  logic [4:0]            next_step;
  logic                  next_active;
  logic [PRODUCTS-1:0]   read_select;
  logic [LOG_READS-1:0]  log_select;

  assign next_active = start || (active && step != 5'(LAST_STEP));
  assign next_step = start ? 5'd0 : step + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
      log_select <= '0;
    end else begin
      for (int product = 0; product < PRODUCTS; product++) begin
        read_select[product] <= next_active && next_step == 5'(3 * product);
      end
      log_select[0] <= next_active && next_step == 5'd10;
      log_select[1] <= next_active && next_step == 5'd11;
      log_select[2] <= next_active && next_step == 5'd14;
      log_select[3] <= next_active && next_step == 5'd15;
      log_select[4] <= next_active && next_step == 5'(LAST_STEP);
    end
  end

  logic signed [21:0] first_sum;
  logic signed [21:0] second_sum;
  logic               read_valid;
  logic signed [21:0] read_first;
  logic signed [21:0] read_second;
  logic               read_square;

  // Products: G11 G33, G13r^2, G13i^2, G11 G44, G14r^2, G14i^2
  always_comb begin
    first_sum = (g11 & {22{read_select[0] || read_select[3]}})
        | (g13_real & {22{read_select[1]}}) | (g13_imag & {22{read_select[2]}})
        | (g14_real & {22{read_select[4]}}) | (g14_imag & {22{read_select[5]}});
    second_sum = (g33 & {22{read_select[0]}}) | (g44 & {22{read_select[3]}})
        | (g13_real & {22{read_select[1]}}) | (g13_imag & {22{read_select[2]}})
        | (g14_real & {22{read_select[4]}}) | (g14_imag & {22{read_select[5]}});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |read_select;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= first_sum;
    read_second <= second_sum;
    read_square <= !(read_select[0] || read_select[3]);
  end

  logic signed [17:0] first_rounded;
  logic signed [17:0] second_rounded;
  logic signed [16:0] first_operand;
  logic signed [16:0] second_operand;
  logic               product_negative;
  logic               product_first;

  assign first_rounded = 18'((read_first + 22'sd8) >>> 4);
  assign second_rounded = 18'((read_second + 22'sd8) >>> 4);

  always_ff @(posedge clk) begin
    if (read_valid) begin
      first_operand <= first_rounded[16:0];
      product_negative <= read_square;
      product_first <= !read_square;
    end
    if (read_valid) begin
      second_operand <= second_rounded[16:0];
    end else begin
      second_operand <= second_operand >>> 6;
    end
  end

  // PARTIAL PRODUCTS
  // Digits 0 and 1 are unsigned six-bit fields, digit 2 the signed top five bits, whose bit 5
  // weighs -32. The six shifted first operands that the digit picks are reduced to a sum and a
  // carry word in three carry-save levels; the carry word's free bit 0 takes the one of the
  // negation.
  logic               multiplying;
  logic [1:0]         digit;
  logic               top;
  logic [23:0]        terms [6];
  logic [23:0]        save_sum [4];
  logic [23:0]        save_carry [4];
  logic               half_valid;
  logic [23:0]        half_sum;
  logic [23:0]        half_carry;
  logic [1:0]         half_digit;
  logic               half_negative;
  logic               half_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiplying <= 1'b0;
      digit <= 2'd0;
      half_valid <= 1'b0;
    end else begin
      if (read_valid) begin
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

  assign top = digit == 2'd2;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      terms[index] = second_operand[index] ? 24'(first_operand) << index : 24'd0;
    end
    terms[5] = second_operand[5] ? (24'(first_operand) << 5) ^ {24{top}} : 24'd0;
    save_sum[0] = terms[0] ^ terms[1] ^ terms[2];
    save_carry[0] = ((terms[0] & terms[1]) | (terms[0] & terms[2]) | (terms[1] & terms[2])) << 1;
    save_sum[1] = terms[3] ^ terms[4] ^ terms[5];
    save_carry[1] = ((terms[3] & terms[4]) | (terms[3] & terms[5]) | (terms[4] & terms[5])) << 1;
    save_sum[2] = save_sum[0] ^ save_carry[0] ^ save_sum[1];
    save_carry[2] = ((save_sum[0] & save_carry[0]) | (save_sum[0] & save_sum[1])
        | (save_carry[0] & save_sum[1])) << 1;
    save_sum[3] = save_sum[2] ^ save_carry[2] ^ save_carry[1];
    save_carry[3] = ((save_sum[2] & save_carry[2]) | (save_sum[2] & save_carry[1])
        | (save_carry[2] & save_carry[1])) << 1;
  end

  always_ff @(posedge clk) begin
    half_sum <= save_sum[3];
    half_carry <= {save_carry[3][23:1], second_operand[5] && top};
    half_digit <= digit;
    half_negative <= product_negative;
    half_clear <= product_first && digit == 2'd0;
  end

  // Each digit product is summed, lower twelve bits first, then placed. A subtraction takes
  // the inverted product: the lower part is inverted when it is registered and the upper part is
  // summed from inverted words with the carry inverted, since ~(a + b + c) = ~a + ~b + !c. Zero
  // between products.
  logic               digit_valid;
  logic [11:0]        digit_lower;
  logic               digit_lower_carry;
  logic [11:0]        digit_sum;
  logic [11:0]        digit_carry;
  logic [1:0]         digit_place;
  logic               digit_negative;
  logic               digit_clear;
  logic [12:0]        half_lower;
  logic [23:0]        digit_product;

  assign half_lower = 13'(half_sum[11:0]) + 13'(half_carry[11:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      digit_valid <= 1'b0;
    end else begin
      digit_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid) begin
      digit_lower <= half_lower[11:0] ^ {12{half_negative}};
      digit_lower_carry <= half_lower[12] ^ half_negative;
      digit_sum <= half_sum[23:12] ^ {12{half_negative}};
      digit_carry <= half_carry[23:12] ^ {12{half_negative}};
      digit_negative <= half_negative;
    end else begin
      digit_lower <= 12'd0;
      digit_lower_carry <= 1'b0;
      digit_sum <= 12'd0;
      digit_carry <= 12'd0;
      digit_negative <= 1'b0;
    end
    digit_place <= half_digit;
    digit_clear <= half_clear;
  end

  assign digit_product = {digit_sum + digit_carry + 12'(digit_lower_carry), digit_lower};

  // The places below a shifted product are ones when it is inverted
  logic [34:0]        placed;
  logic [34:0]        partial;
  logic               partial_carry;
  logic               partial_clear;

  always_comb begin
    case (digit_place)
      2'd0:    placed = 35'(signed'(digit_product));
      2'd1:    placed = {{5{digit_product[23]}}, digit_product, {6{digit_negative}}};
      default: placed = {digit_product[22:0], {12{digit_negative}}};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_carry <= 1'b0;
      partial_clear <= 1'b0;
    end else begin
      partial_carry <= digit_valid && digit_negative;
      partial_clear <= digit_valid && digit_clear;
    end
  end

  always_ff @(posedge clk) begin
    partial <= placed;
  end

  // DETERMINANTS
  // Three parts (bits 11:0, 23:12 and 34:24) with the carries between them held back a cycle
  // each, so no carry runs through two parts: the sum is lower + (middle + carry) 2^12 + (upper
  // + carry) 2^24. The first digit of a determinant (positive, no carry) replaces the sum.
  logic [11:0]        determinant_lower;
  logic [11:0]        determinant_middle;
  logic [10:0]        determinant_upper;
  logic               lower_carry;
  logic               middle_carry;
  logic [12:0]        lower_next;
  logic [12:0]        middle_next;

  assign lower_next = {1'b0, determinant_lower} + {1'b0, partial[11:0]} + 13'(partial_carry);
  assign middle_next = {1'b0, determinant_middle} + {1'b0, partial[23:12]} + 13'(lower_carry);

  always_ff @(posedge clk) begin
    if (partial_clear) begin
      determinant_lower <= partial[11:0];
      determinant_middle <= partial[23:12];
      determinant_upper <= partial[34:24];
      lower_carry <= 1'b0;
      middle_carry <= 1'b0;
    end else begin
      determinant_lower <= lower_next[11:0];
      determinant_middle <= middle_next[11:0];
      determinant_upper <= determinant_upper + partial[34:24] + 11'(middle_carry);
      lower_carry <= lower_next[12];
      middle_carry <= middle_next[12];
    end
  end

  // LOG2 INPUT
  // Kind 0 takes the Gram exponent, kind 1 (determinants) twice it plus eight, kind 2 the
  // adjugate exponent plus four. Fields: 0 G11, 1 G33, 2 det13, 3 det14, 4 complement. A
  // determinant takes its two held carries in two steps: the middle part's here, the upper
  // part's (with what the middle gave) in the next stage.
  logic               log_start;
  logic               log_determinant;
  logic [12:0]        middle_resolved;
  logic signed [34:0] log_source;
  logic [1:0]         log_kind;
  logic [2:0]         log_field;

  assign log_start = |log_select;
  assign log_determinant = log_select[2] || log_select[4];
  assign middle_resolved = {1'b0, determinant_middle} + 13'(lower_carry);
  assign log_source = (35'(g11) & {35{log_select[0]}}) | (35'(g33) & {35{log_select[1]}})
      | ({determinant_upper, middle_resolved[11:0], determinant_lower}
         & {35{log_determinant}})
      | (35'(complement) & {35{log_select[3]}});
  assign log_kind = log_select[0] || log_select[1] ? 2'd0 : log_select[3] ? 2'd2 : 2'd1;
  assign log_field = log_select[0] ? 3'd0 : log_select[1] ? 3'd1 : log_select[2] ? 3'd2
      : log_select[3] ? 3'd4 : 3'd3;

  logic               gather_valid;
  logic signed [34:0] gather_value;
  logic [1:0]         gather_pending;
  logic [1:0]         gather_kind;
  logic [2:0]         gather_field;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= log_start;
    end
  end

  always_ff @(posedge clk) begin
    gather_value <= log_source;
    gather_pending <= log_determinant ? 2'(middle_carry) + 2'(middle_resolved[12]) : 2'd0;
    gather_kind <= log_kind;
    gather_field <= log_field;
  end

  logic               input_valid;
  logic signed [34:0] input_value;
  logic [1:0]         input_kind;
  logic [2:0]         input_field;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= gather_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_value <= {gather_value[34:24] + 11'(gather_pending), gather_value[23:0]};
    input_kind <= gather_kind;
    input_field <= gather_field;
  end

  // LEADING ONE
  logic [5:0]         leading;
  logic               stage1_valid;
  logic [32:0]        stage1_value;
  logic               stage1_positive;
  logic [5:0]         stage1_leading;
  logic [1:0]         stage1_kind;
  logic [2:0]         stage1_field;

  always_comb begin
    leading = 6'd0;
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      if (input_value[bit_index]) begin
        leading = 6'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_value <= input_value[32:0];
    stage1_positive <= !input_value[34] && input_value != 35'sd0;
    stage1_leading <= leading;
    stage1_kind <= input_kind;
    stage1_field <= input_field;
  end

  // NORMALIZE
  // A non-positive value or a negative characteristic gives a log of 0.
  logic signed [8:0]  exponent;
  logic signed [8:0]  characteristic;
  logic [32:0]        normalized;
  logic               stage2_valid;
  logic [6:0]         stage2_fraction;
  logic [7:0]         stage2_characteristic;
  logic               stage2_positive;
  logic [2:0]         stage2_field;

  always_comb begin
    case (stage1_kind)
      2'd0:    exponent = 9'(chain_gram_exponent);
      2'd1:    exponent = (9'(chain_gram_exponent) <<< 1) + 9'sd8;
      default: exponent = 9'(chain_adjugate_exponent) + 9'sd4;
    endcase
  end

  assign characteristic = 9'(stage1_leading) + exponent;
  // Shifts of 32 and 16 first, so the late stages only form the bits that the fraction needs
  logic [5:0]         shift;
  logic [32:0]        shifted [6];

  assign shift = 6'd33 - stage1_leading;
  assign shifted[5] = shift[5] ? {stage1_value[0], 32'd0} : stage1_value;
  assign shifted[4] = shift[4] ? {shifted[5][16:0], 16'd0} : shifted[5];
  assign shifted[3] = shift[3] ? {shifted[4][24:0], 8'd0} : shifted[4];
  assign shifted[2] = shift[2] ? {shifted[3][28:0], 4'd0} : shifted[3];
  assign shifted[1] = shift[1] ? {shifted[2][30:0], 2'd0} : shifted[2];
  assign shifted[0] = shift[0] ? {shifted[1][31:0], 1'd0} : shifted[1];
  assign normalized = shifted[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_fraction <= 7'(normalized >> 26);
    stage2_characteristic <= characteristic[7:0];
    stage2_positive <= stage1_positive && !characteristic[8];
    stage2_field <= stage1_field;
  end

  // TABLE AND OFFSET
  // The offset is added in two parts: the upper byte to the characteristic, with and without
  // the carry that the lower byte will give.
  logic [7:0]         fraction_log;
  logic [15:0]        offset;
  logic [7:0]         kept_characteristic;
  logic               stage3_valid;
  logic [7:0]         stage3_log;
  logic               stage3_positive;
  logic [7:0]         stage3_offset;
  logic [8:0]         stage3_upper;
  logic [8:0]         stage3_upper_carry;
  logic [2:0]         stage3_field;

  csi_pivot_log2_table u_table (
    .index (stage2_fraction),
    .value (fraction_log)
  );

  always_comb begin
    case (stage2_field)
      3'd0, 3'd1: offset = chain_offset[0];
      3'd2, 3'd3: offset = chain_offset[1];
      default:    offset = chain_offset[2];
    endcase
  end

  assign kept_characteristic = stage2_positive ? stage2_characteristic : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_log <= fraction_log;
    stage3_positive <= stage2_positive;
    stage3_offset <= offset[7:0];
    stage3_upper <= 9'(kept_characteristic) + 9'(offset[15:8]);
    stage3_upper_carry <= 9'(kept_characteristic) + 9'(offset[15:8]) + 9'd1;
    stage3_field <= stage2_field;
  end

  // SCORE
  // Rank 4 and the chain's beam and phase go with the G11 score, which is well after the previous
  // chain's scores have left.
  logic [8:0]         lower;
  logic [8:0]         upper;
  logic [15:0]        score;
  logic               first_score;
  logic               last_score;
  logic [2:0]         pending_beam;
  logic               pending_phase;

  assign lower = 9'(stage3_positive ? stage3_log : 8'd0) + 9'(stage3_offset);
  assign upper = lower[8] ? stage3_upper_carry : stage3_upper;
  assign score = upper[8] ? 16'hFFFF : {upper[7:0], lower[7:0]};
  assign first_score = stage3_valid && stage3_field == 3'd0;
  assign last_score = stage3_valid && stage3_field == 3'd3;

  always_ff @(posedge clk) begin
    for (int field = 0; field < 5; field++) begin
      if (stage3_valid && stage3_field == 3'(field)) begin
        score_data[16 * field +: 16] <= score;
      end
    end
    if (first_score) begin
      score_data[95:80] <= chain_rank4[16] ? 16'hFFFF : chain_rank4[15:0];
      pending_beam <= chain_beam;
      pending_phase <= chain_phase;
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
      score_beam <= 3'd0;
      score_phase <= 1'b0;
    end else begin
      score_valid <= last_score;
      if (last_score) begin
        score_beam <= pending_beam;
        score_phase <= pending_phase;
      end
    end
  end

  assign busy = active || read_valid || multiplying || half_valid || digit_valid || gather_valid
      || input_valid || stage1_valid || stage2_valid || stage3_valid || score_valid;

  // CHECKS
  // Every base that the R broadcast forms keeps the rounded sums within 17 bits.
  operand_range : assert property (@(posedge clk) disable iff (rst)
      !(read_valid && (first_rounded[17] != first_rounded[16]
      || second_rounded[17] != second_rounded[16])));

endmodule
