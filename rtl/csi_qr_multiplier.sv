// Four real multipliers of the QR, each as four registered 18x6 partial products.
module csi_qr_multiplier (
  input  logic                  clk,
  input  logic [3:0][23:0]      multiplicand,  // signed, split into 6-bit chunks
  input  logic [3:0][17:0]      multiplier,    // signed
  output logic [3:0][3:0][23:0] partial        // product = sum of partial[m][c] << 6c
);

  logic [3:0][3:0][23:0] product;

  // PARTIAL PRODUCTS
  // Chunks 0 to 2 are unsigned, chunk 3 carries the sign of the multiplicand.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int c = 0; c < 3; c++) begin
        product[m][c] = 24'($signed(multiplier[m]) * $signed({1'b0, multiplicand[m][6 * c +: 6]}));
      end
      product[m][3] = 24'($signed(multiplier[m]) * $signed(multiplicand[m][23:18]));
    end
  end

  always_ff @(posedge clk) begin
    partial <= product;
  end

endmodule
