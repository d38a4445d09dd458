// Shifts a pattern through every scan chain of the gate-level netlist and prints each scan_out bit.
`timescale 1ns/1ps

module scan_shift_tb;

   localparam CORE_CHAINS = 7;
   localparam MAX_CYCLES = 65536;
   localparam real CORE_HALF = 5.0;
   localparam real APB_HALF = 5.0;
   localparam real APB_PHASE = 3.0;

   reg core_clk = 1'b0;
   reg apb_clk = 1'b0;
   reg [CORE_CHAINS-1:0] core_scan_in = '0;
   reg apb_scan_in = 1'b0;
   wire [7:0] scan_out;

   reg [7:0] pattern [0:MAX_CYCLES-1];
   integer cycles;
   reg core_done = 1'b0;
   reg apb_done = 1'b0;
   reg [1023:0] pattern_file;

   // SHIFT MODE
   // Resets stay released: with scan_en high every flop loads SI, and test_mode opens the clock gates and bypasses the
   // reset synchronizers.
   riverside_csi dut (
      .core_clk(core_clk),
      .apb_clk(apb_clk),
      .core_rst_n(1'b1),
      .chain_rst_n(1'b1),
      .apb_rst_n(1'b1),
      .test_mode(1'b1),
      .scan_en(1'b1),
      .scan_in({apb_scan_in, core_scan_in}),
      .scan_out(scan_out),
      .est_in_valid(1'b0),
      .est_in_data(64'd0),
      .est_in_tag(8'd0),
      .est_in_ready(),
      .est_out_valid(),
      .est_out_data(),
      .est_out_tag(),
      .est_out_ready(1'b0),
      .rpt_in_valid(1'b0),
      .rpt_in_data(40'd0),
      .rpt_in_ready(),
      .rpt_out_valid(),
      .rpt_out_data(),
      .rpt_out_ready(1'b0),
      .apb_psel(1'b0),
      .apb_penable(1'b0),
      .apb_pwrite(1'b0),
      .apb_paddr(12'd0),
      .apb_pwdata(32'd0),
      .apb_prdata(),
      .apb_pready(),
      .apb_pslverr()
   );

   // CLOCKS
   // Both at the shift period, apb_clk at a phase of its own
   always #(CORE_HALF) core_clk = ~core_clk;

   initial begin
      #(APB_PHASE);
      forever #(APB_HALF) apb_clk = ~apb_clk;
   end

   // PATTERN
   initial begin
      if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
         $display("SCAN SHIFT ERROR: +pattern= and +cycles= are required");
         $finish;
      end
      if (cycles < 1 || cycles > MAX_CYCLES) begin
         $display("SCAN SHIFT ERROR: %0d cycles is out of range", cycles);
         $finish;
      end
      $readmemh(pattern_file, pattern, 0, cycles - 1);
   end

   // SHIFT
   // Each cycle, the bit that the last edge shifted out is printed and the next input bit is set, both at the
   // falling edge, so scan_out at cycle n shows the input of cycle n minus the chain length.
   initial begin : core_shift
      integer cycle;
      integer chain;
      #1;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
         @(negedge core_clk);
         for (chain = 0; chain < CORE_CHAINS; chain = chain + 1)
            $display("SCAN OUT %0d %b", chain, scan_out[chain]);
         core_scan_in = pattern[cycle][CORE_CHAINS-1:0];
      end
      core_done = 1'b1;
   end

   initial begin : apb_shift
      integer cycle;
      #1;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
         @(negedge apb_clk);
         $display("SCAN OUT 7 %b", scan_out[7]);
         apb_scan_in = pattern[cycle][7];
      end
      apb_done = 1'b1;
   end

   initial begin
      #2;
      wait (core_done && apb_done);
      $display("SCAN SHIFT DONE %0d cycles", cycles);
      $finish;
   end

endmodule
