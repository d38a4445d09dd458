// Four-state simulation of the macro from an unknown start, in which no control output may be unknown after reset.
`timescale 1ns/1ps

module riverside_csi_fourstate_tb;

  // CLOCKS
  localparam real CORE_HIGH = 0.470;
  localparam real CORE_LOW = 0.471;
  localparam real APB_HALF = 2.5;
  localparam real APB_PHASE = 1.3;
  localparam real DRIVE_DELAY = 0.2;

  // PHASES IN CORE CYCLES
  // Every input but the clocks and resets is unknown for the first cycles of the reset. The
  // resets are asserted from time zero and held for about six apb_clk cycles.
  localparam int UNKNOWN_CYCLES = 8;
  localparam int RESET_CYCLES = 32;
  localparam int CHECK_START = 1;
  localparam int RUN_CYCLES = 640;

  // TRAFFIC
  localparam logic [1:0] OWN_CARRIER = 2'd1;
  localparam logic [1:0] OTHER_CARRIER = 2'd2;
  localparam int OWN_WORDS = 24;
  localparam int APB_WAIT_LIMIT = 40;
  localparam int STATUS_POLL_LIMIT = 40;
  localparam int MIN_EAST_WORDS = 100;
  localparam int MIN_WEST_WORDS = 40;
  localparam int MIN_APB_ACCESSES = 10;
  localparam int PRINT_LIMIT = 20;

  // Register addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_OFFSET_R12 = 12'h008;
  localparam logic [11:0] ADDRESS_OFFSET_R34 = 12'h00C;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h018;
  localparam logic [11:0] ADDRESS_REPORTS = 12'h01C;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h100;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        chain_rst_n;
  logic        apb_clk;
  logic        apb_rst_n;

  logic        est_in_valid;
  logic [63:0] est_in_data;
  logic [7:0]  est_in_tag;
  logic        est_in_ready;
  logic        est_out_valid;
  logic [63:0] est_out_data;
  logic [7:0]  est_out_tag;
  logic        est_out_ready;

  logic        rpt_in_valid;
  logic [39:0] rpt_in_data;
  logic        rpt_in_ready;
  logic        rpt_out_valid;
  logic [39:0] rpt_out_data;
  logic        rpt_out_ready;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  riverside_csi dut (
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // STATE
  integer seed;
  bit     released;
  bit     own_allowed;
  integer cycle;
  integer checked_cycles;
  integer unknown_total;
  integer printed;
  integer east_words;
  integer west_words;
  integer west_own_words;
  integer apb_accesses;
  integer apb_failures;
  integer own_sent;
  integer other_sent;
  integer upstream_sent;
  integer run_cycles;
  integer own_words;
  integer east_data_unknown;
  integer west_data_unknown;
  logic   upstream_last;
  logic [7:0] sample;

  // Unknown samples by control output, then by qualified data word
  localparam int CONTROLS = 7;
  localparam int DATA_WORDS = 3;
  integer control_unknown [CONTROLS];
  integer data_unknown [DATA_WORDS];
  integer first_unknown_cycle [CONTROLS + DATA_WORDS];

  function automatic string port_name(input int index);
    case (index)
      0: port_name = "est_in_ready";
      1: port_name = "est_out_valid";
      2: port_name = "rpt_in_ready";
      3: port_name = "rpt_out_valid";
      4: port_name = "apb_pready";
      5: port_name = "apb_pslverr";
      6: port_name = "scan_out";
      7: port_name = "est_out_data/est_out_tag under est_out_valid";
      8: port_name = "rpt_out_data under rpt_out_valid";
      default: port_name = "apb_prdata of a completed read";
    endcase
  endfunction

  function automatic bit unknown(input logic [71:0] value);
    unknown = (^value) === 1'bx;
  endfunction

  task automatic note_unknown(input int index, input string detail);
    if (first_unknown_cycle[index] < 0) begin
      first_unknown_cycle[index] = cycle;
    end
    unknown_total = unknown_total + 1;
    if (printed < PRINT_LIMIT) begin
      $display("FOURSTATE X: %s unknown at cycle %0d after reset release (%0t) %s", port_name(index), cycle, $realtime,
        detail);
      printed = printed + 1;
    end
  endtask

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever begin
      #CORE_LOW core_clk = 1'b1;
      #CORE_HIGH core_clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #APB_PHASE;
    forever begin
      #APB_HALF apb_clk = ~apb_clk;
    end
  end

  // RESET SEQUENCE
  initial begin
    // A whole own report leaves after about 2,600 cycles (+own_words=144 +cycles=3200)
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = RUN_CYCLES;
    end
    if (!$value$plusargs("own_words=%d", own_words)) begin
      own_words = OWN_WORDS;
    end
    released = 1'b0;
    own_allowed = 1'b0;
    cycle = 0;
    checked_cycles = 0;
    unknown_total = 0;
    printed = 0;
    east_words = 0;
    west_words = 0;
    west_own_words = 0;
    apb_accesses = 0;
    apb_failures = 0;
    own_sent = 0;
    other_sent = 0;
    upstream_sent = 0;
    east_data_unknown = 0;
    west_data_unknown = 0;
    upstream_last = 1'b1;
    for (int index = 0; index < CONTROLS; index++) begin
      control_unknown[index] = 0;
    end
    for (int index = 0; index < DATA_WORDS; index++) begin
      data_unknown[index] = 0;
    end
    for (int index = 0; index < CONTROLS + DATA_WORDS; index++) begin
      first_unknown_cycle[index] = -1;
    end

    core_rst_n = 1'b0;
    chain_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    test_mode = 1'bx;
    scan_en = 1'bx;
    scan_in = 8'bx;
    est_in_valid = 1'bx;
    est_in_data = 64'bx;
    est_in_tag = 8'bx;
    est_out_ready = 1'bx;
    rpt_in_valid = 1'bx;
    rpt_in_data = 40'bx;
    rpt_out_ready = 1'bx;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 12'bx;
    apb_pwdata = 32'bx;

    // Functional mode and idle handshakes, with data still unknown under a low valid
    repeat (UNKNOWN_CYCLES) @(posedge core_clk);
    #DRIVE_DELAY;
    test_mode = 1'b0;
    scan_en = 1'b0;
    est_in_valid = 1'b0;
    rpt_in_valid = 1'b0;
    est_out_ready = 1'b0;
    rpt_out_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    repeat (RESET_CYCLES - UNKNOWN_CYCLES) @(posedge core_clk);
    #DRIVE_DELAY;
    core_rst_n = 1'b1;
    chain_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    released = 1'b1;
  end

  // ESTIMATE STREAM
  // Words of another carrier pass through; once the engine holds its configuration, the start of
  // an own report (its first three subbands) is interleaved with them.
  always @(posedge core_clk) begin
    if (released) begin
      if (est_in_valid === 1'b1 && est_in_ready === 1'b1) begin
        if (est_in_tag[7:6] == OWN_CARRIER) begin
          own_sent = own_sent + 1;
        end else begin
          other_sent = other_sent + 1;
        end
      end
      if (est_in_valid !== 1'b1 || est_in_ready === 1'b1) begin
        #DRIVE_DELAY;
        if (($random(seed) & 3) == 0) begin
          est_in_valid = 1'b0;
          est_in_data = 64'bx;
          est_in_tag = 8'bx;
        end else if (own_allowed && own_sent < own_words && ($random(seed) & 1)) begin
          est_in_valid = 1'b1;
          est_in_data = {$random(seed), $random(seed)};
          est_in_tag = {OWN_CARRIER, own_sent == 0, 5'(own_sent / 8)};
        end else begin
          est_in_valid = 1'b1;
          est_in_data = {$random(seed), $random(seed)};
          est_in_tag = {OTHER_CARRIER, 1'b0, 5'(other_sent % 18)};
        end
      end
    end
  end

  // UPSTREAM REPORTS
  // Two-word reports from the east, the second word with the last-word bit
  always @(posedge core_clk) begin
    if (released) begin
      if (rpt_in_valid === 1'b1 && rpt_in_ready === 1'b1) begin
        upstream_sent = upstream_sent + 1;
        upstream_last = rpt_in_data[37];
      end
      if (rpt_in_valid !== 1'b1 || rpt_in_ready === 1'b1) begin
        #DRIVE_DELAY;
        if (upstream_last && ($random(seed) & 3) == 0) begin
          rpt_in_valid = 1'b0;
          rpt_in_data = 40'bx;
        end else begin
          rpt_in_valid = 1'b1;
          rpt_in_data = {2'd3, ~upstream_last, 5'($random(seed)), $random(seed)};
        end
      end
    end
  end

  // NEIGHBOUR READY
  always @(posedge core_clk) begin
    if (released) begin
      #DRIVE_DELAY;
      est_out_ready = ($random(seed) & 3) != 0;
      rpt_out_ready = ($random(seed) & 3) != 0;
    end
  end

  // APB ACCESSES
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;

    @(posedge apb_clk);
    #DRIVE_DELAY;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'bx;

    @(posedge apb_clk);
    #DRIVE_DELAY;
    apb_penable = 1'b1;

    waits = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      waits = waits + 1;
      @(posedge apb_clk);
    end
    read_data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      apb_failures = apb_failures + 1;
      $display("FOURSTATE APB: access to 0x%03h not completed after %0d apb_clk cycles", address, waits);
    end else begin
      apb_accesses = apb_accesses + 1;
      if (!write && unknown(read_data)) begin
        data_unknown[2] = data_unknown[2] + 1;
        note_unknown(CONTROLS + 2, $sformatf("(address 0x%03h)", address));
      end
    end

    #DRIVE_DELAY;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 12'bx;
    apb_pwdata = 32'bx;
  endtask

  // The first access starts in the first apb_clk cycle after the reset ends
  initial begin
    logic [31:0] value;
    int polls;

    wait (released);
    apb_access(1'b0, ADDRESS_ID, 32'd0, value);
    apb_access(1'b1, ADDRESS_CTRL, {26'd0, OWN_CARRIER, 3'd0, 1'b1}, value);
    apb_access(1'b1, ADDRESS_OFFSET_R12, 32'h0100_0080, value);
    apb_access(1'b1, ADDRESS_OFFSET_R34, 32'h0300_0200, value);
    apb_access(1'b1, ADDRESS_COMMIT, 32'd1, value);

    // STATUS.ENGINE_ENABLE shows that the configuration has landed
    polls = 0;
    value = 32'd0;
    while (value[2] !== 1'b1 && polls < STATUS_POLL_LIMIT) begin
      apb_access(1'b0, ADDRESS_STATUS, 32'd0, value);
      polls = polls + 1;
    end
    if (value[2] !== 1'b1) begin
      apb_failures = apb_failures + 1;
      $display("FOURSTATE APB: STATUS.ENGINE_ENABLE not set after %0d reads (STATUS 0x%08h)", polls, value);
    end
    own_allowed = 1'b1;

    apb_access(1'b0, ADDRESS_UNMAPPED, 32'd0, value);
    forever begin
      apb_access(1'b0, ADDRESS_ERRORS, 32'd0, value);
      apb_access(1'b0, ADDRESS_REPORTS, 32'd0, value);
      apb_access(1'b0, ADDRESS_CTRL, 32'd0, value);
    end
  end

  // CHECK
  // Outputs are sampled at each core_clk edge, before the edge updates them
  always @(posedge core_clk) begin
    if (released) begin
      cycle = cycle + 1;
      if (cycle >= CHECK_START) begin
        checked_cycles = checked_cycles + 1;
        for (int index = 0; index < CONTROLS; index++) begin
          case (index)
            0: sample = {7'd0, est_in_ready};
            1: sample = {7'd0, est_out_valid};
            2: sample = {7'd0, rpt_in_ready};
            3: sample = {7'd0, rpt_out_valid};
            4: sample = {7'd0, apb_pready};
            5: sample = {7'd0, apb_pslverr};
            default: sample = scan_out;
          endcase
          if (unknown(sample)) begin
            control_unknown[index] = control_unknown[index] + 1;
            note_unknown(index, "");
          end
        end
        if (est_out_valid === 1'b1 && unknown({est_out_tag, est_out_data})) begin
          data_unknown[0] = data_unknown[0] + 1;
          note_unknown(CONTROLS + 0, "");
        end
        if (rpt_out_valid === 1'b1 && unknown(rpt_out_data)) begin
          data_unknown[1] = data_unknown[1] + 1;
          note_unknown(CONTROLS + 1, "");
        end
        if (est_out_valid === 1'b0 && unknown({est_out_tag, est_out_data})) begin
          east_data_unknown = east_data_unknown + 1;
        end
        if (rpt_out_valid === 1'b0 && unknown(rpt_out_data)) begin
          west_data_unknown = west_data_unknown + 1;
        end
      end

      if (est_out_valid === 1'b1 && est_out_ready === 1'b1) begin
        east_words = east_words + 1;
      end
      if (rpt_out_valid === 1'b1 && rpt_out_ready === 1'b1) begin
        west_words = west_words + 1;
        if (rpt_out_data[39:38] == OWN_CARRIER) begin
          west_own_words = west_own_words + 1;
        end
      end

      if (cycle == run_cycles) begin
        summarize();
      end
    end
  end

  // SUMMARY
  task automatic summarize();
    bit pass;

    for (int index = 0; index < CONTROLS + DATA_WORDS; index++) begin
      if (first_unknown_cycle[index] >= 0) begin
        $display("FOURSTATE X: %s was unknown in %0d checked cycles, first at cycle %0d", port_name(index),
          index < CONTROLS ? control_unknown[index] : data_unknown[index - CONTROLS], first_unknown_cycle[index]);
      end
    end

    // The interface defines a data word only while its valid is high
    $display("FOURSTATE NOTE: data unknown under a low valid, as allowed, in %0d cycles at est_out and %0d at rpt_out",
      east_data_unknown, west_data_unknown);

    pass = unknown_total == 0 && apb_failures == 0;
    if (east_words < MIN_EAST_WORDS || west_words < MIN_WEST_WORDS || apb_accesses < MIN_APB_ACCESSES
        || own_sent < own_words) begin
      $display("FOURSTATE TRAFFIC: too little traffic moved (at least %0d east, %0d west, %0d APB, %0d own words)",
        MIN_EAST_WORDS, MIN_WEST_WORDS, MIN_APB_ACCESSES, own_words);
      pass = 1'b0;
    end

    $display("FOURSTATE %s: %0d control outputs checked in %0d core_clk cycles from cycle %0d after reset release, %0d unknown samples; %0d words east (%0d own), %0d report words west (%0d own), %0d APB accesses, %0d APB failures",
      pass ? "PASS" : "FAIL", CONTROLS, checked_cycles, CHECK_START, unknown_total, east_words, own_sent, west_words,
      west_own_words, apb_accesses, apb_failures);
    if (!pass) begin
      $fatal(1, "FOURSTATE FAIL");
    end
    $finish;
  endtask

endmodule
