// Reset synchronizer from an active-low pin to an active-high synchronous reset.
module csi_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Assertion is synchronized too, since no flop has an asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= ~reset_n;
    second_stage <= first_stage;
  end

  // Scan drives the pin directly
  always_comb begin
    rst = test_mode ? ~reset_n : second_stage;
  end

endmodule
