// Four real multipliers of the QR, each as four registered 18x6 partial products.
module csi_qr_multiplier (
  input  logic                  clk,
  input  logic [3:0][23:0]      multiplicand,  // signed, split into 6-bit chunks
  input  logic [3:0][17:0]      multiplier,    // signed
  output logic [3:0][3:0][23:0] partial        // product = sum of partial[m][c] << 6c
);

  logic [3:0][3:0][23:0] product;

  // PARTIAL PRODUCTS
  // Chunks 0 to 2 are unsigned, chunk 3 carries the sign of the multiplicand. Rows are
  // summed in carry-save form, so that only the last add has a carry chain.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int c = 0; c < 4; c++) begin
        product[m][c] = chunk_product(multiplier[m], multiplicand[m][6 * c +: 6], c == 3);
      end
    end
  end

  always_ff @(posedge clk) begin
    partial <= product;
  end

  function automatic logic [23:0] chunk_product(input logic [17:0] factor, input logic [5:0] chunk,
                                                input logic chunk_signed);
    logic [5:0][23:0] row;
    logic [23:0]      extended;
    logic             negative;
    logic [23:0]      sum_a;
    logic [23:0]      carry_a;
    logic [23:0]      sum_b;
    logic [23:0]      carry_b;
    logic [23:0]      sum_c;
    logic [23:0]      carry_c;
    logic [23:0]      sum_d;
    logic [23:0]      carry_d;
    extended = 24'($signed(factor));
    negative = chunk_signed && chunk[5];
    for (int i = 0; i < 6; i++) begin
      row[i] = chunk[i] ? extended << i : 24'd0;
    end
    if (negative) begin
      row[5] = ~row[5];
    end
    sum_a = row[0] ^ row[1] ^ row[2];
    carry_a = {(row[0][22:0] & row[1][22:0]) | (row[0][22:0] & row[2][22:0]) | (row[1][22:0] & row[2][22:0]),
               negative};
    sum_b = row[3] ^ row[4] ^ row[5];
    carry_b = {(row[3][22:0] & row[4][22:0]) | (row[3][22:0] & row[5][22:0]) | (row[4][22:0] & row[5][22:0]),
               1'b0};
    sum_c = sum_a ^ carry_a ^ sum_b;
    carry_c = {(sum_a[22:0] & carry_a[22:0]) | (sum_a[22:0] & sum_b[22:0]) | (carry_a[22:0] & sum_b[22:0]), 1'b0};
    sum_d = sum_c ^ carry_c ^ carry_b;
    carry_d = {(sum_c[22:0] & carry_c[22:0]) | (sum_c[22:0] & carry_b[22:0]) | (carry_c[22:0] & carry_b[22:0]), 1'b0};
    return sum_d + carry_d;
  endfunction

endmodule
