// Unit test of the memory wrappers, clock gate, synchronizers and reset synchronizer.
`timescale 1ns/1ps
module wrappers_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // MEMORY WRAPPER
  logic        request = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = 8'd0;
  logic [63:0] write_data = 64'd0;
  logic [63:0] read_data;
  logic [33:0] narrow_read_data;

  csi_sram_256x64 u_wide (
    .clk        (clk),
    .test_mode  (1'b0),
    .request    (request),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  csi_sram_256x34 u_narrow (
    .clk        (clk),
    .test_mode  (1'b0),
    .request    (request),
    .write      (write),
    .address    (address),
    .write_data (write_data[33:0]),
    .read_data  (narrow_read_data)
  );

  // CLOCK GATE
  logic enable = 1'b0;
  logic gate_rst = 1'b0;
  logic test_mode = 1'b0;
  logic gclk;
  int   gated_edges = 0;
  int   gated_count;

  csi_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .rst       (gate_rst),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // A flop on the gated clock must see data from the same edge as a flop on clk
  logic [7:0] counter = 8'd0;
  logic [7:0] gated_copy;
  always_ff @(posedge clk) counter <= counter + 8'd1;
  always_ff @(posedge gclk) gated_copy <= counter;
  always @(posedge gclk) gated_edges++;

  // RESET SYNCHRONIZER
  logic reset_n = 1'b1;
  logic rst;

  csi_reset_sync u_reset (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // SYNCHRONIZER
  logic [2:0] level = 3'd0;
  logic [2:0] level_sync;

  csi_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (clk),
    .data_in  (level),
    .data_out (level_sync)
  );

  logic [63:0] expected [256];


  initial begin
    // Memory: write all words, then read in random order and check the latency
    repeat (3) @(negedge clk);
    for (int index = 0; index < 256; index++) begin
      expected[index] = {$urandom, $urandom};
      request = 1'b1;
      write = 1'b1;
      address = 8'(index);
      write_data = expected[index];
      @(negedge clk);
    end
    request = 1'b0;
    write = 1'b0;
    address = 8'd0;
    write_data = 64'd0;
    @(negedge clk);

    // A request in cycle t gives the word in cycle t+3, held until the next read
    for (int trial = 0; trial < 200; trial++) begin
      static int previous = -1;
      int pick;
      int gap;
      pick = $urandom_range(0, 255);
      gap = $urandom_range(0, 3);
      request = 1'b1;
      address = 8'(pick);
      @(negedge clk);
      request = 1'b0;
      address = 8'd0;
      @(posedge clk);
      #0.1;
      check(read_data != expected[pick] || previous == pick, "read word too early");
      @(posedge clk);
      #0.1;
      check(read_data == expected[pick], $sformatf("read of %0d gave %h", pick, read_data));
      check(narrow_read_data == expected[pick][33:0], $sformatf("narrow read of %0d", pick));
      repeat (gap) begin
        @(posedge clk);
        #0.1;
        check(read_data == expected[pick], "read word not held");
      end
      previous = pick;
      @(negedge clk);
    end

    // A write after a read does not disturb the held word
    request = 1'b1;
    address = 8'd5;
    @(negedge clk);
    write = 1'b1;
    address = 8'd6;
    write_data = 64'h1234;
    @(negedge clk);
    request = 1'b0;
    write = 1'b0;
    repeat (4) @(negedge clk);
    check(read_data == expected[5], "write disturbed the held word");

    // Clock gate: closed, open, open by reset, open by test mode
    @(negedge clk);
    gated_count = gated_edges;
    repeat (10) @(negedge clk);
    check(gated_edges == gated_count, "gate not closed");
    enable = 1'b1;
    repeat (10) @(negedge clk);
    check(gated_edges == gated_count + 10, "gate not open");
    #0.1;
    check(gated_copy == counter - 8'd1, "gated flop sampled at a different edge");
    enable = 1'b0;
    gated_count = gated_edges;
    gate_rst = 1'b1;
    repeat (4) @(negedge clk);
    gate_rst = 1'b0;
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
    check(gated_edges == gated_count + 8, "gate not opened by reset or test mode");

    // Enable that changes while the clock is high must not cut a pulse
    @(posedge clk);
    #0.2;
    enable = 1'b1;
    #0.1;
    check(gclk == 1'b0, "glitch on the gated clock");
    @(negedge clk);
    enable = 1'b0;

    // Reset synchronizer: two edges for assertion and release, bypass in test mode
    @(negedge clk);
    reset_n = 1'b0;
    @(posedge clk);
    #0.1;
    check(rst == 1'b0, "reset asserted after one edge");
    @(posedge clk);
    #0.1;
    check(rst == 1'b1, "reset not asserted after two edges");
    @(negedge clk);
    reset_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(rst == 1'b1, "reset released after one edge");
    @(posedge clk);
    #0.1;
    check(rst == 1'b0, "reset not released after two edges");
    test_mode = 1'b1;
    reset_n = 1'b0;
    #0.1;
    check(rst == 1'b1, "test mode does not bypass");
    reset_n = 1'b1;
    #0.1;
    check(rst == 1'b0, "test mode does not follow the pin");
    test_mode = 1'b0;

    // Synchronizer: two edges
    @(negedge clk);
    level = 3'd5;
    @(posedge clk);
    #0.1;
    check(level_sync != 3'd5, "synchronizer after one edge");
    @(posedge clk);
    #0.1;
    check(level_sync == 3'd5, "synchronizer after two edges");

    if (errors == 0) begin
      $display("wrappers: PASS");
    end else begin
      $fatal(1, "wrappers: %0d errors", errors);
    end
    $finish;
  end

endmodule
