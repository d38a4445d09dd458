// Clock gate that stays open while its reset is asserted.
module csi_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic test_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (test_mode),
    .GCLK (gclk)
  );

endmodule
