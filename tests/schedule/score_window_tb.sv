// Drives the score buffers' schedule check with an access pattern from a case file.
`timescale 1ns/1ps

module score_window_tb;

  logic clk = 1'b0;
  logic ce_in = 1'b0;
  logic we_in = 1'b0;
  logic [7:0] addr_in = 8'd0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    csi_schedule::cycle++;

  // The check takes its macro from its instance name
  csi_sram_check u_score0 (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in)
  );

  // CASE FILE
  // One step a line: "lanes N", "idle CYCLES" or "access CYCLES"
  initial begin
    string path;
    string step;
    int fd;
    int value;
    int accesses;
    int cycles;
    if (!$value$plusargs("case=%s", path))
      $fatal(1, "WINDOW FAIL: no +case=FILE");
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "WINDOW FAIL: cannot read %s", path);
    accesses = 0;
    cycles = 0;
    csi_schedule::engine_reset = 1'b0;
    repeat (4) @(negedge clk);
    while ($fscanf(fd, "%s %d", step, value) == 2) begin
      case (step)
        "lanes": csi_schedule::lanes = value;
        "idle", "access": begin
          csi_schedule::checking = 1'b1;
          repeat (value) begin
            @(negedge clk);
            ce_in = step == "access";
            we_in = 1'b1;
            addr_in = 8'(accesses % 248);
            accesses += int'(ce_in);
            cycles++;
          end
        end
        default: $fatal(1, "WINDOW FAIL: unknown step %s in %s", step, path);
      endcase
    end
    $fclose(fd);
    if (csi_schedule::lanes == 0 || cycles == 0)
      $fatal(1, "WINDOW FAIL: %s sets no lane count or no cycles", path);
    @(negedge clk);
    ce_in = 1'b0;
    repeat (4) @(negedge clk);
    if (csi_schedule::errors == 0)
      $display("WINDOW PASS: %0d accesses in %0d cycles at %0d lanes", accesses, cycles, csi_schedule::lanes);
    else
      $display("WINDOW FAIL: %0d errors", csi_schedule::errors);
    $finish;
  end

endmodule
