// Smoke test of the top level: reset timing at the chain ports, pass-through traffic and registers.
`timescale 1ns/1ps
module top_tb;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  always #0.4705 core_clk = ~core_clk;
  always #2.5 apb_clk = ~apb_clk;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  // DUT
  logic        core_rst_n = 1'b0;
  logic        chain_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        est_in_valid = 1'b0;
  logic [63:0] est_in_data = 64'd0;
  logic [7:0]  est_in_tag = 8'd0;
  logic        est_in_ready;
  logic        est_out_valid;
  logic [63:0] est_out_data;
  logic [7:0]  est_out_tag;
  logic        est_out_ready = 1'b1;
  logic        rpt_in_valid = 1'b0;
  logic [39:0] rpt_in_data = 40'd0;
  logic        rpt_in_ready;
  logic        rpt_out_valid;
  logic [39:0] rpt_out_data;
  logic        rpt_out_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  riverside_csi u_dut (
    .est_in_valid  (est_in_valid),
    .est_in_data   (est_in_data),
    .est_in_tag    (est_in_tag),
    .est_in_ready  (est_in_ready),
    .est_out_valid (est_out_valid),
    .est_out_data  (est_out_data),
    .est_out_tag   (est_out_tag),
    .est_out_ready (est_out_ready),
    .rpt_in_valid  (rpt_in_valid),
    .rpt_in_data   (rpt_in_data),
    .rpt_in_ready  (rpt_in_ready),
    .rpt_out_valid (rpt_out_valid),
    .rpt_out_data  (rpt_out_data),
    .rpt_out_ready (rpt_out_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .chain_rst_n   (chain_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // APB REQUESTER
  logic [31:0] read_data;

  task automatic apb_read(input logic [11:0] address);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!apb_pready) @(negedge apb_clk);
    read_data = apb_prdata;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!apb_pready) @(negedge apb_clk);
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // TRAFFIC
  // Estimate words of carrier 1 and upstream report words, both checked in order at the far side
  logic [71:0] estimates_sent [$];
  logic [39:0] reports_sent [$];
  int          estimates_out = 0;
  int          reports_out = 0;
  bit          traffic = 1'b0;
  logic        estimate_taken = 1'b0;
  logic        report_taken = 1'b0;

  always @(posedge core_clk) begin
    estimate_taken <= est_in_valid & est_in_ready;
    report_taken <= rpt_in_valid & rpt_in_ready;
    if (est_in_valid && est_in_ready) estimates_sent.push_back({est_in_tag, est_in_data});
    if (rpt_in_valid && rpt_in_ready) reports_sent.push_back(rpt_in_data);
    if (est_out_valid && est_out_ready) begin
      check(estimates_sent.size() > 0 && estimates_sent[0] == {est_out_tag, est_out_data}, "estimate word lost");
      if (estimates_sent.size() > 0) void'(estimates_sent.pop_front());
      estimates_out++;
    end
    if (rpt_out_valid && rpt_out_ready) begin
      check(reports_sent.size() > 0 && reports_sent[0] == rpt_out_data, "report word lost");
      if (reports_sent.size() > 0) void'(reports_sent.pop_front());
      reports_out++;
    end
  end

  always @(negedge core_clk) begin
    if (!est_in_valid || estimate_taken) begin
      est_in_valid <= traffic && $urandom_range(0, 3) != 0;
      est_in_tag <= {2'd1, 1'b0, 5'($urandom_range(0, 17))};
      est_in_data <= {$urandom, $urandom};
    end
    if (!rpt_in_valid || report_taken) begin
      rpt_in_valid <= traffic && $urandom_range(0, 3) != 0;
      rpt_in_data <= {2'd1, 1'($urandom_range(0, 1)), 37'($urandom)};
    end
    est_out_ready <= $urandom_range(0, 4) != 0;
    rpt_out_ready <= $urandom_range(0, 4) != 0;
  end

  // CHAIN RESET TIMING
  // Count core edges from the pin to the handshakes: two synchronizer flops, then the port flops
  task automatic chain_reset_timing();
    int edges;
    traffic = 1'b0;
    repeat (20) @(negedge core_clk);
    traffic = 1'b1;
    repeat (50) @(negedge core_clk);
    #0.2;
    chain_rst_n = 1'b0;
    edges = 0;
    while (est_in_ready || rpt_in_ready || est_out_valid || rpt_out_valid) begin
      @(posedge core_clk);
      #0.01;
      edges++;
      if (edges > 10) break;
    end
    check(edges <= 3, $sformatf("chain ports low after %0d edges", edges));
    traffic = 1'b0;
    repeat (10) @(negedge core_clk);
    estimates_sent.delete();
    reports_sent.delete();
    #0.2;
    chain_rst_n = 1'b1;
    repeat (2) begin
      @(posedge core_clk);
      #0.01;
      check(!est_in_ready && !rpt_in_ready && !est_out_valid && !rpt_out_valid,
            "chain ports high within two edges of the release");
    end
  endtask

  initial begin
    repeat (5) @(negedge apb_clk);
    chain_rst_n = 1'b1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    check(scan_out == 8'd0, "scan_out not tied low");

    // Registers after reset; ID bits 7:4 give the lane count as LANES / 2 - 1
    apb_read(12'h000);
    check(read_data == (32'h4353_4902 | 32'((u_dut.LANES / 2 - 1) << 4)), "ID");
    repeat (40) @(negedge apb_clk);
    apb_read(12'h014);
    check(read_data == 32'd0, $sformatf("STATUS after reset reads %h", read_data));

    // Pass-through traffic with the engine disabled
    traffic = 1'b1;
    repeat (3000) @(negedge core_clk);

    // Engine reset alone: traffic keeps passing and the status shows the reset
    core_rst_n = 1'b0;
    repeat (3000) @(negedge core_clk);
    apb_read(12'h014);
    check(read_data == 32'h0000_0002, $sformatf("STATUS in core reset reads %h", read_data));
    core_rst_n = 1'b1;
    repeat (3000) @(negedge core_clk);
    apb_read(12'h014);
    check(read_data == 32'd0, $sformatf("STATUS after core reset reads %h", read_data));

    // Enabled for carrier 3: carrier 1 traffic still passes untouched
    apb_write(12'h004, 32'h0000_0031);
    apb_write(12'h010, 32'h0000_0001);
    repeat (40) @(negedge apb_clk);
    apb_read(12'h014);
    check(read_data == 32'h0000_0004, $sformatf("STATUS enabled reads %h", read_data));
    repeat (2000) @(negedge core_clk);

    // Chain reset at the pins
    chain_reset_timing();
    traffic = 1'b1;
    repeat (2000) @(negedge core_clk);
    traffic = 1'b0;
    repeat (100) @(negedge core_clk);
    check(estimates_sent.size() == 0 && reports_sent.size() == 0, "traffic did not drain");
    check(estimates_out > 5000 && reports_out > 5000, "too little traffic");

    if (errors == 0) begin
      $display("top: PASS (%0d estimate words, %0d report words)", estimates_out, reports_out);
    end else begin
      $fatal(1, "top: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "top: watchdog");
  end

endmodule
