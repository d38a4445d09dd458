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
  logic [37:0]      sum_plain;
  logic [37:0]      sum_cross;
  logic             sum_first;
  logic             sum_valid;

  // SQUARES
  // x = xh * 2^9 + xl gives x^2 = {xh^2, xl^2} + xh * xl * 2^10, three 9x9 products.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      square_high_low[c] <= {17'($signed(element[18 * c + 9 +: 9]) * $signed(element[18 * c + 9 +: 9])),
                             18'(element[18 * c +: 9] * element[18 * c +: 9])};
      square_cross[c] <= 18'($signed(element[18 * c + 9 +: 9]) * $signed({1'b0, element[18 * c +: 9]}));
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
  // Two running sums, so that a row per cycle closes the loop in one adder.
  always_ff @(posedge clk) begin
    if (square_valid) begin
      sum_plain <= (square_first ? 38'd0 : sum_plain) + 38'(square_high_low[0]) + 38'(square_high_low[1]);
      sum_cross <= (square_first ? 38'd0 : sum_cross)
                 + (38'($signed(square_cross[0])) <<< 10)
                 + (38'($signed(square_cross[1])) <<< 10);
    end
  end

  // TOTAL
  always_ff @(posedge clk) begin
    norm_square <= sum_plain + sum_cross;
    if (sum_valid & sum_first) begin
      first_square <= 36'(sum_plain + sum_cross);
    end
  end

endmodule
