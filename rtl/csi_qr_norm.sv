// Squared norm of a column and squared magnitude of its first element, one row per cycle.
module csi_qr_norm (
  input  logic        clk,
  input  logic        rst,
  input  logic [35:0] element,      // imaginary at 35:18, real at 17:0
  input  logic        row_valid,
  input  logic        row_first,
  output logic [35:0] first_square, // |x0|^2 of the last column
  output logic [37:0] norm_square   // sum of |x|^2, stable after the last row
);

  logic [1:0][34:0] square_high_low;  // {xh^2, xl^2} per component
  logic [1:0][17:0] square_cross;     // xh * xl per component
  logic             square_valid;
  logic             square_first;
  logic [37:0]      sum_save;         // running sum in carry-save form
  logic [37:0]      sum_carry;
  logic [5:0][37:0] term;
  logic [75:0]      reduced;
  logic             sum_first;
  logic             sum_valid;

  // SQUARES
  // x = xh * 2^9 + xl gives x^2 = {xh^2, xl^2} + xh * xl * 2^10, three 9x9 products.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      square_high_low[c] <= {17'(multiply(18'($signed(element[18 * c + 9 +: 9])), element[18 * c + 9 +: 9], 1'b1)),
                             multiply(18'(element[18 * c +: 9]), element[18 * c +: 9], 1'b0)};
      square_cross[c] <= multiply(18'($signed(element[18 * c + 9 +: 9])), element[18 * c +: 9], 1'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      square_valid <= row_valid;
      square_first <= row_first;
      sum_valid <= square_valid;
      sum_first <= square_valid & square_first;
    end
  end

  // ACCUMULATE
  // The running sum stays in carry-save form, so that the loop has no carry chain.
  always_comb begin
    logic [75:0] first_level;
    logic [75:0] second_level;
    logic [75:0] third_level;
    term[0] = square_first ? 38'd0 : sum_save;
    term[1] = square_first ? 38'd0 : sum_carry;
    term[2] = 38'(square_high_low[0]);
    term[3] = 38'(square_high_low[1]);
    term[4] = 38'($signed(square_cross[0])) <<< 10;
    term[5] = 38'($signed(square_cross[1])) <<< 10;
    first_level = compress(term[0], term[1], term[2]);
    second_level = compress(term[3], term[4], term[5]);
    third_level = compress(first_level[75:38], first_level[37:0], second_level[75:38]);
    reduced = compress(third_level[75:38], third_level[37:0], second_level[37:0]);
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      sum_save <= reduced[75:38];
      sum_carry <= reduced[37:0];
    end
  end

  // TOTAL
  always_ff @(posedge clk) begin
    norm_square <= sum_save + sum_carry;
    if (sum_valid & sum_first) begin
      first_square <= 36'(sum_save + sum_carry);
    end
  end

  // 18-bit product of a sign-extended factor and nine bits, signed or unsigned, as rows reduced
  // in carry-save form before one carry chain
  function automatic logic [17:0] multiply(input logic [17:0] factor, input logic [8:0] bits,
                                           input logic bits_signed);
    logic [8:0][17:0] row;
    logic [6:0][35:0] level;
    logic             negative;
    negative = bits_signed && bits[8];
    for (int i = 0; i < 9; i++) begin
      row[i] = bits[i] ? factor << i : 18'd0;
    end
    if (negative) begin
      row[8] = ~row[8];
    end
    level[0] = compress18(row[0], row[1], row[2], negative);
    level[1] = compress18(row[3], row[4], row[5], 1'b0);
    level[2] = compress18(row[6], row[7], row[8], 1'b0);
    level[3] = compress18(level[0][35:18], level[0][17:0], level[1][35:18], 1'b0);
    level[4] = compress18(level[1][17:0], level[2][35:18], level[2][17:0], 1'b0);
    level[5] = compress18(level[3][35:18], level[3][17:0], level[4][35:18], 1'b0);
    level[6] = compress18(level[5][35:18], level[5][17:0], level[4][17:0], 1'b0);
    return level[6][35:18] + level[6][17:0];
  endfunction

  function automatic logic [35:0] compress18(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c,
                                             input logic carry);
    logic [16:0] majority;
    majority = (a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]);
    return {a ^ b ^ c, majority, carry};
  endfunction

  function automatic logic [75:0] compress(input logic [37:0] a, input logic [37:0] b, input logic [37:0] c);
    logic [36:0] majority;
    majority = (a[36:0] & b[36:0]) | (a[36:0] & c[36:0]) | (b[36:0] & c[36:0]);
    return {a ^ b ^ c, majority, 1'b0};
  endfunction

endmodule
