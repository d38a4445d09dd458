// Reciprocal square root with seed table and one Newton step, followed by the square root.
module csi_qr_rsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        value_valid,   // raw value enters normalization
  input  logic [39:0] value,
  input  logic        scaled_valid,  // pre-scaled value enters the table stage
  input  logic [17:0] scaled,        // bits 39:22 of value << 2(scaled_half - 1), in [2^36, 2^40)
  input  logic [4:0]  scaled_half,
  output logic [14:0] result,        // Q2.14 mantissa of 1/sqrt
  output logic [14:0] result_next,   // the result being registered
  output logic [4:0]  result_half,
  output logic [19:0] root,          // sqrt in Q.15
  output logic [19:0] root_next,     // the root being registered
  output logic [20:0] root_scaled_next  // root_next << (h - 1)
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
      if (scaled[17:16] != 2'b00) begin
        table_mantissa_in = scaled[17:2];
        table_half_in = scaled_half - 5'd1;
      end else begin
        table_mantissa_in = scaled[15:0];
        table_half_in = scaled_half;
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
    newton_low <= table_mantissa[7:0] * square;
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

  assign result_next = 15'(({1'b0, step_seed, 15'h4000} + 31'($signed(step_low)) + (31'($signed(step_high)) << 8)) >> 15);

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
  logic [23:0] root_low;
  logic [22:0] root_high;
  logic [4:0]  root_product_half;
  logic        result_valid;
  logic        result_root;

  always_ff @(posedge clk) begin
    root_low <= result_mantissa * root_factor[7:0];
    root_high <= result_mantissa * root_factor[14:8];
    root_product_half <= root_factor_half;
  end

  // SQUARE ROOT SUM
  // rnd(m16 * y, 10 + h) with the rounding bit added here
  logic [31:0] root_sum;
  logic [4:0]  root_sum_half;
  logic        root_product_valid;
  logic        root_sum_valid;

  always_ff @(posedge clk) begin
    root_sum <= 32'(root_low) + (32'(root_high) << 8) + (32'd1 << (5'd9 + root_product_half));
    root_sum_half <= root_product_half;
  end

  // SQUARE ROOT SHIFT
  logic [20:0] root_unmasked;
  logic [20:0] root_mask;

  assign root_unmasked = 21'(root_sum >> 11);
  assign root_mask = ~21'((21'd1 << (root_sum_half - 5'd1)) - 21'd1);
  assign root_next = 20'(root_sum >> (5'd10 + root_sum_half));
  assign root_scaled_next = root_unmasked & root_mask;

  always_ff @(posedge clk) begin
    if (root_sum_valid) begin
      root <= root_next;
    end
  end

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
      result_valid <= 1'b0;
      result_root <= 1'b0;
      root_product_valid <= 1'b0;
      root_sum_valid <= 1'b0;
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
      result_valid <= step_valid;
      result_root <= step_valid & step_root;
      root_product_valid <= result_valid & result_root;
      root_sum_valid <= root_product_valid;
    end
  end

endmodule
