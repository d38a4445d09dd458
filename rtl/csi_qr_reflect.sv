// Reflection vector, denominator and rounded scaling of the QR multiplier products.
module csi_qr_reflect (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0][3:0][23:0] partial,
  input  logic                  vector_issue,     // phase * norm in the multipliers
  input  logic [35:0]           first_element,    // x0, with vector_issue
  input  logic [31:0]           rest_scaled,      // (|x|^2 - |x0|^2) << 2(h - 1), bits 39:8
  input  logic [1:0][4:0]       vector_shift,     // h - 1, a copy for each part
  input  logic [1:0]            pair_issue,       // multipliers 0-1 and 2-3 hold products to scale
  input  logic [1:0]            pair0_kind,       // phase, weight or unit vector
  input  logic [1:0]            pair0_index,
  input  logic                  pair0_force,      // weight of zero
  input  logic [1:0]            pair1_index,      // pair 1 always gives a unit vector entry
  input  logic [4:0]            scale_shift,      // of u and the phase; w is rounded at 2^19
  output logic [3:0][17:0]      scaled_narrow,    // results being registered, 18-bit
  output logic [1:0][19:0]      scaled_wide,      // results of pair 0 being registered, 20-bit
  output logic [2:0][39:0]      weight,           // w of columns 1 to 3, imaginary at 39:20
  output logic [3:0][35:0]      unit,             // u of rows 0 to 3, imaginary at 35:18
  output logic [37:0]           vector,           // v0, imaginary at 37:19
  output logic [33:0]           diagonal,         // R[k][k], imaginary at 33:17
  output logic [19:0]           denominator_scaled  // bits 39:20 of d << 2(h - 1)
);

  logic signed [41:0] piece [4][4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int c = 0; c < 4; c++) begin
        piece[m][c] = 42'($signed(partial[m][c])) <<< (6 * c);
      end
    end
  end

  // VECTOR AND DIAGONAL
  // v0 = sat(x0 + rnd(phase * norm, 15)) and R = sat(rnd(-phase * norm, 15)) from one sum:
  // rnd(-P, 15) = tie - rnd(P, 15), where tie marks a remainder of exactly one half.
  logic               vector_first;
  logic               vector_second;
  logic               vector_third;
  logic               vector_fourth;
  logic [35:0]        first_issue;
  logic [1:0][83:0]   vector_reduced;
  logic [15:0]        vector_low [2];
  logic [26:0]        vector_save [2];     // bits 41:15 of the sum in carry-save form
  logic [26:0]        vector_carry [2];
  logic [1:0]         vector_round;        // carry out of bits 14:0
  logic [1:0]         vector_half;         // bits 14:0 are zero
  logic [35:0]        first_delay;
  logic signed [26:0] vector_next [2];
  logic signed [26:0] vector_raw [2];
  logic [1:0]         vector_tie;
  logic [35:0]        first_last;
  logic signed [27:0] diagonal_sum [2];
  logic signed [27:0] diagonal_raw [2];

  always_ff @(posedge clk) begin
    if (vector_issue) begin
      first_issue <= first_element;
    end
  end

  // The five terms are reduced to two words, and bits 14:0 are added in the first stage.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [83:0] first_level;
      logic [83:0] second_level;
      first_level = compress((42'($signed(first_issue[18 * c +: 18])) <<< 15) | 42'sh4000, piece[c][0], piece[c][1],
                             1'b0);
      second_level = compress(first_level[83:42], first_level[41:0], piece[c][2], 1'b0);
      vector_reduced[c] = compress(second_level[83:42], second_level[41:0], piece[c][3], 1'b0);
      vector_low[c] = 16'(vector_reduced[c][56:42]) + 16'(vector_reduced[c][14:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (vector_first) begin
      for (int c = 0; c < 2; c++) begin
        vector_save[c] <= vector_reduced[c][83:57];
        vector_carry[c] <= vector_reduced[c][41:15];
        vector_round[c] <= vector_low[c][15];
        vector_half[c] <= vector_low[c][14:0] == 15'd0;
      end
      first_delay <= first_issue;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      vector_next[c] = $signed(27'(({vector_save[c], vector_round[c]} + {vector_carry[c], vector_round[c]}) >> 1));
    end
  end

  always_ff @(posedge clk) begin
    if (vector_second) begin
      for (int c = 0; c < 2; c++) begin
        vector_raw[c] <= vector_next[c];
        vector_tie[c] <= vector_half[c];
        vector[19 * c +: 19] <= saturate19(vector_next[c]);
      end
      first_last <= first_delay;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      diagonal_sum[c] = 28'(add3(42'($signed(first_last[18 * c +: 18])), ~42'(vector_raw[c]), 42'(vector_tie[c]), 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    if (vector_third) begin
      diagonal_raw <= diagonal_sum;
    end
    if (vector_fourth) begin
      for (int c = 0; c < 2; c++) begin
        diagonal[17 * c +: 17] <= saturate17(diagonal_raw[c]);
      end
    end
  end

  // DENOMINATOR
  // d is half of |v|^2 for the v0 that is used, 2d = |v0|^2 + |x|^2 - |x0|^2, pre-scaled by 4^(h - 1).
  // The rounded roots would give norm2 + norm * |x0|, up to norm away from it, and a weak column's
  // reflection would then be far from unitary. v0 << (h - 1) lies near 2^18 to 2^20 whatever the column's
  // strength, so its squares drop its low four bits and the one's complement offset, within 2^-12 of 2d.
  // The squares reach carry-save form in the step after v0 and their sum in the next.
  logic [18:0][33:0] twice_rows;
  logic [67:0]       twice_reduced;
  logic [33:0]       twice_save;
  logic [33:0]       twice_carry;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic signed [21:0] shifted;
      logic [16:0]        magnitude;
      shifted = 22'($signed(vector[19 * c +: 19])) <<< vector_shift[c];
      magnitude = 17'((shifted ^ {22{shifted[21]}}) >> 4);
      for (int i = 0; i < 9; i++) begin
        twice_rows[9 * c + i] = square_row(magnitude, i) | (i < 8 ? square_row(magnitude, i + 9) : 34'd0);
      end
    end
    twice_rows[18] = 34'(rest_scaled);
    twice_reduced = reduce19(twice_rows);
  end

  always_ff @(posedge clk) begin
    if (vector_third) begin
      twice_save <= twice_reduced[67:34];
      twice_carry <= twice_reduced[33:0];
    end
    if (vector_fourth) begin
      denominator_scaled <= 20'((twice_save + twice_carry) >> 13);  // bits 40:21 of 2d << 2(h - 1)
    end
  end

  // SCALE
  // rnd(product, shift) with the rounding bit in the empty low bits of the top partial product.
  // A rounding bit at 2^18 goes in as 2^18 - 1 there and a carry of one. Each pair has its own
  // shift: a weight, whose inner product was scaled by the denominator's exponent, takes 19.
  localparam logic [1:0] KIND_WEIGHT = 2'd1;
  localparam logic [1:0] KIND_UNIT = 2'd2;

  logic [1:0]         scale_first;
  logic [1:0]         scale_second;
  logic [1:0]         scale_third;
  logic [4:0]         shift_first [2];
  logic [4:0]         shift_second [2];
  logic [4:0]         shift_third [2];
  logic [4:0]         pair_shift [2];
  logic [1:0]         kind_first;
  logic [1:0]         kind_second;
  logic [1:0]         kind_third;
  logic [1:0]         index0_first;
  logic [1:0]         index0_second;
  logic [1:0]         index0_third;
  logic [1:0]         index1_first;
  logic [1:0]         index1_second;
  logic [1:0]         index1_third;
  logic               force_first;
  logic               force_second;
  logic               force_third;
  logic [41:0]        scale_save [4];   // carry-save form of the product
  logic [41:0]        scale_carry [4];
  logic [3:0][83:0]   scale_reduced;
  logic signed [41:0] scale_sum [4];
  logic signed [41:0] scale_shifted [4];
  logic [17:0]        rounding_low [2];     // 2^(shift - 1) below bit 18, decoded with the issue
  logic [1:0]         rounding_carry;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [83:0] first_level;
      first_level = compress(piece[m][0], piece[m][1], piece[m][2], rounding_carry[m / 2]);
      scale_reduced[m] = compress(first_level[83:42], first_level[41:0], {partial[m][3], rounding_low[m / 2]}, 1'b0);
    end
  end

  always_comb begin
    pair_shift[0] = (pair0_kind == KIND_WEIGHT) ? 5'd19 : scale_shift;
    pair_shift[1] = scale_shift;
  end

  always_ff @(posedge clk) begin
    if (|pair_issue) begin
      for (int p = 0; p < 2; p++) begin
        shift_first[p] <= pair_shift[p];
        rounding_low[p] <= (pair_shift[p] == 5'd19) ? 18'h3FFFF : 18'(19'd1 << pair_shift[p] >> 1);
        rounding_carry[p] <= pair_shift[p] == 5'd19;
      end
      kind_first <= pair0_kind;
      index0_first <= pair0_index;
      index1_first <= pair1_index;
      force_first <= pair0_force;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      scale_save[m] <= scale_reduced[m][83:42];
      scale_carry[m] <= scale_reduced[m][41:0];
    end
    shift_second <= shift_first;
    kind_second <= kind_first;
    index0_second <= index0_first;
    index1_second <= index1_first;
    force_second <= force_first;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      scale_sum[m] <= $signed(scale_save[m] + scale_carry[m]);
    end
    shift_third <= shift_second;
    kind_third <= kind_second;
    index0_third <= index0_second;
    index1_third <= index1_second;
    force_third <= force_second;
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      scale_shifted[m] = scale_sum[m] >>> shift_third[m / 2];
      scaled_narrow[m] = saturate18(scale_shifted[m]);
    end
    for (int m = 0; m < 2; m++) begin
      scaled_wide[m] = saturate20(scale_shifted[m]);
    end
  end

  // The phase is only passed on, so it has no register here.
  always_ff @(posedge clk) begin
    if (scale_third[0]) begin
      case (kind_third)
        KIND_WEIGHT: begin
          weight[index0_third - 2'd1] <= force_third ? 40'd0 : {scaled_wide[1], scaled_wide[0]};
        end
        KIND_UNIT: begin
          unit[index0_third] <= {scaled_narrow[1], scaled_narrow[0]};
        end
        default: ;
      endcase
    end
    if (scale_third[1]) begin
      unit[index1_third] <= {scaled_narrow[3], scaled_narrow[2]};
    end
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      vector_first <= 1'b0;
      vector_second <= 1'b0;
      vector_third <= 1'b0;
      vector_fourth <= 1'b0;
      scale_first <= 2'b00;
      scale_second <= 2'b00;
      scale_third <= 2'b00;
    end else begin
      vector_first <= vector_issue;
      vector_second <= vector_first;
      vector_third <= vector_second;
      vector_fourth <= vector_third;
      scale_first <= pair_issue;
      scale_second <= scale_first;
      scale_third <= scale_second;
    end
  end

  // a + b + c + carry with one carry-save row before the carry chain
  function automatic logic signed [41:0] add3(input logic signed [41:0] a, input logic signed [41:0] b,
                                              input logic signed [41:0] c, input logic carry);
    logic [40:0] majority;
    majority = (a[40:0] & b[40:0]) | (a[40:0] & c[40:0]) | (b[40:0] & c[40:0]);
    return (a ^ b ^ c) + {majority, carry};
  endfunction

  // Row i of the square of y: y_i at bit 2i and y_i * y_j at bit i + j + 1 for j > i
  function automatic logic [33:0] square_row(input logic [16:0] y, input int i);
    return y[i] ? (34'({17'(y >> (i + 1)), 2'b01}) << (2 * i)) : 34'd0;
  endfunction

  // Carry-save reduction of 19 rows to a sum and a carry word, three at a time in arrival order
  function automatic logic [67:0] reduce19(input logic [18:0][33:0] rows);
    logic [52:0][33:0] queue;
    logic [32:0]       majority;
    for (int r = 0; r < 19; r++) begin
      queue[r] = rows[r];
    end
    for (int k = 0; k < 17; k++) begin
      majority = (queue[3 * k][32:0] & queue[3 * k + 1][32:0]) | (queue[3 * k][32:0] & queue[3 * k + 2][32:0])
               | (queue[3 * k + 1][32:0] & queue[3 * k + 2][32:0]);
      queue[19 + 2 * k] = queue[3 * k] ^ queue[3 * k + 1] ^ queue[3 * k + 2];
      queue[20 + 2 * k] = {majority, 1'b0};
    end
    return {queue[51], queue[52]};
  endfunction

  function automatic logic [83:0] compress(input logic [41:0] a, input logic [41:0] b, input logic [41:0] c,
                                           input logic carry);
    logic [40:0] majority;
    majority = (a[40:0] & b[40:0]) | (a[40:0] & c[40:0]) | (b[40:0] & c[40:0]);
    return {a ^ b ^ c, majority, carry};
  endfunction

  function automatic logic [16:0] saturate17(input logic signed [27:0] value);
    if (value > 28'sd65535) begin
      return 17'h0FFFF;
    end else if (value < -28'sd65536) begin
      return 17'h10000;
    end
    return value[16:0];
  endfunction

  function automatic logic [18:0] saturate19(input logic signed [26:0] value);
    if (value > 27'sd262143) begin
      return 19'h3FFFF;
    end else if (value < -27'sd262144) begin
      return 19'h40000;
    end
    return value[18:0];
  endfunction

  function automatic logic [17:0] saturate18(input logic signed [41:0] value);
    if (value > 42'sd131071) begin
      return 18'h1FFFF;
    end else if (value < -42'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  function automatic logic [19:0] saturate20(input logic signed [41:0] value);
    if (value > 42'sd524287) begin
      return 20'h7FFFF;
    end else if (value < -42'sd524288) begin
      return 20'h80000;
    end
    return value[19:0];
  endfunction

endmodule
