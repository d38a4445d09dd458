// Lane unit test: two, three, four and six lanes at once, each with its own starts and checks.
`timescale 1ns / 1ps

module csi_lane_tb;

  localparam int GROUPS = 4;

  logic              clk = 1'b0;
  logic [GROUPS-1:0] done;
  logic [GROUPS-1:0] passed;

  always #0.4705 clk = !clk;

  csi_lane_tb_group #(.LANES (2)) u_lanes2 (.clk (clk), .done (done[0]), .passed (passed[0]));
  csi_lane_tb_group #(.LANES (3)) u_lanes3 (.clk (clk), .done (done[1]), .passed (passed[1]));
  csi_lane_tb_group #(.LANES (4)) u_lanes4 (.clk (clk), .done (done[2]), .passed (passed[2]));
  csi_lane_tb_group #(.LANES (6)) u_lanes6 (.clk (clk), .done (done[3]), .passed (passed[3]));

  initial begin
    wait (&done);
    if (&passed) begin
      $display("LANE PASS");
    end else begin
      $display("LANE FAIL");
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("LANE FAIL: watchdog");
    $finish;
  end

endmodule
