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

  logic [37:0]      sum_save;         // running sum in carry-save form
  logic [37:0]      sum_carry;
  logic             sum_first;
  logic             sum_valid;
  logic [75:0]      reduced;

  // SQUARES AND ACCUMULATE
  // With y = x ^ sign, x^2 = y^2 + sign * (2y + 1). The square's rows join the running sum in one carry-save
  // tree, so a row's square reaches the sum in the cycle it arrives and the sum never passes a carry chain.
  always_comb begin
    logic [21:0][37:0] rows;
    for (int c = 0; c < 2; c++) begin
      logic [16:0] magnitude;
      logic        negative;
      negative = element[18 * c + 17];
      magnitude = 17'(element[18 * c +: 18] ^ {18{negative}});
      for (int i = 0; i < 9; i++) begin
        rows[10 * c + i] = square_row(magnitude, i) | (i < 8 ? square_row(magnitude, i + 9) : 38'd0);
      end
      rows[10 * c + 9] = negative ? 38'({magnitude, 1'b1}) : 38'd0;
    end
    rows[20] = row_first ? 38'd0 : sum_save;
    rows[21] = row_first ? 38'd0 : sum_carry;
    reduced = reduce22(rows);
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      sum_save <= reduced[75:38];
      sum_carry <= reduced[37:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      sum_valid <= row_valid;
      sum_first <= row_valid & row_first;
    end
  end

  // TOTAL
  always_ff @(posedge clk) begin
    norm_square <= sum_save + sum_carry;
    if (sum_valid & sum_first) begin
      first_square <= 36'(sum_save + sum_carry);
    end
  end

  // Row i of the square of y: y_i at bit 2i and y_i * y_j at bit i + j + 1 for j > i
  function automatic logic [37:0] square_row(input logic [16:0] y, input int i);
    return y[i] ? (38'({17'(y >> (i + 1)), 2'b01}) << (2 * i)) : 38'd0;
  endfunction

  // Carry-save reduction of 22 rows to a sum and a carry word, three at a time in arrival order
  function automatic logic [75:0] reduce22(input logic [21:0][37:0] rows);
    logic [61:0][37:0] queue;
    logic [36:0]       majority;
    for (int r = 0; r < 22; r++) begin
      queue[r] = rows[r];
    end
    for (int k = 0; k < 20; k++) begin
      majority = (queue[3 * k][36:0] & queue[3 * k + 1][36:0]) | (queue[3 * k][36:0] & queue[3 * k + 2][36:0])
               | (queue[3 * k + 1][36:0] & queue[3 * k + 2][36:0]);
      queue[22 + 2 * k] = queue[3 * k] ^ queue[3 * k + 1] ^ queue[3 * k + 2];
      queue[23 + 2 * k] = {majority, 1'b0};
    end
    return {queue[60], queue[61]};
  endfunction

endmodule
