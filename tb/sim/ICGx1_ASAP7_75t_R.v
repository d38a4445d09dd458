// Simulation model of the integrated clock gate with test enable.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
   output GCLK;
   input  ENA;
   input  SE;
   input  CLK;

   reg    open;

   // Latch is transparent while the clock is low
   /* verilator lint_off LATCH */
   always @(CLK or ENA or SE) begin
      if (!CLK)
         open = ENA | SE;
   end
   /* verilator lint_on LATCH */

   assign GCLK = CLK & open;

endmodule
