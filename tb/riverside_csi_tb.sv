// Self-checking top-level testbench of the Riverside-CSI macro.
`timescale 1ns/1ps

module riverside_csi_tb;

  // LIMITS
  localparam int POOL_WORDS = 20 * 144;
  localparam int SCRIPT_SIZE = 1024;
  localparam int EXPECT_SIZE = 64;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int WAIT_LIMIT = 100000;
  localparam int POLL_LIMIT = 400;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int ERROR_PRINT_LIMIT = 30;
  localparam int SETTLE_CYCLES = 200;
  localparam int QUIET_CYCLES = 64;

  // A chain reset stops transfers at the chain ports from the third core_clk edge that samples
  // chain_rst_n low (the synchronizer's first flop, then the port flops) through the third edge that
  // samples it high (both synchronizer flops, then the port flops). test_mode bypasses the synchronizer,
  // which saves the chain ports one edge on assertion and two on release.
  localparam int CHAIN_STOP_EDGE = 3;
  localparam int CHAIN_RELEASE_EDGES = 3;

  // Edges after an APB reset assertion by which apb_pready must be low. test_mode bypasses the
  // synchronizer's two flops.
  localparam int APB_LOW_EDGES = 2;
  localparam int SYNCHRONIZER_EDGES = 2;
  localparam real DRIVE_DELAY = 0.2;

  // Register addresses
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0F00;

  // Script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_COMMIT = 8'h04;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h05;
  localparam logic [7:0] OP_DRAIN = 8'h06;
  localparam logic [7:0] OP_RESET = 8'h07;
  localparam logic [7:0] OP_WAIT = 8'h08;
  localparam logic [7:0] OP_WAIT_ENGINE = 8'h09;
  localparam logic [7:0] OP_TRAFFIC = 8'h0A;
  localparam logic [7:0] OP_FIGURE = 8'h0B;
  localparam logic [7:0] OP_TEST_MODE = 8'h0C;
  localparam logic [7:0] OP_WAITS = 8'h0D;

  localparam int RESET_CORE = 0;
  localparam int RESET_CHAIN = 1;
  localparam int RESET_APB = 2;

  // Reset step flags
  localparam int RESET_ASSERT = 0;
  localparam int RESET_IN_WAIT = 1;

  // Commit step flag, above the APB wait states allowed
  localparam int COMMIT_IN_WAIT = 2;

  // APB wait states allowed
  localparam int WAITS_NONE = 0;
  localparam int WAITS_SOME = 1;
  localparam int WAITS_ANY = 2;

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic chain_rst_n;
  logic apb_clk;
  logic apb_rst_n;

  logic est_in_valid;
  logic [63:0] est_in_data;
  logic [7:0] est_in_tag;
  logic est_in_ready;
  logic est_out_valid;
  logic [63:0] est_out_data;
  logic [7:0] est_out_tag;
  logic est_out_ready;

  logic rpt_in_valid;
  logic [39:0] rpt_in_data;
  logic rpt_in_ready;
  logic rpt_out_valid;
  logic [39:0] rpt_out_data;
  logic rpt_out_ready;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  riverside_csi dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .chain_rst_n(chain_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .est_in_valid(est_in_valid),
    .est_in_data(est_in_data),
    .est_in_tag(est_in_tag),
    .est_in_ready(est_in_ready),
    .est_out_valid(est_out_valid),
    .est_out_data(est_out_data),
    .est_out_tag(est_out_tag),
    .est_out_ready(est_out_ready),
    .rpt_in_valid(rpt_in_valid),
    .rpt_in_data(rpt_in_data),
    .rpt_in_ready(rpt_in_ready),
    .rpt_out_valid(rpt_out_valid),
    .rpt_out_data(rpt_out_data),
    .rpt_out_ready(rpt_out_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SELECTION AND FILES
  string test_name;
  string data_folder;
  int seed;
  int lanes;
  real core_period;
  logic [63:0] pool [0:POOL_WORDS-1];
  logic [95:0] script [0:SCRIPT_SIZE-1];
  logic [95:0] expect_table [0:EXPECT_SIZE-1];

  // BENCH STATE
  int errors;
  longint cycle;
  longint apb_cycle;
  bit checking;
  bit engine_quiet;                      // every report is out and nothing is left to compute

  logic [71:0] tracked_queue [$];        // script words still to send, {tag, data}
  logic [71:0] estimate_queue [$];       // words taken at est_in, not yet out
  logic [39:0] upstream_queue [$];       // report words taken at rpt_in, not yet out
  longint upstream_times [$];            // cycle each of those words was taken
  longint report_times [$];

  bit presenting_tracked;
  bit filler_pause;
  bit upstream_pause;
  int filler_mode;
  int filler_density;
  int upstream_rate;
  int est_on_max;
  int est_off_max;
  int report_on_max;
  int report_off_max;
  logic [1:0] own_carrier;
  logic [31:0] ctrl_shadow;
  int filler_turn;
  int filler_count [4];
  int upstream_left;

  int est_run;
  int report_run;

  int expect_index;
  int expect_total;
  int report_state;                     // 0 at a boundary, 1 inside an own report, 2 inside an upstream one
  logic [39:0] own_first;
  bit last_was_own;
  longint last_end_cycle;
  int own_reports;
  int upstream_reports;
  longint words_in;
  longint words_out;
  longint stall_cycles;
  longint start_stalls;
  int wait_run;                          // cycles est_in_ready has been low with a word offered
  bit wait_on_start;                     // that wait began with an own report start at the head
  int wait_open_cycles;                  // cycles of that wait in which a word left east
  bit wait_throttled;                    // est_out_ready fell during that wait
  int wait_upstream;                     // upstream report words taken during that wait
  longint wait_ends [$];                 // last cycles of the waits on own report starts since the last check

  bit est_held;
  logic [71:0] est_held_word;
  bit report_held;
  logic [39:0] report_held_word;

  int release_request;                   // -1 none, else RESET_CORE or RESET_CHAIN
  bit release_done;
  longint chain_assert_cycle;
  longint chain_release_cycle;
  bit chain_in_reset;
  longint core_assert_cycle;
  bit core_in_reset;
  int est_ready_history;
  bit previous_head_start;
  longint apb_assert_cycle;
  bit apb_in_reset;

  logic [63:0] random_state [4];

  // RANDOM STREAMS
  function automatic logic [31:0] random32(int stream);
    logic [63:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[stream] = state;
    return state[63:32];
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random32(stream) % 32'(limit));
  endfunction

  // REPORTING
  // The calling process must not run on after $finish
  task automatic stop();
    $finish;
    forever
      #1000;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic abort(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL %s: %0d errors", test_name, errors + csi_schedule::errors + 1);
    stop();
  endtask

  // CLOCKS
  initial begin
    core_period = 0.941;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #1.3;
    forever begin
      #2.5;
      apb_clk = ~apb_clk;
    end
  end

  // ESTIMATE SOURCE
  function automatic logic [71:0] filler_word();
    logic [1:0] carrier;
    int position;
    logic [7:0] tag;
    if (filler_mode == 1) begin
      carrier = own_carrier + 2'(1 + filler_turn % 3);
    end else begin
      carrier = own_carrier + 2'(1 + random_below(0, 3));
    end
    position = filler_count[carrier] % 144;
    filler_count[carrier]++;
    tag = {carrier, position == 0, 5'(position / 8)};
    return {tag, random32(0), random32(0)};
  endfunction

  task automatic drive_estimates();
    bit free;
    bit use_tracked;
    bit use_filler;
    if (est_in_valid && est_in_ready) begin
      estimate_queue.push_back({est_in_tag, est_in_data});
      words_in++;
      if (presenting_tracked)
        void'(tracked_queue.pop_front());
    end
    if (est_in_valid && !est_in_ready)
      stall_cycles++;
    free = !est_in_valid || est_in_ready;
    if (!free)
      return;
    use_tracked = 1'b0;
    use_filler = 1'b0;
    if (filler_mode == 1 && !filler_pause) begin
      use_tracked = tracked_queue.size() > 0 && filler_turn % 4 == 0;
      use_filler = !use_tracked;
      filler_turn++;
    end else if (filler_mode == 2 && !filler_pause) begin
      if (random_below(0, 16) != 0) begin
        use_filler = random_below(0, 256) < filler_density;
        use_tracked = !use_filler && tracked_queue.size() > 0;
      end
    end else begin
      use_tracked = tracked_queue.size() > 0;
    end
    if (release_request >= 0 && !use_tracked)
      use_filler = 1'b1;
    presenting_tracked <= 1'b0;
    if (use_tracked) begin
      est_in_valid <= 1'b1;
      {est_in_tag, est_in_data} <= tracked_queue[0];
      presenting_tracked <= 1'b1;
    end else if (use_filler) begin
      est_in_valid <= 1'b1;
      {est_in_tag, est_in_data} <= filler_word();
    end else begin
      est_in_valid <= 1'b0;
    end
  endtask

  // UPSTREAM REPORT SOURCE
  task automatic drive_upstream();
    logic [39:0] word;
    logic [31:0] low;
    logic [31:0] high;
    int length;
    int draw;
    if (rpt_in_valid && rpt_in_ready) begin
      upstream_queue.push_back(rpt_in_data);
      upstream_times.push_back(cycle);
      if (rpt_in_data[37])
        upstream_reports++;
    end
    if (rpt_in_valid && !rpt_in_ready)
      return;
    if (chain_in_reset) begin
      rpt_in_valid <= 1'b0;
      upstream_left = 0;
      return;
    end
    if (upstream_left == 0 && !upstream_pause && random_below(1, 256) < upstream_rate) begin
      draw = random_below(1, 10);
      length = draw == 0 ? 1 : (draw == 1 ? 3 : 2);
      upstream_left = length;
    end
    if (upstream_left > 0) begin
      high = random32(1);
      low = random32(1);
      word = {high[7:0], low};
      word[37] = upstream_left == 1;
      upstream_left--;
      rpt_in_valid <= 1'b1;
      rpt_in_data <= word;
    end else begin
      rpt_in_valid <= 1'b0;
    end
  endtask

  // READY THROTTLES
  task automatic drive_throttles();
    if (est_on_max == 0) begin
      est_out_ready <= 1'b1;
    end else if (est_run <= 1) begin
      est_out_ready <= !est_out_ready;
      est_run = 1 + random_below(2, est_out_ready ? est_off_max : est_on_max);
    end else begin
      est_run--;
    end
    if (report_on_max == 0) begin
      rpt_out_ready <= 1'b1;
    end else if (report_run <= 1) begin
      rpt_out_ready <= !rpt_out_ready;
      report_run = 1 + random_below(3, rpt_out_ready ? report_off_max : report_on_max);
    end else begin
      report_run--;
    end
  endtask

  // ESTIMATE CHECK
  task automatic check_estimates();
    logic [71:0] word;
    word = {est_out_tag, est_out_data};
    if (est_held && !chain_in_reset && (!est_out_valid || word != est_held_word))
      fail($sformatf("est_out changed before it was taken: %018h", est_held_word));
    est_held = est_out_valid && !est_out_ready;
    est_held_word = word;
    if (!(est_out_valid && est_out_ready))
      return;
    words_out++;
    if (estimate_queue.size() == 0) begin
      fail($sformatf("est_out word %018h that never entered", word));
    end else begin
      if (word != estimate_queue[0])
        fail($sformatf("est_out word %018h, expected %018h", word, estimate_queue[0]));
      void'(estimate_queue.pop_front());
    end
  endtask

  // REPORT CHECK
  // An expectation holds the optional flag in bit 88, the ranks that the report's RANK_ALLOW forbids
  // in bits 83:80 (rank r in bit 79 + r) and the two report words below
  function automatic logic [79:0] expected_words(int index);
    return expect_table[index][79:0];
  endfunction

  function automatic logic [3:0] forbidden_ranks(int index);
    return expect_table[index][83:80];
  endfunction

  task automatic own_report(input logic [39:0] first, input logic [39:0] last);
    logic [3:0] forbidden;
    while (expect_index < expect_total && expected_words(expect_index) != {first, last}
           && expect_table[expect_index][88]) begin
      $display("SKIP %0d cycle %0d: report lost to a reset", expect_index, cycle);
      expect_index++;
    end
    $display("REPORT %0d %010h %010h cycle %0d", expect_index, first, last, cycle);
    own_reports++;
    report_times.push_back(cycle);
    if (expect_index >= expect_total) begin
      fail($sformatf("own report %010h %010h not expected", first, last));
      return;
    end
    if (expected_words(expect_index) != {first, last})
      fail($sformatf("own report %0d: %010h %010h, expected %020h", expect_index, first, last,
                     expected_words(expect_index)));
    forbidden = forbidden_ranks(expect_index);
    if (forbidden[first[36:35]])
      fail($sformatf("own report %0d has rank %0d, which its RANK_ALLOW forbids (ranks %b forbidden)",
                     expect_index, int'(first[36:35]) + 1, forbidden));
    expect_index++;
  endtask

  task automatic check_reports();
    logic [39:0] word;
    word = rpt_out_data;
    if (report_held && !chain_in_reset && (!rpt_out_valid || word != report_held_word))
      fail($sformatf("rpt_out changed before it was taken: %010h", report_held_word));
    report_held = rpt_out_valid && !rpt_out_ready;
    report_held_word = word;
    if (!(rpt_out_valid && rpt_out_ready))
      return;
    case (report_state)
      0: begin
        if (upstream_queue.size() > 0 && word == upstream_queue[0]) begin
          void'(upstream_queue.pop_front());
          void'(upstream_times.pop_front());
          report_state = word[37] ? 0 : 2;
          last_was_own = 1'b0;
        end else begin
          if (word[37])
            fail($sformatf("own report word 0 %010h has the last-word flag", word));
          if (last_was_own && upstream_times.size() > 0 && upstream_times[0] + 1 < last_end_cycle)
            fail("two own reports in a row while an upstream report waited");
          own_first = word;
          report_state = 1;
          last_was_own = 1'b1;
        end
      end
      1: begin
        own_report(own_first, word);
        report_state = 0;
        last_end_cycle = cycle;
      end
      default: begin
        if (upstream_queue.size() == 0 || word != upstream_queue[0]) begin
          fail($sformatf("upstream report cut or changed: %010h, expected %010h", word,
                         upstream_queue.size() > 0 ? upstream_queue[0] : 40'h0));
        end else begin
          void'(upstream_queue.pop_front());
          void'(upstream_times.pop_front());
        end
        report_state = word[37] ? 0 : 2;
        if (word[37])
          last_end_cycle = cycle;
      end
    endcase
  endtask

  // FLOW CONTROL
  // With est_out_ready high, est_in_ready may fall only for an own report start at the head of the
  // feedthrough; the head of the stage is the oldest word not yet out. Ready is a register, so the
  // head of the previous cycle also counts.
  task automatic check_stall();
    bit head_start;
    head_start = estimate_queue.size() > 0 && estimate_queue[0][71:70] == own_carrier && estimate_queue[0][69];
    if (!est_in_ready && est_in_valid && est_ready_history[2:0] == 3'b111 && !chain_in_reset && !core_in_reset
        && !head_start && !previous_head_start && cycle > chain_release_cycle + 8)
      fail("est_in_ready low with no own report start at the head of the feedthrough");
    if (!est_in_ready && est_in_valid && est_ready_history[2:0] == 3'b111 && head_start)
      start_stalls++;
    previous_head_start = head_start;

    // A wait on an own report start holds the start word at the head with est_out_valid low; it
    // rises with the start word in the last cycle of the wait.
    if (est_in_valid && !est_in_ready && !chain_in_reset) begin
      if (wait_run == 0) begin
        wait_on_start = head_start || previous_head_start;
        wait_throttled = est_ready_history[2:0] != 3'b111;
      end
      wait_run++;
      if (!est_out_ready)
        wait_throttled = 1'b1;
      if (est_out_valid && est_out_ready)
        wait_open_cycles++;
      if (rpt_in_valid && rpt_in_ready)
        wait_upstream++;
    end else if (wait_run > 0) begin
      if (wait_on_start && !wait_throttled && est_out_ready) begin
        if (wait_open_cycles > 1)
          fail($sformatf("est_out_valid high in %0d cycles of a %0d-cycle wait on an own report start",
                         wait_open_cycles, wait_run));
        wait_ends.push_back(cycle);
        $display("WAIT %0d cycles on an own report start, ended cycle %0d, %0d upstream report words taken",
                 wait_run, cycle, wait_upstream);
      end
      wait_run = 0;
      wait_open_cycles = 0;
      wait_throttled = 1'b0;
      wait_upstream = 0;
    end
  endtask

  // Own reports faster than the engine: after the first wait, each start word moves one report time
  // after the one before. A limit of 0 asks for exactly one report time, and a limit above it allows
  // holds of the formatter interlock up to that spacing.
  task automatic check_waits(input int count, input int report_cycles, input int report_limit);
    longint spacing;
    if (wait_ends.size() < count)
      fail($sformatf("%0d waits on own report starts, at least %0d expected", wait_ends.size(), count));
    for (int index = 1; index < wait_ends.size(); index++) begin
      spacing = wait_ends[index] - wait_ends[index - 1];
      if (report_limit == 0 && spacing != longint'(report_cycles))
        fail($sformatf("wait %0d ends %0d cycles after the one before, expected %0d", index, spacing,
                       report_cycles));
      if (report_limit != 0 && (spacing < longint'(report_cycles) || spacing > longint'(report_limit)))
        fail($sformatf("wait %0d ends %0d cycles after the one before, expected %0d to %0d", index, spacing,
                       report_cycles, report_limit));
    end
    wait_ends.delete();
  endtask

  task automatic wait_for_stall(input int cycles);
    int guard;
    guard = 0;
    while (wait_run < cycles) begin
      @(posedge core_clk);
      guard++;
      if (guard > WAIT_LIMIT)
        abort($sformatf("no wait of %0d cycles on est_in_ready", cycles));
    end
  endtask

  // RESET WINDOWS
  function automatic int reset_edges(int edges, int bypassed = SYNCHRONIZER_EDGES);
    return test_mode ? edges - bypassed : edges;
  endfunction

  // The ports are sampled at an edge as the edge before left them, so a port seen high there can
  // complete a transfer at that edge. chain_assert_cycle is the first edge that samples chain_rst_n low
  // and chain_release_cycle the last. The sources see the reset end at the last edge that stops transfers.
  task automatic watch_resets();
    bit released;
    longint chain_edge;
    if (!chain_rst_n && !chain_in_reset) begin
      chain_in_reset = 1'b1;
      chain_assert_cycle = cycle;
    end
    released = chain_release_cycle > chain_assert_cycle;
    chain_edge = released ? cycle - chain_release_cycle : cycle - chain_assert_cycle + 1;
    if (chain_in_reset && (released || chain_edge >= reset_edges(CHAIN_STOP_EDGE, 1))
        && (est_in_ready || rpt_in_ready || est_out_valid || rpt_out_valid))
      fail($sformatf("chain port active in chain reset at edge %0d after chain_rst_n %s: est_in_ready %0b rpt_in_ready %0b est_out_valid %0b rpt_out_valid %0b",
                     chain_edge, released ? "rose" : "fell", est_in_ready, rpt_in_ready, est_out_valid,
                     rpt_out_valid));
    if (chain_in_reset && released && chain_edge >= reset_edges(CHAIN_RELEASE_EDGES))
      chain_in_reset = 1'b0;
    if (!core_rst_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_assert_cycle = cycle;
    end
    if (core_rst_n)
      core_in_reset = 1'b0;
    est_ready_history = {est_ready_history[1:0], est_out_ready};
    if (core_in_reset && !chain_in_reset && cycle >= core_assert_cycle + 6 && est_ready_history[2:0] == 3'b111
        && est_in_valid && !est_in_ready)
      fail("est_in_ready low while the engine is in reset");
  endtask

  task automatic release_resets();
    release_done = 1'b0;
    if (release_request < 0)
      return;
    if (release_request == RESET_CORE) begin
      core_rst_n <= 1'b1;
    end else begin
      chain_rst_n <= 1'b1;
      chain_release_cycle = cycle;
      estimate_queue.delete();
      upstream_queue.delete();
      upstream_times.delete();
      last_was_own = 1'b0;
      report_state = 0;
      est_held = 1'b0;
      report_held = 1'b0;
    end
    release_request = -1;
    release_done = 1'b1;
  endtask

  // CORE CLOCK PROCESS
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES)
      abort("watchdog");
    if (checking) begin
      watch_resets();
      check_stall();
      check_estimates();
      check_reports();
      drive_estimates();
      drive_upstream();
      drive_throttles();
      release_resets();
    end
  end

  // APB RESET WINDOW
  always @(posedge apb_clk) begin
    apb_cycle++;
    if (!apb_rst_n && !apb_in_reset) begin
      apb_in_reset = 1'b1;
      apb_assert_cycle = apb_cycle;
    end
    if (apb_rst_n)
      apb_in_reset = 1'b0;
    if (checking && apb_in_reset && apb_cycle >= apb_assert_cycle + reset_edges(APB_LOW_EDGES) && apb_pready)
      fail("apb_pready high in APB reset");
  end

  // APB REQUESTER
  // Initial processes drive just after the clock edge and sample at the falling edge, which keeps
  // them clear of the DUT's own updates at the rising edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              input bit at_edge, input int allowed, output logic [31:0] read_value,
                              output logic error);
    int waits;
    if (!at_edge) begin
      @(posedge apb_clk);
      #(DRIVE_DELAY);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT)
        abort($sformatf("APB access to %03h never completes", address));
    end
    read_value = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (allowed == WAITS_NONE && waits != 0)
      fail($sformatf("APB access to %03h took %0d wait states", address, waits));
    if (allowed == WAITS_SOME && waits == 0)
      fail($sformatf("APB access to %03h did not wait", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit error_expected,
                           input int allowed);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, value, 1'b0, allowed, unused, error);
    if (error !== error_expected)
      fail($sformatf("APB write to %03h: pslverr %0b, expected %0b", address, error, error_expected));
    if (!error_expected && (address & 12'hFFC) == ADDRESS_CTRL)
      ctrl_shadow = value;
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                           input bit error_expected, input bit at_edge, input int allowed);
    logic [31:0] data;
    logic error;
    apb_transfer(1'b0, address, 32'h0, at_edge, allowed, data, error);
    $display("APB %03h %08h %0b cycle %0d", address, data, error, cycle);
    if (error !== error_expected)
      fail($sformatf("APB read of %03h: pslverr %0b, expected %0b", address, error, error_expected));
    if ((data & mask) !== value)
      fail($sformatf("APB read of %03h: %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  task automatic poll_status(input logic [31:0] mask);
    logic [31:0] data;
    logic error;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      apb_transfer(1'b0, ADDRESS_STATUS, 32'h0, 1'b0, WAITS_NONE, data, error);
      if ((data & mask) == 32'h0)
        return;
    end
    abort($sformatf("STATUS stays %08h under mask %08h", data, mask));
  endtask

  // SCRIPT STEPS
  task automatic wait_tracked();
    int guard;
    guard = 0;
    while (tracked_queue.size() > 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > WAIT_LIMIT)
        abort("estimate words never taken");
    end
  endtask

  task automatic quiet_estimates();
    int guard;
    filler_pause = 1'b1;
    wait_tracked();
    guard = 0;
    while (est_in_valid || estimate_queue.size() > 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > WAIT_LIMIT)
        abort("estimate stream never drains");
    end
  endtask

  task automatic commit(input int allowed);
    quiet_estimates();
    own_carrier = ctrl_shadow[5:4];
    apb_write(ADDRESS_COMMIT, 32'h1, 1'b0, allowed);
  endtask

  // The transfer must land while the own report start still waits at the head
  task automatic commit_in_wait(input int cycles);
    wait_for_stall(cycles);
    apb_write(ADDRESS_COMMIT, 32'h1, 1'b0, WAITS_NONE);
    poll_status(32'h1);
    if (wait_run == 0 || !wait_on_start)
      fail("transfer not ended within a wait on an own report start");
    $display("TRANSFER in a wait of %0d cycles, cycle %0d", wait_run, cycle);
  endtask

  task automatic send(input logic [7:0] flags, input int entry, input logic [63:0] data);
    int first;
    int count;
    int repeat_count;
    logic [1:0] carrier;
    logic start;
    logic [4:0] subband;
    first = int'(data[7:0]);
    count = int'(data[15:8]);
    carrier = data[17:16];
    repeat_count = int'(data[47:32]);
    for (int round = 0; round < repeat_count; round++) begin
      for (int index = first; index < first + count; index++) begin
        start = index == 0 || flags[3];
        if (index == first && flags[0])
          start = 1'b1;
        if (index == first && flags[1])
          start = 1'b0;
        subband = flags[2] ? data[28:24] : 5'(index / 8);
        tracked_queue.push_back({carrier, start, subband, pool[entry * 144 + index]});
      end
    end
  endtask

  task automatic drain(input int count, input int margin);
    int last_needed;
    int guard;
    last_needed = -1;
    for (int index = 0; index < count; index++)
      if (!expect_table[index][88])
        last_needed = index;
    guard = 0;
    while (expect_index <= last_needed) begin
      @(posedge core_clk);
      guard++;
      if (guard > WAIT_LIMIT)
        abort($sformatf("own report %0d never came", expect_index));
    end
    repeat (margin) @(posedge core_clk);
    while (expect_index < count) begin
      $display("SKIP %0d cycle %0d: report lost to a reset", expect_index, cycle);
      expect_index++;
    end
  endtask

  task automatic reset_assert(input int which);
    if (which == RESET_APB) begin
      @(posedge apb_clk);
      #1.7;
      apb_rst_n = 1'b0;
      ctrl_shadow = CTRL_RESET;
      return;
    end
    @(posedge core_clk);
    #(core_period * 0.37);
    if (which == RESET_CORE)
      core_rst_n = 1'b0;
    else
      chain_rst_n = 1'b0;
  endtask

  task automatic reset_release(input int which, input logic [63:0] data);
    if (which == RESET_APB) begin
      @(posedge apb_clk);
      #(DRIVE_DELAY);
      apb_rst_n = 1'b1;
      apb_check(data[11:0], data[63:32], 32'hFFFFFFFF, 1'b0, 1'b1, WAITS_ANY);
      return;
    end
    release_request = which;
    @(posedge core_clk);
    while (!release_done)
      @(posedge core_clk);
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_check(data[11:0], data[63:32], 32'hFFFFFFFF, 1'b0, 1'b1, WAITS_NONE);
  endtask

  task automatic traffic(input logic [7:0] flags, input logic [63:0] data);
    filler_mode = int'(flags);
    filler_density = int'(data[7:0]);
    upstream_rate = int'(data[15:8]);
    est_on_max = int'(data[27:16]);
    est_off_max = int'(data[39:28]);
    report_on_max = int'(data[51:40]);
    report_off_max = int'(data[63:52]);
  endtask

  task automatic figure();
    longint span;
    int count;
    count = report_times.size();
    if (count < 2) begin
      fail("too few reports for report_cycles");
      return;
    end
    span = report_times[count - 1] - report_times[0];
    $display("FIGURE report_cycles %0d", span / longint'(count - 1));
  endtask

  task automatic finish_run(input int total);
    int guard;
    filler_pause = 1'b1;
    upstream_pause = 1'b1;
    wait_tracked();
    guard = 0;
    while (est_in_valid || estimate_queue.size() > 0 || rpt_in_valid || upstream_queue.size() > 0
           || report_state != 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > WAIT_LIMIT)
        abort($sformatf("traffic never drains: %0d words, %0d report words left", estimate_queue.size(),
                        upstream_queue.size()));
    end
    if (expect_index != total)
      fail($sformatf("%0d own reports checked, %0d expected", expect_index, total));
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    engine_quiet = 1'b1;
    repeat (QUIET_CYCLES) @(posedge core_clk);
    $display("%s: %0d cycles, %0d words, %0d stall cycles (%0d on own report starts), %0d own reports, %0d upstream reports",
             test_name, cycle, words_out, stall_cycles, start_stalls, own_reports, upstream_reports);
    errors += csi_schedule::errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    stop();
  endtask

  task automatic run_script();
    logic [95:0] step;
    logic [7:0] code;
    logic [7:0] flags;
    int argument;
    logic [63:0] data;
    for (int index = 0; index < SCRIPT_SIZE; index++) begin
      step = script[index];
      code = step[95:88];
      flags = step[87:80];
      argument = int'(step[79:64]);
      data = step[63:0];
      // A reset or a transfer in a wait comes while the words sent before it are still going in
      if (code != OP_SEND && code != OP_TRAFFIC && code != OP_FIGURE
          && !(code == OP_RESET && flags[RESET_IN_WAIT]) && !(code == OP_COMMIT && flags[COMMIT_IN_WAIT]))
        wait_tracked();
      case (code)
        OP_END: finish_run(int'(data[31:0]));
        OP_SEND: send(flags, argument, data);
        OP_WRITE: begin
          if ((12'(argument) & 12'hFFC) == ADDRESS_COMMIT && data[0] && !flags[0]) begin
            quiet_estimates();
            own_carrier = ctrl_shadow[5:4];
          end
          apb_write(12'(argument), data[31:0], flags[0], WAITS_NONE);
        end
        OP_READ: apb_check(12'(argument), data[31:0], data[63:32], flags[0], 1'b0, WAITS_NONE);
        OP_COMMIT: begin
          if (flags[COMMIT_IN_WAIT])
            commit_in_wait(argument);
          else
            commit(int'(flags));
        end
        OP_WAIT_IDLE: begin
          poll_status(32'h1);
          repeat (argument) @(posedge apb_clk);
          filler_pause = 1'b0;
        end
        OP_DRAIN: drain(int'(data[31:0]), argument);
        OP_RESET: begin
          if (flags[RESET_IN_WAIT])
            wait_for_stall(int'(data[31:0]));
          if (flags[RESET_ASSERT])
            reset_assert(argument);
          else
            reset_release(argument, data);
        end
        OP_WAIT: repeat (argument) @(posedge core_clk);
        OP_WAIT_ENGINE: begin
          poll_status(32'h3);
          repeat (argument) @(posedge apb_clk);
        end
        OP_TRAFFIC: traffic(flags, data);
        OP_FIGURE: figure();
        OP_WAITS: check_waits(argument, int'(data[31:0]), int'(data[63:32]));
        OP_TEST_MODE: begin
          @(posedge core_clk);
          #(DRIVE_DELAY);
          test_mode = data[0];
        end
        default: abort($sformatf("unknown script step %024h", step));
      endcase
    end
    abort("script without end");
  endtask

  // SCHEDULE CHECKS
  // The SRAM models check every access at the macro pins. They take the bench's state and the engine
  // reset from the package, and count their errors there.
  logic first_stage;
  logic second_stage;

  always @(posedge core_clk) begin
    first_stage <= !(core_rst_n && chain_rst_n);
    second_stage <= first_stage;
  end

  // The checks sample at the rising edge, so the bench hands its state over at the falling edge, by
  // which every input it drives has settled. The engine reset is both pins through two flops, or
  // straight from the pins in test_mode.
  always @(negedge core_clk) begin
    csi_schedule::engine_reset = test_mode ? !(core_rst_n && chain_rst_n) : second_stage;
    csi_schedule::test_mode = test_mode;
    csi_schedule::checking = checking;
    csi_schedule::engine_quiet = engine_quiet;
    csi_schedule::cycle = cycle;
  end

  // MAIN
  initial begin
    core_rst_n = 1'b0;
    chain_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    est_in_valid = 1'b0;
    est_in_data = 64'h0;
    est_in_tag = 8'h0;
    est_out_ready = 1'b1;
    rpt_in_valid = 1'b0;
    rpt_in_data = 40'h0;
    rpt_out_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;

    errors = 0;
    cycle = 0;
    first_stage = 1'b1;
    second_stage = 1'b1;
    apb_cycle = 0;
    checking = 1'b0;
    engine_quiet = 1'b0;
    presenting_tracked = 1'b0;
    filler_pause = 1'b0;
    upstream_pause = 1'b0;
    filler_mode = 0;
    filler_density = 0;
    upstream_rate = 0;
    est_on_max = 0;
    est_off_max = 0;
    report_on_max = 0;
    report_off_max = 0;
    own_carrier = 2'd0;
    ctrl_shadow = CTRL_RESET;
    filler_turn = 0;
    filler_count = '{default: 0};
    upstream_left = 0;
    est_run = 0;
    report_run = 0;
    expect_index = 0;
    expect_total = 0;
    report_state = 0;
    own_first = 40'h0;
    last_was_own = 1'b0;
    last_end_cycle = 0;
    own_reports = 0;
    upstream_reports = 0;
    words_in = 0;
    words_out = 0;
    stall_cycles = 0;
    start_stalls = 0;
    wait_run = 0;
    wait_on_start = 1'b0;
    wait_open_cycles = 0;
    wait_throttled = 1'b0;
    wait_upstream = 0;
    est_held = 1'b0;
    est_held_word = 72'h0;
    report_held = 1'b0;
    report_held_word = 40'h0;
    release_request = -1;
    release_done = 1'b0;
    chain_assert_cycle = 0;
    chain_release_cycle = 0;
    chain_in_reset = 1'b0;
    core_assert_cycle = 0;
    core_in_reset = 1'b0;
    est_ready_history = 0;
    previous_head_start = 1'b0;
    apb_assert_cycle = 0;
    apb_in_reset = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // The patched copy is run from the project root too, with its own vectors
    if (!$value$plusargs("data=%s", data_folder))
      data_folder = "tests/cases/bench/";
    // The schedule checks follow the design's lane count, which the bench cannot read from the design
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 2;
    if (lanes < 2 || lanes > csi_schedule::MAX_LANES || 8 % lanes != 0)
      abort($sformatf("+lanes=%0d: the schedule checks know 2 and 4 lanes", lanes));
    csi_schedule::lanes = lanes;
    for (int stream = 0; stream < 4; stream++)
      random_state[stream] = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 8) ^ 64'(stream + 1);
    $readmemh({data_folder, "channels.hex"}, pool);
    $readmemh({data_folder, test_name, "_script.hex"}, script);
    $readmemh({data_folder, test_name, "_expect.hex"}, expect_table);
    for (int index = 0; index < SCRIPT_SIZE; index++) begin
      if (script[index][95:88] == OP_END) begin
        expect_total = int'(script[index][31:0]);
        break;
      end
    end
    $display("run %s seed %0d, %0d own reports expected", test_name, seed, expect_total);

    // Every port starts in reset, so no output is judged before reset has acted
    repeat (24) @(posedge core_clk);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    chain_rst_n = 1'b1;
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_rst_n = 1'b1;
    @(posedge core_clk);
    checking = 1'b1;
    if (csi_schedule::macros_checked != 6'b111111)
      fail($sformatf("schedule checks in SRAM macros %b, expected all six", csi_schedule::macros_checked));
    run_script();
  end

endmodule
