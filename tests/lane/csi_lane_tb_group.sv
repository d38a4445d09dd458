// One lane count of the lane unit test: its lanes against the model's scores and their timing.
`timescale 1ns / 1ps

module csi_lane_tb_group #(
  parameter int LANES = 2
) (
  input  logic clk,
  output logic done,
  output logic passed
);

  localparam int BASE_BITS = 950;
  localparam int OFFSET_AT = BASE_BITS;
  localparam int SCORES_AT = OFFSET_AT + 64;
  localparam int VALID_AT = SCORES_AT + 16 * 96;
  localparam int WIDTH = VALID_AT + 1;
  localparam int MAX_CASES = 1024;
  localparam int LATENCY = 37;          // lane_start to the first chain's score_valid
  localparam int SPACING = 24;
  localparam int MOST_CHAINS = 2 * ((8 + LANES - 1) / LANES);

  logic                 rst = 1'b1;
  logic                 test_mode = 1'b0;
  logic                 lane_start = 1'b0;
  logic [BASE_BITS-1:0] lane_base = '0;
  logic [63:0]          lane_offsets = '0;

  logic [LANES-1:0]     score_valid;
  logic [3*LANES-1:0]   score_beam;
  logic [LANES-1:0]     score_phase;
  logic [96*LANES-1:0]  score_data;
  logic [LANES-1:0]     lane_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    csi_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .lane_start   (lane_start),
      .lane_base    (lane_base),
      .lane_offsets (lane_offsets),
      .score_valid  (score_valid[lane]),
      .score_beam   (score_beam[3*lane +: 3]),
      .score_phase  (score_phase[lane]),
      .score_data   (score_data[96*lane +: 96]),
      .lane_idle    (lane_idle[lane])
    );
  end

  // VECTORS
  logic [WIDTH-1:0] cases [MAX_CASES];
  int               case_count;
  string            case_file;

  initial begin
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "tests/cases/lane/lane_cases.hex";
    end
    for (int index = 0; index < MAX_CASES; index++) begin
      cases[index] = '0;
    end
    $readmemh(case_file, cases);
    case_count = 0;
    while (case_count < MAX_CASES && cases[case_count][VALID_AT]) begin
      case_count++;
    end
  end

  // SETTINGS
  // gaps: percent of starts that wait 1 to 40 cycles after all lanes are idle (0: back to back)
  // reset: pulse rst once in mid-traffic; test_mode: hold the clock gates open
  int seed;
  int gap_percent;
  int reset_run;
  int test_mode_run;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("reset=%d", reset_run)) begin
      reset_run = 0;
    end
    if (!$value$plusargs("test_mode=%d", test_mode_run)) begin
      test_mode_run = 0;
    end
    void'($urandom(seed + LANES));
  end

  // STIMULUS
  // Like the R broadcast: start is formed from lane_idle and registered into lane_start, and the
  // base and offsets change with it. While every lane is idle they carry noise, since no lane
  // may read them after lane_idle rises.
  int  cycle = 0;
  int  started = 0;
  int  start_cycle [MAX_CASES];
  int  gap_left = 0;
  int  previous_start = -1;
  int  shortest_period = 1 << 30;
  int  longest_period = 0;
  int  reset_case;
  int  reset_delay;
  bit  start;
  bit  finished = 1'b0;

  assign start = !rst && !finished && started < case_count && &lane_idle && !lane_start
      && gap_left == 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst && &lane_idle && !lane_start && gap_left != 0) begin
      gap_left <= gap_left - 1;
    end

    lane_start <= start;
    if (!start && &lane_idle && !lane_start) begin
      for (int index = 0; index < BASE_BITS; index++) begin
        lane_base[index] <= 1'($urandom);
      end
      lane_offsets <= {$urandom, $urandom};
    end
    if (rst) begin
      previous_start <= -1;
    end else if (start) begin
      lane_base <= cases[started][BASE_BITS-1:0];
      lane_offsets <= cases[started][OFFSET_AT +: 64];
      start_cycle[started] <= cycle + 1;
      if (previous_start >= 0) begin
        if (cycle + 1 - previous_start < shortest_period) begin
          shortest_period <= cycle + 1 - previous_start;
        end
        if (cycle + 1 - previous_start > longest_period) begin
          longest_period <= cycle + 1 - previous_start;
        end
      end
      previous_start <= cycle + 1;
      started <= started + 1;
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        gap_left <= $urandom_range(40, 1);
      end
    end
  end

  // Mid-traffic reset: rst rises a random number of cycles after one subband's start.
  initial begin
    reset_case = 1 << 30;
    reset_delay = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    test_mode <= test_mode_run != 0;
    if (reset_run != 0) begin
      reset_case = case_count / 3;
      reset_delay = $urandom_range(24 * MOST_CHAINS + LATENCY, 1);
      wait (started > reset_case);
      repeat (reset_delay) @(posedge clk);
      rst <= 1'b1;
      repeat (3) @(posedge clk);
      rst <= 1'b0;
    end
  end

  // CHECKING
  // Chain n of lane k is due exactly LATENCY + 24 n cycles after its subband's lane_start, in
  // the order beams k, k + LANES, ..., phase 0 then 1. A reset voids every subband started
  // before it.
  int errors = 0;
  int checked = 0;
  int skipped = 0;
  int void_cases = 0;
  bit in_reset = 1'b0;
  int lane_case [LANES];
  int lane_chain [LANES];

  function automatic int chains_of(input int lane);
    return 2 * ((8 - lane + LANES - 1) / LANES);
  endfunction

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_case[lane] = 0;
      lane_chain[lane] = 0;
    end
  end

  always @(posedge clk) begin
    in_reset <= rst;
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = lane_case[lane]; index < started; index++) begin
          skipped += chains_of(lane);
        end
        skipped -= lane_chain[lane];
        lane_case[lane] = started;
        lane_chain[lane] = 0;
        if (score_valid[lane] && in_reset) begin
          $display("LANE ERROR lane %0d: score_valid during reset at cycle %0d", lane, cycle);
          errors++;
        end
      end
      void_cases = started;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        int          beam;
        int          phase;
        int          due;
        logic [95:0] expected;
        beam = lane + LANES * (lane_chain[lane] / 2);
        phase = lane_chain[lane] % 2;
        due = lane_case[lane] < started
            ? start_cycle[lane_case[lane]] + LATENCY + SPACING * lane_chain[lane] : -1;
        if (score_valid[lane] || due == cycle) begin
          if (!score_valid[lane]) begin
            $display("LANE ERROR lane %0d subband %0d chain (%0d,%0d): no score_valid at cycle %0d",
                     lane, lane_case[lane], beam, phase, cycle);
            errors++;
          end else if (due != cycle) begin
            $display("LANE ERROR lane %0d: score_valid at cycle %0d, due at %0d", lane, cycle, due);
            errors++;
          end else begin
            expected = cases[lane_case[lane]][SCORES_AT + 96 * (2 * beam + phase) +: 96];
            if (score_beam[3*lane +: 3] != 3'(beam) || score_phase[lane] != 1'(phase)) begin
              $display("LANE ERROR lane %0d subband %0d: chain (%0d,%0d) expected (%0d,%0d)", lane,
                       lane_case[lane], score_beam[3*lane +: 3], score_phase[lane], beam, phase);
              errors++;
            end
            if (score_data[96*lane +: 96] !== expected) begin
              $display("LANE ERROR lane %0d subband %0d chain (%0d,%0d): got %024h expected %024h",
                       lane, lane_case[lane], beam, phase, score_data[96*lane +: 96], expected);
              errors++;
            end
            checked++;
          end
          if (due >= 0) begin
            lane_chain[lane]++;
            if (lane_chain[lane] == chains_of(lane)) begin
              lane_chain[lane] = 0;
              lane_case[lane]++;
            end
          end
        end
      end
    end
  end

  // END
  initial begin
    done = 1'b0;
    passed = 1'b0;
    @(posedge clk);
    if (case_count == 0) begin
      $display("LANE ERROR: no vectors in %s", case_file);
      done = 1'b1;
      wait (1'b0);
    end
    wait (started == case_count);
    repeat (LATENCY + SPACING * MOST_CHAINS + 50) @(posedge clk);
    finished = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_case[lane] != case_count || lane_chain[lane] != 0) begin
        $display("LANE ERROR lane %0d: %0d subbands and %0d chains out of %0d subbands", lane,
                 lane_case[lane], lane_chain[lane], case_count);
        errors++;
      end
      if (!lane_idle[lane]) begin
        $display("LANE ERROR lane %0d: not idle at the end", lane);
        errors++;
      end
    end
    if (gap_percent == 0 && (shortest_period != SPACING * MOST_CHAINS
        || longest_period != SPACING * MOST_CHAINS)) begin
      $display("LANE ERROR back-to-back start period %0d to %0d, expected %0d", shortest_period,
               longest_period, SPACING * MOST_CHAINS);
      errors++;
    end
    $display("LANE LANES=%0d: %0d subbands (%0d before the reset), %0d chains checked, %s",
             LANES, case_count, void_cases, checked,
             $sformatf("%0d cut by the reset, start period %0d to %0d", skipped, shortest_period,
                       longest_period));
    if (errors != 0 || checked + skipped != 16 * case_count || checked == 0) begin
      $display("LANE ERROR LANES=%0d: %0d errors, %0d chains checked", LANES, errors, checked);
    end
    passed = errors == 0 && checked + skipped == 16 * case_count && checked > 0;
    done = 1'b1;
  end

endmodule
