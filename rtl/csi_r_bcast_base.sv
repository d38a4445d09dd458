// Subband base engine: Gram and adjugate Gram of the scaled R, normalized, and the rank 4 score.
module csi_r_bcast_base (
    input  logic         clk,
    input  logic         rst,
    input  logic         start,          // bank holds a whole subband
    input  logic [339:0] bank,           // R entries, raw
    input  logic [16:0]  magnitude,      // OR of the absolute values in the bank
    output logic         bank_busy,      // bank still read by the schedule
    output logic         running,
    output logic         finish,         // pulse: base complete
    output logic [566:0] base
);

  typedef struct packed {
    logic [4:0] x;
    logic [4:0] y;
    logic       raw;
    logic       conj;
    logic       first;
    logic [2:0] kind;
    logic [3:0] index;
    logic       negate;
    logic       last;
    logic       phase;
    logic       push;
    logic [1:0] push_index;
    logic       push_phase;
    logic       latch;
    logic       latch_phase;
    logic       release_bank;
    logic       finish;
  } op_t;

  localparam logic [2:0] ACC = 3'd1;
  localparam logic [2:0] DIAG = 3'd2;
  localparam logic [2:0] OUT = 3'd3;
  localparam logic [2:0] TRIPLE_FIRST = 3'd4;
  localparam logic [2:0] TRIPLE_SECOND = 3'd5;
  localparam logic [2:0] DIAG_R = 3'd6;

  localparam int OPERAND = 21;
  localparam int PRODUCT = 42;
  localparam int SUM = 46;

  // SEQUENCER
  logic [6:0]  step;
  logic [30:0] word;
  op_t         op [8];
  logic signed [5:0] scale;
  logic              zero;

  csi_r_bcast_schedule u_schedule (
    .step (step),
    .word (word)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      bank_busy <= 1'b0;
      finish <= 1'b0;
      step <= 7'd0;
      op[0] <= '0;
    end else begin
      finish <= 1'b0;
      op[0] <= running ? op_t'(word) : '0;
      if (running) begin
        step <= step + 7'd1;
      end
      if (start && !running) begin
        running <= 1'b1;
        bank_busy <= 1'b1;
        step <= 7'd0;
      end
      if (op[0].release_bank) begin
        bank_busy <= 1'b0;
      end
      if (op[0].finish) begin
        running <= 1'b0;
        finish <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage < 8; stage++) begin
      op[stage] <= rst ? '0 : op[stage-1];
    end
  end

  // Scale of R: bit length of the largest component, less 16
  logic [4:0] magnitude_length;

  always_comb begin
    magnitude_length = 5'd0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (magnitude[bit_index]) begin
        magnitude_length = 5'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !running) begin
      scale <= $signed({1'b0, magnitude_length}) - 6'sd16;
      zero <= magnitude == 17'd0;
    end
  end

  // OPERANDS
  logic signed [OPERAND-1:0] first_real;
  logic signed [OPERAND-1:0] first_imaginary;
  logic signed [OPERAND-1:0] adj_real [10];
  logic signed [OPERAND-1:0] adj_imaginary [10];

  function automatic logic [2*OPERAND:0] fetch(input logic [4:0] code, input logic [339:0] entries,
                                              input logic signed [OPERAND-1:0] adj_re [10],
                                              input logic signed [OPERAND-1:0] adj_im [10],
                                              input logic signed [OPERAND-1:0] t_re,
                                              input logic signed [OPERAND-1:0] t_im);
    logic signed [OPERAND-1:0] re;
    logic signed [OPERAND-1:0] im;
    logic                      from_r;
    re = '0;
    im = '0;
    from_r = 1'b0;
    if (code == 5'd31) begin
      re = t_re;
      im = t_im;
    end else if (code[4]) begin
      for (int entry = 0; entry < 10; entry++) begin
        if (code[3:0] == 4'(entry)) begin
          re = adj_re[entry];
          im = adj_im[entry];
        end
      end
    end else begin
      from_r = 1'b1;
      for (int entry = 0; entry < 10; entry++) begin
        if (code[3:0] == 4'(entry)) begin
          re = OPERAND'($signed(entries[34*entry +: 17]));
          im = OPERAND'($signed(entries[34*entry+17 +: 17]));
        end
      end
    end
    return {from_r, re, im};
  endfunction

  logic signed [OPERAND-1:0] fetch_x_real;
  logic signed [OPERAND-1:0] fetch_x_imaginary;
  logic signed [OPERAND-1:0] fetch_y_real;
  logic signed [OPERAND-1:0] fetch_y_imaginary;
  logic                      fetch_x_r;
  logic                      fetch_y_r;

  assign {fetch_x_r, fetch_x_real, fetch_x_imaginary} = fetch(op[0].x, bank, adj_real, adj_imaginary,
                                                               first_real, first_imaginary);
  assign {fetch_y_r, fetch_y_real, fetch_y_imaginary} = fetch(op[0].y, bank, adj_real, adj_imaginary,
                                                               first_real, first_imaginary);

  logic signed [OPERAND-1:0] x1_real;
  logic signed [OPERAND-1:0] x1_imaginary;
  logic signed [OPERAND-1:0] y1_real;
  logic signed [OPERAND-1:0] y1_imaginary;
  logic                      x1_scaled;
  logic                      y1_scaled;

  always_ff @(posedge clk) begin
    x1_real <= fetch_x_real;
    x1_imaginary <= fetch_x_imaginary;
    y1_real <= fetch_y_real;
    y1_imaginary <= fetch_y_imaginary;
    x1_scaled <= fetch_x_r && !op[0].raw;
    y1_scaled <= fetch_y_r && !op[0].raw;
  end

  // Scaled R: rounded by one bit for scale 1, else shifted left exactly
  function automatic logic signed [OPERAND-1:0] scaled(input logic signed [OPERAND-1:0] value,
                                                       input logic enable, input logic signed [5:0] amount);
    if (!enable) begin
      return value;
    end
    if (amount > 6'sd0) begin
      return (value + OPERAND'(1)) >>> 1;
    end
    return value <<< 4'(-amount);
  endfunction

  logic signed [OPERAND-1:0] x2_real;
  logic signed [OPERAND-1:0] x2_imaginary;
  logic signed [OPERAND-1:0] y2_real;
  logic signed [OPERAND-1:0] y2_imaginary;
  logic signed [OPERAND-1:0] y_imaginary_scaled;

  assign y_imaginary_scaled = scaled(y1_imaginary, y1_scaled, scale);

  always_ff @(posedge clk) begin
    x2_real <= scaled(x1_real, x1_scaled, scale);
    x2_imaginary <= scaled(x1_imaginary, x1_scaled, scale);
    y2_real <= scaled(y1_real, y1_scaled, scale);
    y2_imaginary <= op[1].conj ? -y_imaginary_scaled : y_imaginary_scaled;
  end

  // MULTIPLIERS
  // Four real products, each as a high and a low partial product, then their sum
  logic signed [OPERAND-1:0] factor_a [4];
  logic signed [OPERAND-1:0] factor_b [4];
  logic signed [OPERAND+10:0] partial_high [4];
  logic signed [OPERAND+10:0] partial_low [4];
  logic signed [PRODUCT-1:0] product [4];

  assign factor_a[0] = x2_real;
  assign factor_b[0] = y2_real;
  assign factor_a[1] = x2_imaginary;
  assign factor_b[1] = y2_imaginary;
  assign factor_a[2] = x2_real;
  assign factor_b[2] = y2_imaginary;
  assign factor_a[3] = x2_imaginary;
  assign factor_b[3] = y2_real;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      partial_high[index] <= (OPERAND+11)'(factor_a[index]) * (OPERAND+11)'($signed(factor_b[index][OPERAND-1:10]));
      partial_low[index] <= (OPERAND+11)'(factor_a[index]) * (OPERAND+11)'($signed({1'b0, factor_b[index][9:0]}));
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      product[index] <= (PRODUCT'(partial_high[index]) <<< 10) + PRODUCT'(partial_low[index]);
    end
  end

  // Complex product
  logic signed [SUM-1:0] value_real;
  logic signed [SUM-1:0] value_imaginary;

  always_ff @(posedge clk) begin
    value_real <= SUM'(product[0]) - SUM'(product[1]);
    value_imaginary <= SUM'(product[2]) + SUM'(product[3]);
  end

  // ACCUMULATE AND ROUND
  logic signed [SUM-1:0]     acc_real;
  logic signed [SUM-1:0]     acc_imaginary;
  logic signed [OPERAND-1:0] triple_real;
  logic signed [OPERAND-1:0] triple_imaginary;
  logic                      accumulates;

  function automatic logic signed [OPERAND-1:0] round16(input logic signed [SUM-1:0] value);
    logic signed [SUM-16:0] upper;
    upper = value[SUM-1:15] + (SUM-15)'(1);
    return OPERAND'(upper >>> 1);
  endfunction

  assign accumulates = op[5].kind == ACC || op[5].kind == DIAG || op[5].kind == OUT || op[5].kind == DIAG_R;

  always_ff @(posedge clk) begin
    if (accumulates) begin
      acc_real <= op[5].first ? value_real : acc_real + value_real;
      acc_imaginary <= op[5].first ? value_imaginary : acc_imaginary + value_imaginary;
    end
    if (op[5].kind == TRIPLE_FIRST) begin
      first_real <= round16(value_real);
      first_imaginary <= round16(value_imaginary);
    end
    triple_real <= round16(value_real);
    triple_imaginary <= round16(value_imaginary);
  end

  // ADJUGATE ENTRIES
  logic signed [OPERAND-1:0] adj_sum_real;
  logic signed [OPERAND-1:0] adj_sum_imaginary;
  logic signed [OPERAND-1:0] adj_acc_real;
  logic signed [OPERAND-1:0] adj_acc_imaginary;

  always_comb begin
    adj_sum_real = (op[6].first ? '0 : adj_acc_real) + (op[6].negate ? -triple_real : triple_real);
    adj_sum_imaginary = (op[6].first ? '0 : adj_acc_imaginary)
                      + (op[6].negate ? -triple_imaginary : triple_imaginary);
  end

  always_ff @(posedge clk) begin
    if (op[6].kind == TRIPLE_SECOND) begin
      adj_acc_real <= adj_sum_real;
      adj_acc_imaginary <= adj_sum_imaginary;
      if (op[6].last) begin
        adj_real[op[6].index] <= adj_sum_real;
        adj_imaginary[op[6].index] <= adj_sum_imaginary;
      end
    end
  end

  // DIAGONALS AND EXPONENTS
  logic [SUM-3:0]    diagonal [4];
  logic [SUM-3:0]    diagonal_or;
  logic [5:0]        diagonal_length;
  logic signed [6:0] exponent;

  always_ff @(posedge clk) begin
    if (op[6].kind == DIAG) begin
      diagonal[op[6].index[1:0]] <= acc_real[SUM-3:0];
    end
  end

  always_comb begin
    diagonal_or = diagonal[0] | diagonal[1] | diagonal[2] | diagonal[3];
    diagonal_length = 6'd0;
    for (int bit_index = 0; bit_index < SUM - 2; bit_index++) begin
      if (diagonal_or[bit_index]) begin
        diagonal_length = 6'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op[6].latch) begin
      exponent <= $signed({1'b0, diagonal_length}) - 7'sd15;
    end
  end

  // NORMALIZE
  // rnd(v, e) is ((v >> (e - 1)) + 1) >> 1, so the shift comes first and the add is short
  logic signed [SUM-1:0] norm_real;
  logic signed [SUM-1:0] norm_imaginary;
  logic signed [6:0]     norm_exponent;
  logic                  norm_valid;
  logic [3:0]            norm_field;
  logic                  norm_phase;
  logic signed [18:0]    shifted_real;
  logic signed [18:0]    shifted_imaginary;
  logic                  shifted_round;
  logic                  shifted_valid;
  logic [3:0]            shifted_field;
  logic                  shifted_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
      shifted_valid <= 1'b0;
    end else begin
      norm_valid <= op[6].kind == OUT || op[6].push;
      shifted_valid <= norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    norm_exponent <= exponent;
    if (op[6].kind == OUT) begin
      norm_real <= acc_real;
      norm_imaginary <= acc_imaginary;
      norm_field <= op[6].index;
      norm_phase <= op[6].phase;
    end else begin
      norm_real <= SUM'(diagonal[op[6].push_index]);
      norm_imaginary <= '0;
      norm_field <= {2'b00, op[6].push_index};
      norm_phase <= op[6].push_phase;
    end
  end

  function automatic logic signed [18:0] shift(input logic signed [SUM-1:0] value, input logic signed [6:0] amount);
    logic signed [SUM-1:0] result;
    if (amount > 7'sd0) begin
      result = value >>> 6'(amount - 7'sd1);
    end else begin
      result = value <<< 6'(-amount);
    end
    return result[18:0];
  endfunction

  always_ff @(posedge clk) begin
    shifted_real <= shift(norm_real, norm_exponent);
    shifted_imaginary <= shift(norm_imaginary, norm_exponent);
    shifted_round <= norm_exponent > 7'sd0;
    shifted_field <= norm_field;
    shifted_phase <= norm_phase;
  end

  logic signed [18:0] rounded_real;
  logic signed [18:0] rounded_imaginary;

  // Normalized entries fit 17 bits, so the top two bits are dropped
  assign rounded_real = shifted_round ? (shifted_real + 19'sd1) >>> 1 : shifted_real;
  assign rounded_imaginary = shifted_round ? (shifted_imaginary + 19'sd1) >>> 1 : shifted_imaginary;

  // RANK 4: lg of each |R_kk|^2
  logic [33:0] log_value;
  logic        log_valid;
  logic        log_first;
  logic        log_last;
  logic [33:0] log_input;
  logic [5:0]  log_length;
  logic        length_valid;
  logic        length_first;
  logic        length_last;
  logic [33:0] length_value;
  logic [15:0] log_term;
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic        term_zero;
  logic [6:0]  fraction;
  logic [7:0]  fraction_log;
  logic [15:0] rank_sum;
  logic        rank_zero;
  logic [15:0] rank_total;
  logic        rank_total_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
      length_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      log_valid <= op[6].kind == DIAG_R;
      length_valid <= log_valid;
      term_valid <= length_valid;
    end
  end

  always_ff @(posedge clk) begin
    log_value <= acc_real[33:0];
    log_first <= op[6].index == 4'd0;
    log_last <= op[6].last;
  end

  always_comb begin
    log_length = 6'd0;
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      if (log_value[bit_index]) begin
        log_length = 6'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    length_value <= log_value;
    log_input <= log_value << 6'(34 - log_length);
    length_first <= log_first;
    length_last <= log_last;
  end

  // log_input holds the value with its leading one at bit 33
  assign fraction = log_input[32:26];

  csi_pivot_log2_table u_log2 (
    .index (fraction),
    .value (fraction_log)
  );

  logic [5:0] length_register;

  always_ff @(posedge clk) begin
    length_register <= log_length;
  end

  always_ff @(posedge clk) begin
    log_term <= {2'b00, 6'(length_register - 6'd1), fraction_log};
    term_zero <= length_value == 34'd0;
    term_first <= length_first;
    term_last <= length_last;
  end

  always_comb begin
    rank_total = (term_first ? 16'd2048 : rank_sum) + log_term;
    rank_total_zero = (term_first ? 1'b0 : rank_zero) || term_zero;
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      rank_sum <= rank_total;
      rank_zero <= rank_total_zero;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (shifted_valid) begin
      // Constant bit positions only, so that every tool reads the bank writes alike
      for (int half = 0; half < 2; half++) begin
        for (int field = 0; field < 4; field++) begin
          if (shifted_phase == 1'(half) && shifted_field == 4'(field)) begin
            base[268*half + 16*field +: 16] <= rounded_real[15:0];
          end
        end
        for (int field = 4; field < 10; field++) begin
          if (shifted_phase == 1'(half) && shifted_field == 4'(field)) begin
            base[268*half + 64 + 34*(field-4) +: 34] <= {rounded_imaginary[16:0], rounded_real[16:0]};
          end
        end
      end
    end
    if (op[7].latch && !op[7].latch_phase) begin
      base[542:536] <= zero ? 7'd0 : 7'(exponent + 7'(2 * scale));
    end
    if (op[7].latch && op[7].latch_phase) begin
      base[550:543] <= zero ? 8'd0 : 8'(exponent + 8'(6 * scale) + 8'sd64);
    end
    if (term_valid && term_last) begin
      base[566:551] <= rank_total_zero ? 16'd0 : rank_total;
    end
  end

endmodule
