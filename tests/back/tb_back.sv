// Unit testbench of the back end: R broadcast, wideband sums, argmax and report formatter.
`timescale 1ns / 1ps

module tb_back;

  parameter int LANES = 2;

  localparam int MAX_REPORTS = 32;
  localparam int EVENTS = (8 + LANES - 1) / LANES;
  localparam int BAND_CYCLES = 48 * EVENTS < 96 ? 96 : 48 * EVENTS;
  localparam int FIFO_STALL = 3 * 18 * BAND_CYCLES + 2000;
  localparam int STALL_REPORT = 6;
  localparam int WATCHDOG = 400000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // VECTORS
  logic [31:0]  count [1];
  logic [65:0]  report_config [MAX_REPORTS];
  logic [339:0] r_entries [MAX_REPORTS*18];
  logic [949:0] bases [MAX_REPORTS*18];
  logic [95:0]  scores [MAX_REPORTS*18*16];
  logic [39:0]  expected [MAX_REPORTS*2];
  logic [63:0]  expected_sums [MAX_REPORTS*20];
  int           reports;
  string        cases;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/back";
    end
    $readmemh({cases, "/count.hex"}, count);
    $readmemh({cases, "/config.hex"}, report_config);
    $readmemh({cases, "/r_entries.hex"}, r_entries);
    $readmemh({cases, "/base.hex"}, bases);
    $readmemh({cases, "/scores.hex"}, scores);
    $readmemh({cases, "/expect.hex"}, expected);
    $readmemh({cases, "/sums.hex"}, expected_sums);
    reports = int'(count[0]);
  end

  // DESIGN
  logic               r_done;
  logic               r_first;
  logic               r_last;
  logic [65:0]        r_config;
  logic               r_loaded;
  logic               bcast_rbuf0_request;
  logic [7:0]         bcast_rbuf0_address;
  logic               bcast_rbuf1_request;
  logic [7:0]         bcast_rbuf1_address;
  logic [33:0]        rbuf0_read_data;
  logic [33:0]        rbuf1_read_data;
  logic [LANES-1:0]   lane_idle;
  logic               hold;
  logic               lane_start;
  logic [949:0]       lane_base;
  logic [63:0]        lane_offsets;
  logic               band_first;
  logic               band_last;
  logic [4:0]         band_index;
  logic [1:0]         band_carrier;
  logic [LANES-1:0]   score_valid;
  logic [3*LANES-1:0] score_beam;
  logic [LANES-1:0]   score_phase;
  logic [96*LANES-1:0] score_data;
  logic               score_request [2];
  logic               score_write [2];
  logic [7:0]         score_address [2];
  logic [63:0]        score_write_data [2];
  logic [63:0]        score_read_data [2];
  logic               fifo_valid;
  logic [39:0]        fifo_data;
  logic               fifo_ready;
  logic               report_pulse;

  // QR side of the R buffers
  logic               qr_request [2];
  logic               qr_write [2];
  logic [7:0]         qr_address [2];
  logic [33:0]        qr_data [2];

  csi_r_bcast #(.LANES(LANES)) u_bcast (
      .clk             (clk),
      .rst             (rst),
      .r_done          (r_done),
      .r_first         (r_first),
      .r_last          (r_last),
      .r_config        (r_config),
      .r_loaded        (r_loaded),
      .rbuf0_request   (bcast_rbuf0_request),
      .rbuf0_address   (bcast_rbuf0_address),
      .rbuf0_read_data (rbuf0_read_data),
      .rbuf1_request   (bcast_rbuf1_request),
      .rbuf1_address   (bcast_rbuf1_address),
      .rbuf1_read_data (rbuf1_read_data),
      .lane_idle       (lane_idle),
      .hold            (hold),
      .lane_start      (lane_start),
      .lane_base       (lane_base),
      .lane_offsets    (lane_offsets),
      .band_first      (band_first),
      .band_last       (band_last),
      .band_index      (band_index),
      .band_carrier    (band_carrier)
  );

  csi_wideband #(.LANES(LANES)) u_wideband (
      .clk               (clk),
      .rst               (rst),
      .test_mode         (1'b0),
      .band_start        (lane_start),
      .band_first        (band_first),
      .band_last         (band_last),
      .band_index        (band_index),
      .band_carrier      (band_carrier),
      .hold              (hold),
      .score_valid       (score_valid),
      .score_beam        (score_beam),
      .score_phase       (score_phase),
      .score_data        (score_data),
      .score0_request    (score_request[0]),
      .score0_write      (score_write[0]),
      .score0_address    (score_address[0]),
      .score0_write_data (score_write_data[0]),
      .score0_read_data  (score_read_data[0]),
      .score1_request    (score_request[1]),
      .score1_write      (score_write[1]),
      .score1_address    (score_address[1]),
      .score1_write_data (score_write_data[1]),
      .score1_read_data  (score_read_data[1]),
      .fifo_valid        (fifo_valid),
      .fifo_data         (fifo_data),
      .fifo_ready        (fifo_ready),
      .report_pulse      (report_pulse)
  );

  csi_sram_256x34 u_rbuf0 (
      .clk        (clk),
      .test_mode  (1'b0),
      .request    (bcast_rbuf0_request | qr_request[0]),
      .write      (qr_write[0]),
      .address    (bcast_rbuf0_address | qr_address[0]),
      .write_data (qr_data[0]),
      .read_data  (rbuf0_read_data)
  );

  csi_sram_256x34 u_rbuf1 (
      .clk        (clk),
      .test_mode  (1'b0),
      .request    (bcast_rbuf1_request | qr_request[1]),
      .write      (qr_write[1]),
      .address    (bcast_rbuf1_address | qr_address[1]),
      .write_data (qr_data[1]),
      .read_data  (rbuf1_read_data)
  );

  csi_sram_256x64 u_score0 (
      .clk        (clk),
      .test_mode  (1'b0),
      .request    (score_request[0]),
      .write      (score_write[0]),
      .address    (score_address[0]),
      .write_data (score_write_data[0]),
      .read_data  (score_read_data[0])
  );

  csi_sram_256x64 u_score1 (
      .clk        (clk),
      .test_mode  (1'b0),
      .request    (score_request[1]),
      .write      (score_write[1]),
      .address    (score_address[1]),
      .write_data (score_write_data[1]),
      .read_data  (score_read_data[1])
  );

  // BOOKKEEPING
  int errors = 0;
  int cycle = 0;
  int loaded_count = 0;
  int start_count = 0;
  int received = 0;
  int pulses = 0;
  int format_reads = 0;
  int hold_stalls = 0;
  int max_hold_stalls_free = 0;
  int stalls_this_report = 0;
  int slot_owner [19];
  int report_first_band [MAX_REPORTS];
  logic [63:0] shadow [2][256];
  int report_start_cycle [MAX_REPORTS];
  bit port_history [2][BAND_CYCLES];
  int port_window [2];
  int max_port_cycles = 0;
  int port_total [2];
  int last_report_cycle = 0;
  int completed = 0;
  int epoch = 0;
  int generation = 0;

  task automatic fail(input string message);
    errors++;
    $display("BACK ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("BACK FAIL watchdog: %0d of %0d reports after %0d cycles", received / 2, reports, cycle);
      $fatal(1, "watchdog");
    end
  end

  always @(posedge clk) begin
    if (!rst && r_loaded) begin
      loaded_count <= loaded_count + 1;
    end
  end

  // QR MODEL
  // Subband g may start once subband g - 2 is loaded; its R is written, then r_done pulses.
  // Reports count from the last reset for the R buffer parity. A reset ends the run early.
  task automatic qr_idle();
    for (int macro = 0; macro < 2; macro++) begin
      qr_request[macro] = 1'b0;
      qr_write[macro] = 1'b0;
      qr_address[macro] = 8'd0;
      qr_data[macro] = 34'd0;
    end
    r_done = 1'b0;
    r_first = 1'b0;
    r_last = 1'b0;
    r_config = 66'd0;
  endtask

  task automatic qr_run(input int first_report, input int run);
    int band;
    int delay;
    band = 0;
    for (int report = first_report; report < reports; report++) begin
      for (int subband = 0; subband < 18; subband++) begin
        while (loaded_count < band - 1) begin
          @(negedge clk);
          if (run != generation) return;
        end
        if (band == 0) begin
          delay = 0;
        end else if (report < 3) begin
          delay = 20;
        end else if (report < 6) begin
          delay = 20 + int'($urandom_range(0, 120));
        end else begin
          delay = int'($urandom_range(0, 30)) == 0 ? 400 : 10 + int'($urandom_range(0, 90));
        end
        repeat (delay) @(negedge clk);
        if (run != generation) return;
        for (int entry = 0; entry < 10; entry++) begin
          qr_request[subband % 2] = 1'b1;
          qr_write[subband % 2] = 1'b1;
          qr_address[subband % 2] = 8'(((report - first_report) % 2) * 128 + (subband / 2) * 10 + entry);
          qr_data[subband % 2] = r_entries[report*18 + subband][34*entry +: 34];
          @(negedge clk);
          if (run != generation) return;
        end
        qr_idle();
        r_done = 1'b1;
        r_first = subband == 0;
        r_last = subband == 17;
        r_config = report_config[report];
        @(negedge clk);
        if (run != generation) return;
        r_done = 1'b0;
        r_first = $urandom_range(0, 1) == 1;
        r_last = $urandom_range(0, 1) == 1;
        r_config = {$urandom, $urandom, $urandom};
        band++;
      end
    end
  endtask

  initial begin
    qr_idle();
    wait (!rst);
    qr_run(0, 0);
  end

  always @(posedge clk) begin
    if (bcast_rbuf0_request && qr_request[0]) begin
      fail("R buffer 0 used by the QR and the broadcast at once");
    end
    if (bcast_rbuf1_request && qr_request[1]) begin
      fail("R buffer 1 used by the QR and the broadcast at once");
    end
  end

  // LANE MODEL
  // All lanes in lockstep: after a start, each lane works on one chain for 24 cycles,
  // beams k, k + LANES, ... with phase 0 then phase 1. In the default mode a lane turns
  // idle after its last score; with +overlap it turns idle when its last chain is done
  // and sends each score a fixed pipeline delay later, so subbands overlap at the output.
  // With +shared (four lanes) the lanes follow the scoring lane's shared Gram schedule:
  // one Gram every 48 cycles serves beams k and k + 4, idle once the second Gram has read
  // R, and the beam k + 4 phase 0 score released the cycle after beam k phase 1. That
  // release breaks the one chain per 24 cycles that the wideband unit relies on, and its
  // checks stop the run; the mode is kept to show it.
  bit overlap;
  bit shared;
  int pipeline_delay;
  int last_gram = -1000;

  initial begin
    overlap = $test$plusargs("overlap");
    shared = $test$plusargs("shared") && LANES == 4;
    pipeline_delay = 1 + int'($urandom_range(0, 15));
  end

  task automatic drive_idle_outputs();
    score_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      score_beam[3*lane +: 3] = 3'($urandom);
      score_phase[lane] = 1'($urandom);
      score_data[96*lane +: 96] = {$urandom, $urandom, $urandom};
    end
  endtask

  task automatic emit(input int band, input int step);
    drive_idle_outputs();
    for (int lane = 0; lane < LANES; lane++) begin
      int beam;
      beam = lane + (step / 2) * LANES;
      if (beam < 8) begin
        score_valid[lane] = 1'b1;
        score_beam[3*lane +: 3] = 3'(beam);
        score_phase[lane] = 1'(step % 2);
        score_data[96*lane +: 96] = scores[band*16 + beam*2 + step % 2];
      end
    end
    @(negedge clk);
    drive_idle_outputs();
  endtask

  task automatic emit_later(input int band, input int step, input int delay, input int run);
    repeat (delay) @(negedge clk);
    if (run == generation) begin
      emit(band, step);
    end
  endtask

  task automatic emit_at(input int band, input int step, input int when, input int run);
    while (cycle < when) begin
      @(negedge clk);
    end
    if (run == generation) begin
      emit(band, step);
    end
  endtask

  task automatic run_lanes(input int band, input int run);
    int report;
    int subband;
    int latency;
    int gram;
    report = band / 18;
    subband = band % 18;
    @(negedge clk);
    lane_idle = '0;
    if (lane_base != bases[band]) begin
      fail($sformatf("band %0d: lane base %h, expected %h", band, lane_base, bases[band]));
    end
    if (lane_offsets != report_config[report][63:0]) begin
      fail($sformatf("band %0d: lane offsets differ", band));
    end
    if (band_first != (subband == 0) || band_last != (subband == 17) || band_index != 5'(subband)
        || band_carrier != report_config[report][65:64]) begin
      fail($sformatf("band %0d: subband flags differ: %0d %0d %0d %0d", band, band_first, band_last, band_index, band_carrier));
    end
    if (shared) begin
      gram = cycle + 5 > last_gram + 48 ? cycle + 5 : last_gram + 48;
      last_gram = gram + 48;
      fork
        emit_at(band, 0, gram + 30 + pipeline_delay, run);
        emit_at(band, 1, gram + 78 + pipeline_delay, run);
        emit_at(band, 2, gram + 79 + pipeline_delay, run);
        emit_at(band, 3, gram + 102 + pipeline_delay, run);
      join_none
      while (cycle < gram + 60) begin
        @(negedge clk);
      end
    end else if (overlap) begin
      for (int step = 0; step < 2 * EVENTS; step++) begin
        fork
          emit_later(band, step, 24 * (step + 1) + pipeline_delay - 1, run);
        join_none
      end
      repeat (24 * 2 * EVENTS - 1) @(negedge clk);
    end else begin
      latency = 20 + int'($urandom_range(0, 20));
      repeat (latency) @(negedge clk);
      for (int step = 0; step < 2 * EVENTS; step++) begin
        if (run != generation) return;
        emit(band, step);
        if (step != 2 * EVENTS - 1) begin
          repeat (23) @(negedge clk);
        end
      end
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    if (run == generation) begin
      lane_idle = '1;
    end
  endtask

  initial begin
    lane_idle = '1;
    drive_idle_outputs();
  end

  always @(posedge clk) begin
    if (!rst && lane_start) begin
      int band;
      int report;
      band = epoch * 18 + start_count;
      report = band / 18;
      if (lane_idle != '1) begin
        fail("lanes started while busy");
      end
      if (band % 18 == 1 && report > epoch && format_reads < 18 * (report - epoch)) begin
        fail($sformatf("report %0d subband 1 started before report %0d was read", report, report - 1));
      end
      if (band % 18 == 0) begin
        report_first_band[report] = band;
        report_start_cycle[report] = cycle;
      end
      slot_owner[start_count % 19] = band;
      start_count <= start_count + 1;
      fork
        run_lanes(band, generation);
      join_none
    end
  end

  // The base stays put between starts.
  logic [949:0] base_held;

  always @(posedge clk) begin
    if (!rst && lane_start) begin
      base_held <= lane_base;
    end else if (!rst && start_count > 0 && lane_base != base_held) begin
      fail("lane base changed between starts");
    end
  end

  // Cycles in which the interlock alone holds a ready subband.
  always @(posedge clk) begin
    if (!rst && hold && lane_idle == '1 && loaded_count > start_count && start_count % 18 != 0
        && !lane_start) begin
      hold_stalls++;
      stalls_this_report++;
    end
  end

  // SCORE MACRO MONITOR
  always @(posedge clk) begin
    if (!rst) begin
      for (int macro = 0; macro < 2; macro++) begin
        port_total[macro] += int'(score_request[macro]);
        port_window[macro] += int'(score_request[macro]) - int'(port_history[macro][cycle % BAND_CYCLES]);
        port_history[macro][cycle % BAND_CYCLES] = score_request[macro];
        if (port_window[macro] > max_port_cycles) begin
          max_port_cycles = port_window[macro];
        end
        if (score_request[macro] && score_write[macro]) begin
          shadow[macro][score_address[macro]] = score_write_data[macro];
          if (score_address[macro] < 8'd228) begin
            int slot;
            int band;
            int beam;
            int word;
            logic [95:0] chain0;
            logic [95:0] chain1;
            logic [63:0] want;
            slot = int'(score_address[macro]) / 12;
            band = slot_owner[slot];
            beam = 4 * macro + (int'(score_address[macro]) % 12) / 3;
            word = int'(score_address[macro]) % 3;
            chain0 = scores[band*16 + beam*2];
            chain1 = scores[band*16 + beam*2 + 1];
            want = {chain1[32*word+16 +: 16], chain0[32*word+16 +: 16],
                    chain1[32*word +: 16], chain0[32*word +: 16]};
            if (score_write_data[macro] != want) begin
              fail($sformatf("score write macro %0d address %0d: %h, expected %h", macro,
                             score_address[macro], score_write_data[macro], want));
            end
          end
        end
        if (score_request[macro] && !score_write[macro] && score_address[macro] < 8'd228) begin
          check_format_read(macro, int'(score_address[macro]));
        end
      end
    end
  end

  task automatic check_format_read(input int macro, input int address);
    int report;
    int subband;
    int band;
    int beam;
    int group;
    int want;
    logic [39:0] first_word;
    report = epoch + format_reads / 18;
    subband = format_reads % 18;
    first_word = expected[2*report];
    beam = int'(first_word[34:32]);
    case (first_word[36:35])
      2'd0: group = 0;
      2'd1: group = first_word[31] ? 2 : 1;
      2'd2: group = 3;
      default: group = 4;
    endcase
    band = report_first_band[report] + subband;
    want = ((band - epoch * 18) % 19) * 12 + (beam % 4) * 3 + (group == 0 ? 0 : group <= 2 ? 1 : 2);
    if (macro != beam / 4 || address != want) begin
      fail($sformatf("report %0d subband %0d read macro %0d address %0d, expected %0d %0d",
                     report, subband, macro, address, beam / 4, want));
    end
    if (slot_owner[(band - epoch * 18) % 19] != band) begin
      fail($sformatf("report %0d subband %0d slot reused before it was read", report, subband));
    end
    if (subband == 0) begin
      check_sums(report);
    end
    format_reads++;
  endtask

  // All forty sums of a report, by the time its words are read.
  task automatic check_sums(input int report);
    int parity;
    parity = (report - epoch) % 2;
    for (int macro = 0; macro < 2; macro++) begin
      for (int word = 0; word < 10; word++) begin
        if (shadow[macro][228 + parity*10 + word] != expected_sums[report*20 + macro*10 + word]) begin
          fail($sformatf("report %0d sums macro %0d word %0d: %h, expected %h", report, macro, word,
                         shadow[macro][228 + parity*10 + word], expected_sums[report*20 + macro*10 + word]));
        end
      end
    end
  endtask

  // MERGE FIFO SINK
  always @(negedge clk) begin
    int report;
    report = received / 2;
    if (report < 4) begin
      fifo_ready <= 1'b1;
    end else if (report == STALL_REPORT) begin
      fifo_ready <= cycle > last_report_cycle + FIFO_STALL;
    end else if (report < 9) begin
      fifo_ready <= $urandom_range(0, 3) == 0;
    end else begin
      fifo_ready <= $urandom_range(0, 1) == 0;
    end
  end

  always @(posedge clk) begin
    if (!rst && fifo_valid && fifo_ready) begin
      if (received >= 2 * reports) begin
        fail("extra report word");
      end else if (fifo_data != expected[received]) begin
        fail($sformatf("report %0d word %0d: %h, expected %h", received / 2, received % 2, fifo_data,
                       expected[received]));
      end
      if (received % 2 == 1) begin
        completed++;
        if (received / 2 < 4 && stalls_this_report > max_hold_stalls_free) begin
          max_hold_stalls_free = stalls_this_report;
        end
        stalls_this_report = 0;
        last_report_cycle = cycle;
      end
      received <= received + 1;
    end
  end

  // The pulse follows the acceptance of each report's last word.
  logic last_accepted;

  always @(posedge clk) begin
    last_accepted <= !rst && fifo_valid && fifo_ready && fifo_data[37];
    if (!rst && report_pulse) begin
      pulses <= pulses + 1;
    end
    if (!rst && report_pulse != last_accepted) begin
      fail("report pulse does not follow the last word");
    end
  end

  // ENGINE RESET IN MID-TRAFFIC
  // With +reset, the engine is reset during report 3; reports 3 and 4 are dropped, and
  // the QR starts report 5 in the first cycle after the reset, as report 0 of the units.
  bit reset_test;
  logic reset_seen;

  initial begin
    reset_test = $test$plusargs("reset");
    if (reset_test) begin
      wait (start_count == 3 * 18 + 2);
      repeat (40) @(negedge clk);
      rst = 1'b1;
      generation++;
      qr_idle();
      lane_idle = '1;
      drive_idle_outputs();
      repeat (4) @(negedge clk);
      epoch = 5;
      received = 2 * epoch;
      loaded_count = 0;
      start_count = 0;
      format_reads = 0;
      rst = 1'b0;
      qr_run(epoch, generation);
    end
  end

  // Nothing leaves the units while they are in reset.
  always @(posedge clk) begin
    reset_seen <= rst;
    if (rst && reset_seen && (r_loaded || lane_start || hold || fifo_valid || report_pulse
        || score_request[0] || score_request[1] || bcast_rbuf0_request || bcast_rbuf1_request
        || bcast_rbuf0_address != 8'd0 || bcast_rbuf1_address != 8'd0)) begin
      fail("output active in reset");
    end
  end

  // RUN
  initial begin
    int seed;
    int started;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    fifo_ready = 1'b0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    wait (received == 2 * reports);
    repeat (200) @(negedge clk);
    started = reset_test ? reports - 1 : reports;  // report 4 never starts
    if (pulses != completed) begin
      fail($sformatf("%0d report pulses for %0d reports", pulses, completed));
    end
    if (hold_stalls == 0) begin
      fail("the interlock never held a subband");
    end
    if (!overlap && !shared && max_hold_stalls_free != 0) begin
      fail($sformatf("interlock stalled %0d cycles with the FIFO free", max_hold_stalls_free));
    end
    $display("back: LANES %0d, overlap %0d, shared %0d, reset %0d, %0d reports checked, %0d formatter reads,",
             LANES, overlap, shared, reset_test, completed, format_reads);
    $display("back: %0d interlock stall cycles (%0d with the FIFO free), %0d cycles a report,",
             hold_stalls, max_hold_stalls_free, (report_start_cycle[3] - report_start_cycle[1]) / 2);
    $display("back: score ports busy %0d and %0d cycles a report, at most %0d in %0d cycles",
             port_total[0] / started, port_total[1] / started, max_port_cycles, BAND_CYCLES);
    // 12 score writes, 10 sum reads and 10 sum writes a subband, 10 argmax and 18 formatter
    // reads a report. An odd lane count splits one beam pair across two events, and its
    // shared sum word is read and written twice.
    for (int macro = 0; macro < 2; macro++) begin
      if (port_total[macro] > started * (18 * (LANES % 2 == 0 ? 32 : 34) + 28)) begin
        fail($sformatf("score port %0d busy %0d cycles over %0d reports", macro, port_total[macro],
                       started));
      end
    end
    if ((overlap || shared) && (report_start_cycle[3] - report_start_cycle[1]) / 2 > 18 * BAND_CYCLES + 72) begin
      fail("report time above 18 subbands plus 72 cycles");
    end
    if (errors == 0) begin
      $display("BACK PASS");
      $finish;
    end else begin
      $display("BACK FAIL: %0d errors", errors);
      $fatal(1, "mismatch");
    end
  end

endmodule
