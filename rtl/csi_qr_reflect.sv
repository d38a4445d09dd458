// Reflection vector, denominator and rounded scaling of the QR multiplier products.
module csi_qr_reflect (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0][3:0][23:0] partial,
  input  logic                  vector_issue,     // phase * norm and norm * |x0| in the multipliers
  input  logic [35:0]           first_element,    // x0, with vector_issue
  input  logic [39:0]           norm_scaled,      // |x|^2 << 2(h - 1)
  input  logic [1:0]            pair_issue,       // multipliers 0-1 and 2-3 hold products to scale
  input  logic [1:0]            pair0_kind,       // phase, weight or unit vector
  input  logic [1:0]            pair0_index,
  input  logic                  pair0_force,      // weight of zero
  input  logic [1:0]            pair1_index,      // pair 1 always gives a unit vector entry
  input  logic [4:0]            scale_shift,
  output logic [3:0][17:0]      scaled_narrow,    // results being registered, 18-bit
  output logic [1:0][19:0]      scaled_wide,      // results of pair 0 being registered, 20-bit
  output logic [2:0][39:0]      weight,           // w of columns 1 to 3, imaginary at 39:20
  output logic [3:0][35:0]      unit,             // u of rows 0 to 3, imaginary at 35:18
  output logic [37:0]           vector,           // v0, imaginary at 37:19
  output logic [33:0]           diagonal,         // R[k][k], imaginary at 33:17
  output logic [17:0]           denominator_scaled  // bits 39:22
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
  logic [35:0]        first_issue;
  logic signed [41:0] vector_low [2];
  logic signed [41:0] vector_high [2];
  logic [35:0]        first_delay;
  logic signed [41:0] vector_sum [2];
  logic signed [26:0] vector_next [2];
  logic signed [26:0] vector_raw [2];
  logic [1:0]         vector_tie;
  logic [35:0]        first_last;
  logic signed [27:0] diagonal_sum [2];

  always_ff @(posedge clk) begin
    if (vector_issue) begin
      first_issue <= first_element;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_first) begin
      for (int c = 0; c < 2; c++) begin
        vector_low[c] <= ((42'($signed(first_issue[18 * c +: 18])) <<< 15) | 42'sh4000) + piece[c][0] + piece[c][1];
        vector_high[c] <= piece[c][2] + piece[c][3];
      end
      first_delay <= first_issue;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      vector_sum[c] = vector_low[c] + vector_high[c];
      vector_next[c] = 27'(vector_sum[c] >>> 15);
    end
  end

  always_ff @(posedge clk) begin
    if (vector_second) begin
      for (int c = 0; c < 2; c++) begin
        vector_raw[c] <= vector_next[c];
        vector_tie[c] <= vector_sum[c][14:0] == 15'd0;
        vector[19 * c +: 19] <= saturate19(vector_next[c]);
      end
      first_last <= first_delay;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      diagonal_sum[c] = 28'($signed(first_last[18 * c +: 18])) - 28'(vector_raw[c]) + 28'(vector_tie[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (vector_third) begin
      for (int c = 0; c < 2; c++) begin
        diagonal[17 * c +: 17] <= saturate17(diagonal_sum[c]);
      end
    end
  end

  // DENOMINATOR
  // norm2 + norm * |x0|, pre-scaled by 4^(h - 1); |x0| above bit 16 uses multiplier 3
  logic signed [41:0] denominator_part [3];

  always_ff @(posedge clk) begin
    if (vector_first) begin
      denominator_part[0] <= 42'(norm_scaled) + piece[2][0] + piece[2][1];
      denominator_part[1] <= piece[2][2] + piece[2][3] + (piece[3][0] <<< 17);
      denominator_part[2] <= (piece[3][1] + piece[3][2] + piece[3][3]) <<< 17;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_second) begin
      denominator_scaled <= 18'((denominator_part[0] + denominator_part[1] + denominator_part[2]) >>> 22);
    end
  end

  // SCALE
  // rnd(product, shift) with the rounding bit beside the top partial product
  localparam logic [1:0] KIND_WEIGHT = 2'd1;
  localparam logic [1:0] KIND_UNIT = 2'd2;

  logic [1:0]         scale_first;
  logic [1:0]         scale_second;
  logic [1:0]         scale_third;
  logic [4:0]         shift_first;
  logic [4:0]         shift_second;
  logic [4:0]         shift_third;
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
  logic signed [41:0] scale_low [4];
  logic signed [41:0] scale_high [4];
  logic signed [41:0] scale_sum [4];
  logic signed [41:0] scale_shifted [4];
  logic signed [41:0] rounding;

  assign rounding = (shift_first == 5'd0) ? 42'sd0 : (42'sd1 <<< (shift_first - 5'd1));

  always_ff @(posedge clk) begin
    if (|pair_issue) begin
      shift_first <= scale_shift;
      kind_first <= pair0_kind;
      index0_first <= pair0_index;
      index1_first <= pair1_index;
      force_first <= pair0_force;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      scale_low[m] <= piece[m][0] + piece[m][1] + piece[m][2];
      scale_high[m] <= piece[m][3] + rounding;
    end
    shift_second <= shift_first;
    kind_second <= kind_first;
    index0_second <= index0_first;
    index1_second <= index1_first;
    force_second <= force_first;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      scale_sum[m] <= scale_low[m] + scale_high[m];
    end
    shift_third <= shift_second;
    kind_third <= kind_second;
    index0_third <= index0_second;
    index1_third <= index1_second;
    force_third <= force_second;
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      scale_shifted[m] = scale_sum[m] >>> shift_third;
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
      scale_first <= 2'b00;
      scale_second <= 2'b00;
      scale_third <= 2'b00;
    end else begin
      vector_first <= vector_issue;
      vector_second <= vector_first;
      vector_third <= vector_second;
      scale_first <= pair_issue;
      scale_second <= scale_first;
      scale_third <= scale_second;
    end
  end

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
