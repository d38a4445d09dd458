// Unit test of the register block: APB accesses, transfers, status copies and resets.
`timescale 1ns/1ps
module regs_tb;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] OFFSET_R12 = 12'h008;
  localparam logic [11:0] OFFSET_R34 = 12'h00C;
  localparam logic [11:0] COMMIT = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] ERRORS = 12'h018;
  localparam logic [11:0] REPORTS = 12'h01C;
  localparam logic [31:0] IDENTITY = 32'h4353_4902;   // lane code 0 in bits 7:4
  localparam logic [31:0] CTRL_RESET = 32'h0000_0F00;

  // The macro's lane count from +lanes, 2 by default: ID bits 7:4 read LANES / 2 - 1
  int lanes = 2;
  logic [31:0] identity;

  initial begin
    void'($value$plusargs("lanes=%d", lanes));
    identity = IDENTITY | 32'((lanes / 2 - 1) << 4);
  end

  logic apb_clk = 1'b0;
  logic core_clk = 1'b0;
  always #2.5 apb_clk = ~apb_clk;
  always #0.4705 core_clk = ~core_clk;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  // DUT
  logic        rst_apb = 1'b1;
  logic        rst_chain = 1'b1;
  logic        rst_engine = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [1:0]  error_increment = 2'd0;
  logic        report_pulse = 1'b0;
  logic        config_valid;
  logic        config_enable;
  logic [69:0] config_record;

  csi_regs u_dut (
    .apb_clk         (apb_clk),
    .rst_apb         (rst_apb),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_clk        (core_clk),
    .rst_chain       (rst_chain),
    .rst_engine      (rst_engine),
    .error_increment (error_increment),
    .report_pulse    (report_pulse),
    .config_valid    (config_valid),
    .config_enable   (config_enable),
    .config_record   (config_record)
  );

  // APB REQUESTER
  logic [31:0] read_data;
  logic        slave_error;
  int          wait_states;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    wait_states = 0;
    while (!apb_pready) begin
      @(negedge apb_clk);
      wait_states++;
      if (wait_states > 2000) begin
        $fatal(1, "APB access never completes");
      end
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    access(1'b1, address, data);
    check(!slave_error, $sformatf("error on a write to %h", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    access(1'b0, address, 32'd0);
    check(!slave_error, $sformatf("error on a read of %s", name));
    check(read_data == expected, $sformatf("%s reads %h, expected %h", name, read_data, expected));
  endtask

  task automatic wait_idle();
    int polls;
    polls = 0;
    do begin
      access(1'b0, STATUS, 32'd0);
      polls++;
    end while (read_data[0] && polls < 200);
    check(!read_data[0], "BUSY never falls");
  endtask

  task automatic settle_status();
    repeat (40) @(negedge apb_clk);
  endtask

  // CONFIGURATIONS SEEN BY THE CORE
  // Every value the core holds must be one whole configuration that was committed
  logic [70:0] allowed [$];
  logic [70:0] seen [$];
  logic [70:0] previous_seen = 71'd0;

  // A mask of zero acts as every rank, so the transfer of the reset values may carry 0 or 0xF
  function automatic logic [70:0] acting(input logic [70:0] value);
    if (value[69:66] == 4'd0) begin
      value[69:66] = 4'hF;
    end
    return value;
  endfunction

  always @(posedge core_clk) begin
    if (config_valid && {config_enable, config_record} != previous_seen) begin
      bit found;
      found = 1'b0;
      foreach (allowed[index]) begin
        found |= acting(allowed[index]) == acting({config_enable, config_record});
      end
      check(found, $sformatf("core holds a configuration never committed: %h", {config_enable, config_record}));
      seen.push_back({config_enable, config_record});
      previous_seen = {config_enable, config_record};
    end
  end

  function automatic logic [70:0] whole(input logic [31:0] control, input logic [31:0] r12,
                                        input logic [31:0] r34);
    return {control[0], control[11:8], control[5:4], r34, r12};
  endfunction

  task automatic commit_config(input logic [31:0] control, input logic [31:0] r12, input logic [31:0] r34);
    write_register(CTRL, control);
    write_register(OFFSET_R12, r12);
    write_register(OFFSET_R34, r34);
    allowed.push_back(whole(control, r12, r34));
    write_register(COMMIT, 32'd1);
  endtask

  task automatic expect_core(input logic [70:0] expected, input string name);
    check(config_valid, $sformatf("%s: core holds no configuration", name));
    check(acting({config_enable, config_record}) == acting(expected),
          $sformatf("%s: core holds %h, expected %h", name, {config_enable, config_record}, expected));
  endtask

  // ENGINE EVENTS
  task automatic pulse_counters(input int errors_ones, input int errors_twos, input int reports);
    for (int index = 0; index < errors_ones + errors_twos + reports; index++) begin
      @(negedge core_clk);
      error_increment = (index < errors_ones) ? 2'd1 : ((index < errors_ones + errors_twos) ? 2'd2 : 2'd0);
      report_pulse = index >= errors_ones + errors_twos;
      @(negedge core_clk);
      error_increment = 2'd0;
      report_pulse = 1'b0;
    end
  endtask

  // SCENARIOS
  logic [70:0] last_committed;
  logic [70:0] defaults;
  int          start_time;

  initial begin
    defaults = whole(CTRL_RESET, 32'd0, 32'd0);
    allowed.push_back(defaults);
    repeat (3) @(negedge apb_clk);
    rst_chain = 1'b0;
    rst_engine = 1'b0;
    @(negedge apb_clk);
    rst_apb = 1'b0;

    // Reset values and the first transfer of the defaults
    expect_read(ID, identity, "ID");
    expect_read(CTRL, CTRL_RESET, "CTRL");
    expect_read(OFFSET_R12, 32'd0, "OFFSET_R12");
    expect_read(OFFSET_R34, 32'd0, "OFFSET_R34");
    expect_read(ERRORS, 32'd0, "ERRORS");
    expect_read(REPORTS, 32'd0, "REPORTS");
    wait_idle();
    settle_status();
    expect_core(defaults, "defaults after reset");
    expect_read(STATUS, 32'd0, "STATUS after the defaults");

    // Register writes and reads
    write_register(CTRL, 32'hFFFF_FFFF);
    expect_read(CTRL, 32'h0000_0F31, "CTRL masked");
    write_register(OFFSET_R12, 32'h1234_5678);
    expect_read(OFFSET_R12, 32'h1234_5678, "OFFSET_R12");
    write_register(OFFSET_R34, 32'h9ABC_DEF0);
    expect_read(OFFSET_R34, 32'h9ABC_DEF0, "OFFSET_R34");
    expect_read(COMMIT, 32'd0, "COMMIT");
    check(wait_states == 0, "wait state on a read");

    // Read-only registers ignore writes without an error
    write_register(ID, 32'd0);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(ERRORS, 32'hFFFF_FFFF);
    write_register(REPORTS, 32'hFFFF_FFFF);
    expect_read(ID, identity, "ID after a write");
    expect_read(STATUS, 32'd0, "STATUS after a write");

    // Unmapped addresses
    access(1'b0, 12'h020, 32'd0);
    check(slave_error && read_data == 32'd0, "read of 0x020 without an error");
    access(1'b1, 12'h104, 32'h0000_0031);
    check(slave_error, "write of 0x104 without an error");
    access(1'b0, 12'hFFC, 32'd0);
    check(slave_error && read_data == 32'd0, "read of 0xFFC without an error");
    expect_read(CTRL, 32'h0000_0F31, "CTRL after an unmapped write");
    write_register(COMMIT, 32'd0);
    expect_read(STATUS, 32'd0, "STATUS after a COMMIT of 0");

    // COMMIT: BUSY, then the core holds the new configuration
    commit_config(32'h0000_0111, 32'h0102_0304, 32'h0506_0708);
    last_committed = whole(32'h0000_0111, 32'h0102_0304, 32'h0506_0708);
    access(1'b0, STATUS, 32'd0);
    check(read_data[0], "BUSY not set after COMMIT");
    start_time = int'($time);
    wait_idle();
    check(int'($time) - start_time < 150, $sformatf("transfer took %0d ns", int'($time) - start_time));
    expect_core(last_committed, "after COMMIT");
    settle_status();
    expect_read(STATUS, 32'h0000_0004, "STATUS enabled");

    // A write during a transfer leaves the values of the COMMIT write in flight
    commit_config(32'h0000_0A21, 32'h1111_1111, 32'h2222_2222);
    write_register(CTRL, 32'h0000_0531);
    wait_idle();
    expect_core(whole(32'h0000_0A21, 32'h1111_1111, 32'h2222_2222), "write during a transfer");

    // COMMIT while BUSY waits and then sends the values of its own write
    write_register(OFFSET_R12, 32'h3333_3333);
    allowed.push_back(whole(32'h0000_0531, 32'h3333_3333, 32'h2222_2222));
    write_register(COMMIT, 32'd1);
    write_register(COMMIT, 32'd1);
    check(wait_states > 0, "COMMIT while BUSY did not wait");
    access(1'b0, STATUS, 32'd0);
    check(read_data[0], "BUSY not set after the waiting COMMIT");
    wait_idle();
    last_committed = whole(32'h0000_0531, 32'h3333_3333, 32'h2222_2222);
    expect_core(last_committed, "after two COMMITs");

    // Counters cross to the APB side
    pulse_counters(5, 2, 7);
    settle_status();
    expect_read(ERRORS, 32'd9, "ERRORS");
    expect_read(REPORTS, 32'd7, "REPORTS");

    // Engine reset: status shows it, counters clear, the configuration is sent again
    @(negedge core_clk);
    rst_engine = 1'b1;
    settle_status();
    expect_read(STATUS, 32'h0000_0002, "STATUS in engine reset");
    expect_read(ERRORS, 32'd0, "ERRORS in engine reset");
    expect_read(REPORTS, 32'd0, "REPORTS in engine reset");
    check(!config_valid, "configuration valid in engine reset");
    write_register(OFFSET_R34, 32'h4444_4444);
    allowed.push_back(whole(32'h0000_0531, 32'h3333_3333, 32'h4444_4444));
    last_committed = whole(32'h0000_0531, 32'h3333_3333, 32'h4444_4444);
    write_register(COMMIT, 32'd1);
    write_register(COMMIT, 32'd1);
    check(wait_states < 20, "COMMIT waits for the engine reset");
    repeat (20) @(negedge apb_clk);
    check(!config_valid, "capture in engine reset");
    @(negedge core_clk);
    rst_engine = 1'b0;
    repeat (30) @(negedge apb_clk);
    expect_core(last_committed, "sent again after engine reset");
    settle_status();
    expect_read(STATUS, 32'h0000_0004, "STATUS after engine reset");

    // Error counter saturates, report counter wraps
    pulse_counters(0, 32769, 0);
    settle_status();
    expect_read(ERRORS, 32'h0000_FFFF, "ERRORS saturated");
    @(negedge core_clk);
    report_pulse = 1'b1;
    repeat (65539) @(negedge core_clk);
    report_pulse = 1'b0;
    settle_status();
    expect_read(REPORTS, 32'd3, "REPORTS wrapped");

    // APB reset at every phase of a transfer: the core sees whole configurations only,
    // and ends with the defaults
    for (int delay = 0; delay < 16; delay++) begin
      logic [31:0] control;
      logic [31:0] r12;
      logic [31:0] r34;
      control = {20'd0, 4'(delay), 8'h11} | ((delay % 2 == 0) ? 32'h0 : 32'h0000_0020);
      r12 = $urandom;
      r34 = $urandom;
      commit_config(control, r12, r34);
      repeat (delay) @(negedge apb_clk);
      #(real'($urandom_range(0, 4000)) * 0.001);
      rst_apb = 1'b1;
      @(negedge apb_clk);
      #0.1;
      check(!apb_pready, "pready high in APB reset");
      repeat ($urandom_range(1, 4)) @(negedge apb_clk);
      check(!apb_pready, "pready high in APB reset");
      rst_apb = 1'b0;
      // An access in the first cycle after the reset waits and completes
      expect_read(CTRL, CTRL_RESET, "CTRL after APB reset");
      wait_idle();
      repeat (10) @(negedge apb_clk);
      expect_core(defaults, $sformatf("defaults after APB reset at %0d", delay));
    end

    // COMMIT in the first cycle after an APB reset follows the defaults
    rst_apb = 1'b1;
    repeat (2) @(negedge apb_clk);
    rst_apb = 1'b0;
    write_register(COMMIT, 32'd1);
    wait_idle();
    expect_core(defaults, "COMMIT of reset values");
    write_register(CTRL, 32'h0000_0021);
    write_register(OFFSET_R12, 32'h5555_5555);
    allowed.push_back(whole(32'h0000_0021, 32'h5555_5555, 32'h0000_0000));
    write_register(COMMIT, 32'd1);
    wait_idle();
    expect_core(whole(32'h0000_0021, 32'h5555_5555, 32'h0000_0000), "COMMIT after APB reset");

    // Counters survive an APB reset
    rst_apb = 1'b1;
    repeat (2) @(negedge apb_clk);
    rst_apb = 1'b0;
    settle_status();
    expect_read(ERRORS, 32'h0000_FFFF, "ERRORS after APB reset");
    expect_read(REPORTS, 32'd3, "REPORTS after APB reset");

    if (errors == 0) begin
      $display("regs: PASS (%0d configurations seen by the core)", seen.size());
    end else begin
      $fatal(1, "regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "regs: watchdog");
  end

endmodule
