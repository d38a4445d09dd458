// Reciprocal square root with seed table and one Newton step, followed by the square root.
module csi_qr_rsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        value_valid,   // raw value enters normalization
  input  logic [39:0] value,
  input  logic        scaled_valid,  // pre-scaled value enters the table stage
  input  logic [19:0] scaled,        // bits 39:20 of value << 2(scaled_half - 1), in [2^34, 2^40)
  input  logic [4:0]  scaled_half,
  output logic [14:0] result,        // Q2.14 mantissa of 1/sqrt
  output logic [14:0] result_next,   // the result being registered
  output logic [4:0]  result_half,
  output logic [4:0]  result_half_next,  // the exponent of result_next
  output logic [19:0] root_next      // the root being registered
);

  // NORMALIZE
  logic [4:0]  lead_half;
  logic [15:0] normal_top;
  logic [15:0] normal_mantissa;
  logic [4:0]  normal_half;
  logic        normal_valid;

  always_comb begin
    lead_half = 5'd19;
    for (int p = 18; p >= 0; p--) begin
      if (value[39 - 2 * p -: 2] != 2'b00) begin
        lead_half = 5'(p);
      end
    end
    normal_top = 16'((value << {lead_half, 1'b0}) >> 24);
  end

  always_ff @(posedge clk) begin
    normal_mantissa <= normal_top;
    normal_half <= lead_half;
  end

  // TABLE
  logic [15:0] table_mantissa_in;
  logic [4:0]  table_half_in;
  logic [14:0] table_seed;
  logic [15:0] table_square;
  logic [31:0] table_offset;
  logic [17:0] table_square3;
  logic [15:0] table_mantissa;
  logic [4:0]  table_half;
  logic [14:0] seed;
  logic [15:0] square;
  logic [31:0] offset;
  logic [17:0] square3;
  logic        table_valid;
  logic        table_root;

  always_comb begin
    if (scaled_valid) begin
      if (scaled[19:18] != 2'b00) begin
        table_mantissa_in = scaled[19:4];
        table_half_in = scaled_half - 5'd1;
      end else if (scaled[17:16] != 2'b00) begin
        table_mantissa_in = scaled[17:2];
        table_half_in = scaled_half;
      end else begin
        table_mantissa_in = scaled[15:0];
        table_half_in = scaled_half + 5'd1;
      end
    end else begin
      table_mantissa_in = normal_mantissa;
      table_half_in = normal_half;
    end
  end

  csi_qr_seed u_seed (
    .index   (table_mantissa_in[15:10]),
    .seed    (table_seed),
    .square  (table_square),
    .offset  (table_offset),
    .square3 (table_square3)
  );

  always_ff @(posedge clk) begin
    table_mantissa <= table_mantissa_in;
    table_half <= table_half_in;
    seed <= table_seed;
    square <= table_square;
    offset <= table_offset;
    square3 <= table_square3;
  end

  // NEWTON PRODUCT
  // m16 * square = index part (in the offset) + a * square << 8 + b * square
  logic [15:0] newton_mantissa;
  logic [4:0]  newton_half;
  logic [14:0] newton_seed;
  logic [31:0] newton_offset;
  logic [23:0] newton_low;
  logic [17:0] middle_square;
  logic        newton_valid;
  logic        newton_root;

  always_comb begin
    case (table_mantissa[9:8])
      2'd0: middle_square = 18'd0;
      2'd1: middle_square = 18'(square);
      2'd2: middle_square = {1'b0, square, 1'b0};
      default: middle_square = square3;
    endcase
  end

  always_ff @(posedge clk) begin
    newton_mantissa <= table_mantissa;
    newton_half <= table_half;
    newton_seed <= seed;
    newton_offset <= offset - {6'd0, middle_square, 8'd0};
    newton_low <= multiply(square, table_mantissa[7:0]);
  end

  // CORRECTION
  // corr = 3 * 2^14 - rnd(m16 * square, 16), kept as delta = corr - 2^15
  logic [9:0]  correction_delta;
  logic [15:0] correction_mantissa;
  logic [4:0]  correction_half;
  logic [14:0] correction_seed;
  logic [9:0]  delta;
  logic        correction_valid;
  logic        correction_root;

  assign correction_delta = 10'((newton_offset - {8'd0, newton_low}) >> 16);

  always_ff @(posedge clk) begin
    correction_mantissa <= newton_mantissa;
    correction_half <= newton_half;
    correction_seed <= newton_seed;
    delta <= correction_delta;
  end

  // STEP PRODUCT
  logic [15:0] step_mantissa;
  logic [4:0]  step_half;
  logic [14:0] step_seed;
  logic [17:0] step_low;
  logic [16:0] step_high;
  logic        step_valid;
  logic        step_root;

  always_ff @(posedge clk) begin
    step_mantissa <= correction_mantissa;
    step_half <= correction_half;
    step_seed <= correction_seed;
    step_low <= 18'($signed(delta) * $signed({1'b0, correction_seed[7:0]}));
    step_high <= 17'($signed(delta) * $signed({1'b0, correction_seed[14:8]}));
  end

  // RESULT
  // rnd(seed * (2^15 + delta), 15) = (seed * 2^15 + 2^14 + seed * delta) >> 15
  logic [15:0] result_mantissa;
  logic [14:0] root_factor;
  logic [4:0]  root_factor_half;

  assign result_next = 15'(add3({2'b0, step_seed, 15'h4000}, 32'($signed(step_low)), 32'($signed(step_high)) << 8) >> 15);

  assign result_half_next = step_half;

  always_ff @(posedge clk) begin
    if (step_valid) begin
      result <= result_next;
      result_half <= step_half;
    end
  end

  // A private copy for the square root, so that the result's other loads do not slow it
  always_ff @(posedge clk) begin
    if (step_root) begin
      root_factor <= result_next;
      result_mantissa <= step_mantissa;
      root_factor_half <= step_half;
    end
  end

  // SQUARE ROOT PRODUCT
  // m16 * y in carry-save form, with bits 8:0 added here, since rounding starts at bit 9
  logic [63:0] root_reduced;
  logic [9:0]  root_low;
  logic [22:0] root_save;           // bits 31:9 in carry-save form
  logic [22:0] root_carry;
  logic [8:0]  root_bottom;
  logic        root_bottom_carry;
  logic [22:0] root_rounding;       // 2^h, bit 9 + h of the sum
  logic [4:0]  root_product_half;

  assign root_reduced = reduce15(result_mantissa, root_factor);
  assign root_low = 10'(root_reduced[40:32]) + 10'(root_reduced[8:0]);

  always_ff @(posedge clk) begin
    root_save <= root_reduced[63:41];
    root_carry <= root_reduced[31:9];
    root_bottom <= root_low[8:0];
    root_bottom_carry <= root_low[9];
    root_rounding <= 23'd1 << root_factor_half;
    root_product_half <= root_factor_half;
  end

  // SQUARE ROOT SUM
  // rnd(m16 * y, 10 + h) with the rounding bit added here
  logic [31:0] root_sum;
  logic [4:0]  root_sum_half;
  logic [45:0] root_top;

  assign root_top = compress23(root_save, root_carry, root_rounding, root_bottom_carry);

  always_ff @(posedge clk) begin
    root_sum <= {root_top[45:23] + root_top[22:0], root_bottom};
    root_sum_half <= root_product_half;
  end

  // SQUARE ROOT SHIFT
  assign root_next = 20'(root_sum >> (5'd10 + root_sum_half));

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
      table_valid <= 1'b0;
      table_root <= 1'b0;
      newton_valid <= 1'b0;
      newton_root <= 1'b0;
      correction_valid <= 1'b0;
      correction_root <= 1'b0;
      step_valid <= 1'b0;
      step_root <= 1'b0;
    end else begin
      normal_valid <= value_valid;
      table_valid <= normal_valid | scaled_valid;
      table_root <= normal_valid & ~scaled_valid;
      newton_valid <= table_valid;
      newton_root <= table_valid & table_root;
      correction_valid <= newton_valid;
      correction_root <= newton_valid & newton_root;
      step_valid <= correction_valid;
      step_root <= correction_valid & correction_root;
    end
  end

  // a + b + c with one carry-save row before the carry chain
  function automatic logic [31:0] add3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [30:0] majority;
    majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return (a ^ b ^ c) + {majority, 1'b0};
  endfunction

  // Unsigned 16x8 product, rows reduced in carry-save form before one carry chain
  function automatic logic [23:0] multiply(input logic [15:0] a, input logic [7:0] b);
    logic [7:0][23:0] row;
    logic [5:0][23:0] sum;
    logic [5:0][23:0] carry;
    for (int i = 0; i < 8; i++) begin
      row[i] = b[i] ? 24'(a) << i : 24'd0;
    end
    {sum[0], carry[0]} = compress(row[0], row[1], row[2]);
    {sum[1], carry[1]} = compress(row[3], row[4], row[5]);
    {sum[2], carry[2]} = compress(sum[0], carry[0], sum[1]);
    {sum[3], carry[3]} = compress(carry[1], row[6], row[7]);
    {sum[4], carry[4]} = compress(sum[2], carry[2], sum[3]);
    {sum[5], carry[5]} = compress(sum[4], carry[4], carry[3]);
    return sum[5] + carry[5];
  endfunction

  // Unsigned 16x15 product as a sum word and a carry word, bits 63:32 and 31:0
  function automatic logic [63:0] reduce15(input logic [15:0] a, input logic [14:0] b);
    logic [14:0][31:0] row;
    logic [12:0][63:0] level;
    for (int i = 0; i < 15; i++) begin
      row[i] = b[i] ? 32'(a) << i : 32'd0;
    end
    level[0] = compress32(row[0], row[1], row[2]);
    level[1] = compress32(row[3], row[4], row[5]);
    level[2] = compress32(row[6], row[7], row[8]);
    level[3] = compress32(row[9], row[10], row[11]);
    level[4] = compress32(row[12], row[13], row[14]);
    level[5] = compress32(level[0][63:32], level[0][31:0], level[1][63:32]);
    level[6] = compress32(level[1][31:0], level[2][63:32], level[2][31:0]);
    level[7] = compress32(level[3][63:32], level[3][31:0], level[4][63:32]);
    level[8] = compress32(level[5][63:32], level[5][31:0], level[6][63:32]);
    level[9] = compress32(level[6][31:0], level[7][63:32], level[7][31:0]);
    level[10] = compress32(level[8][63:32], level[8][31:0], level[9][63:32]);
    level[11] = compress32(level[10][63:32], level[10][31:0], level[9][31:0]);
    level[12] = compress32(level[11][63:32], level[11][31:0], level[4][31:0]);
    return level[12];
  endfunction

  function automatic logic [63:0] compress32(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [30:0] majority;
    majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return {a ^ b ^ c, majority, 1'b0};
  endfunction

  function automatic logic [45:0] compress23(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c,
                                             input logic carry);
    logic [21:0] majority;
    majority = (a[21:0] & b[21:0]) | (a[21:0] & c[21:0]) | (b[21:0] & c[21:0]);
    return {a ^ b ^ c, majority, carry};
  endfunction

  function automatic logic [47:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [22:0] majority;
    majority = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
    return {a ^ b ^ c, majority, 1'b0};
  endfunction

endmodule
