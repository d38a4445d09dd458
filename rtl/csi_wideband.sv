// Wideband unit: subband score writes, wideband sums and the score macro ports.
module csi_wideband #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                test_mode,

    // subband start from the R broadcast
    input  logic                band_start,
    input  logic                band_first,
    input  logic                band_last,
    input  logic [4:0]          band_index,
    input  logic [1:0]          band_carrier,
    input  logic [3:0]          band_rank_allow,
    output logic                hold,

    // lanes
    input  logic [LANES-1:0]    score_valid,
    input  logic [3*LANES-1:0]  score_beam,
    input  logic [LANES-1:0]    score_phase,
    input  logic [96*LANES-1:0] score_data,

    // score macros
    output logic                score0_request,
    output logic                score0_write,
    output logic [7:0]          score0_address,
    output logic [63:0]         score0_write_data,
    input  logic [63:0]         score0_read_data,
    output logic                score1_request,
    output logic                score1_write,
    output logic [7:0]          score1_address,
    output logic [63:0]         score1_write_data,
    input  logic [63:0]         score1_read_data,

    // merge FIFO
    output logic                fifo_valid,
    output logic [39:0]         fifo_data,
    input  logic                fifo_ready,
    output logic                report_pulse
);

  localparam int LANE_BITS = $clog2(LANES);

  // CLOCK GATE
  logic gclk;
  logic gate_enable;

  csi_clock_gate u_gate (
      .clk       (clk),
      .enable    (gate_enable),
      .rst       (rst),
      .test_mode (test_mode),
      .gclk      (gclk)
  );

  // SUBBAND CONTEXT
  // Slots rotate through 19 bases of 12 words; sums alternate between two banks by report.
  // A subband's context is queued at its start and retired by its last chain (beam 7),
  // so lanes may start the next subband before their last scores are out.
  typedef struct packed {
    logic [3:0] rank_allow;
    logic [7:0] base;
    logic [7:0] report_base;
    logic       parity;
    logic       first;
    logic       last;
    logic [1:0] carrier;
  } band_t;

  logic [7:0] next_base;
  logic       next_parity;
  logic [7:0] index_offset;
  band_t      arriving;
  band_t      band_queue [2];
  logic [1:0] band_count;
  band_t      band;
  logic       band_end;

  assign index_offset = {band_index, 3'd0} + {1'b0, band_index, 2'd0};

  always_comb begin
    arriving.base = next_base;
    arriving.report_base = (next_base >= index_offset) ? next_base - index_offset
                                                       : next_base + 8'd228 - index_offset;
    arriving.parity = next_parity;
    arriving.first = band_first;
    arriving.last = band_last;
    arriving.carrier = band_carrier;
    arriving.rank_allow = band_rank_allow;
  end

  assign band = band_queue[0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      next_base <= 8'd0;
      next_parity <= 1'b0;
      band_count <= 2'd0;
    end else begin
      if (band_start) begin
        next_base <= (next_base == 8'd216) ? 8'd0 : next_base + 8'd12;
        next_parity <= next_parity ^ band_last;
      end
      band_count <= band_count + {1'b0, band_start} - {1'b0, band_end};
    end
  end

  always_ff @(posedge gclk) begin
    if (band_end) begin
      band_queue[0] <= band_queue[1];
    end
    if (band_start) begin
      if (band_count == {1'b0, band_end}) begin
        band_queue[0] <= arriving;
      end else begin
        band_queue[1] <= arriving;
      end
    end
  end

  // LANE SCORES
  // Phase 0 waits for phase 1 of the same beam. Once a lane's three words are written,
  // its phase 1 register is reused for the beam's five group maxima (group g at 16g).
  logic [95:0]          phase0 [LANES];
  logic [95:0]          phase1 [LANES];
  logic [2:0]           lane_beam [LANES];
  logic [LANES-1:0]     lane_valid;
  logic [LANES-1:0]     phase1_arrival;
  logic [1:0]           macro_end;
  logic                 event_capture;
  logic [7:0]           event_base;
  logic                 event_parity;
  logic                 event_first;
  logic                 pair_valid;
  logic [LANE_BITS-1:0] pair_lane;
  logic [1:0]           pair_word;
  logic [15:0]          store_low;
  logic [15:0]          store_high;
  logic [15:0]          store_top;

  always_comb begin
    phase1_arrival = score_valid & score_phase;
    macro_end = 2'b00;
    for (int lane = 0; lane < LANES; lane++) begin
      if (phase1_arrival[lane] && score_beam[3*lane +: 2] == 2'd3) begin
        macro_end[score_beam[3*lane+2]] = 1'b1;
      end
    end
  end

  assign event_capture = phase1_arrival != '0;
  assign band_end = macro_end[1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge gclk) begin
      if (score_valid[lane] && !score_phase[lane]) begin
        phase0[lane] <= score_data[96*lane +: 96];
      end
      if (phase1_arrival[lane]) begin
        phase1[lane] <= score_data[96*lane +: 96];
        lane_beam[lane] <= score_beam[3*lane +: 3];
      end else if (pair_valid && pair_lane == LANE_BITS'(lane)) begin
        case (pair_word)
          2'd0:    phase1[lane][15:0] <= store_top;
          2'd1:    phase1[lane][47:16] <= {store_high, store_low};
          default: phase1[lane][79:48] <= {store_high, store_low};
        endcase
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      lane_valid <= '0;
      event_first <= 1'b0;
    end else if (event_capture) begin
      lane_valid <= phase1_arrival;
      event_first <= band.first;
    end
  end

  always_ff @(posedge gclk) begin
    if (event_capture) begin
      event_base <= band.base;
      event_parity <= band.parity;
    end
  end

  // Beam b comes from lane b mod LANES.
  logic [7:0] present;

  always_comb begin
    for (int beam = 0; beam < 8; beam++) begin
      present[beam] = lane_valid[beam % LANES] && lane_beam[beam % LANES] == 3'(beam);
    end
  end

  // SCORE WORDS
  // One writer takes the lanes in turn, three words each, to the macro of each lane's beam.
  logic                 writing;
  logic [LANE_BITS-1:0] lane;
  logic [1:0]           word;
  logic                 writer_op;
  logic                 writer_macro;
  logic [7:0]           writer_address;
  logic [63:0]          score_word;
  logic                 sum_start;
  logic                 store_valid;
  logic [LANE_BITS-1:0] store_lane;
  logic [1:0]           store_word;
  logic                 store_macro;

  assign writer_op = writing && lane_valid[lane];
  assign writer_macro = lane_beam[lane][2];

  always_comb begin
    case (word)
      2'd0:    score_word = {phase1[lane][31:16], phase0[lane][31:16],
                             phase1[lane][15:0], phase0[lane][15:0]};
      2'd1:    score_word = {phase1[lane][63:48], phase0[lane][63:48],
                             phase1[lane][47:32], phase0[lane][47:32]};
      default: score_word = {phase1[lane][95:80], phase0[lane][95:80],
                             phase1[lane][79:64], phase0[lane][79:64]};
    endcase
    writer_address = event_base + {4'd0, lane_beam[lane][1:0], 2'd0} - {6'd0, lane_beam[lane][1:0]}
        + {6'd0, word};
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      writing <= 1'b0;
      lane <= '0;
      word <= 2'd0;
      sum_start <= 1'b0;
      store_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      sum_start <= 1'b0;
      store_valid <= writer_op;
      pair_valid <= store_valid;
      if (event_capture) begin
        writing <= 1'b1;
        lane <= '0;
        word <= 2'd0;
      end else if (writing) begin
        if (lane_valid[lane] && word != 2'd2) begin
          word <= word + 2'd1;
        end else begin
          word <= 2'd0;
          if (lane == LANE_BITS'(LANES - 1)) begin
            writing <= 1'b0;
            sum_start <= 1'b1;
          end else begin
            lane <= lane + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    store_lane <= lane;
    store_word <= word;
    store_macro <= writer_macro;
    pair_lane <= store_lane;
    pair_word <= store_word;
  end

  // Maxima of the word just written: the pairs first, then rank 1 over all four i2.
  logic [63:0] written;

  assign written = store_macro ? score1_write_data : score0_write_data;

  always_ff @(posedge gclk) begin
    if (store_valid) begin
      store_low <= written[31:16] > written[15:0] ? written[31:16] : written[15:0];
      store_high <= written[63:48] > written[47:32] ? written[63:48] : written[47:32];
    end
  end

  assign store_top = store_high > store_low ? store_high : store_low;

  // WIDEBAND SUMS
  // Once the writer is done, each macro adds its beams' group maxima into their sums: read,
  // low half added as the word arrives, then the carry on the way back to the port. Sum
  // n = (beam & 3) * 5 + group sits in word n / 2, half n & 1. The first subband of a report
  // writes instead of adding, and skips the read where it writes both halves.
  logic [1:0]  engine_busy;
  logic [1:0]  engine_op;
  logic [1:0]  engine_write;
  logic [7:0]  engine_address [2];
  logic [63:0] sum_data [2];
  logic [63:0] port_read_data [2];

  assign port_read_data[0] = score0_read_data;
  assign port_read_data[1] = score1_read_data;

  for (genvar macro = 0; macro < 2; macro++) begin : g_sum
    logic        summing;
    logic [3:0]  sum_word;
    logic [4:0]  read_pipe;
    logic [3:0]  word_pipe [5];
    logic        issue;
    logic        port_read;
    logic [9:0]  active_low;
    logic [9:0]  active_high;
    logic [15:0] maximum_low [10];
    logic [15:0] maximum_high [10];
    logic        clear_low;
    logic        clear_high;
    logic [15:0] addend_low;
    logic [15:0] addend_high;
    logic [16:0] partial_low;
    logic [16:0] partial_high;
    logic [15:0] upper_low;
    logic [15:0] upper_high;
    logic [16:0] total_low;
    logic [16:0] total_high;
    logic [7:0]  sum_base;

    always_comb begin
      for (int w = 0; w < 10; w++) begin
        active_low[w] = present[4*macro + (2*w)/5];
        active_high[w] = present[4*macro + (2*w+1)/5];
        maximum_low[w] = phase1[(4*macro + (2*w)/5) % LANES][16*((2*w)%5) +: 16];
        maximum_high[w] = phase1[(4*macro + (2*w+1)/5) % LANES][16*((2*w+1)%5) +: 16];
      end
    end

    // A word issued in cycle d is written back in cycle d + 5, so none is issued then.
    assign sum_base = event_parity ? 8'd238 : 8'd228;
    assign issue = summing && !read_pipe[4] && sum_word != 4'd10
        && (active_low[sum_word] || active_high[sum_word]);
    assign port_read = issue && !(event_first && active_low[sum_word] && active_high[sum_word]);
    assign engine_op[macro] = read_pipe[4] || port_read;
    assign engine_write[macro] = read_pipe[4];
    assign engine_address[macro] = sum_base + {4'd0, read_pipe[4] ? word_pipe[4] : sum_word};

    always_ff @(posedge gclk) begin
      if (rst) begin
        summing <= 1'b0;
        sum_word <= 4'd0;
        read_pipe <= 5'd0;
      end else begin
        read_pipe <= {read_pipe[3:0], issue};
        if (sum_start) begin
          summing <= 1'b1;
          sum_word <= 4'd0;
        end else if (summing) begin
          if (!read_pipe[4] && sum_word != 4'd10) begin
            sum_word <= sum_word + 4'd1;
          end
          if (sum_word == 4'd10 && read_pipe[3:0] == 4'd0) begin
            summing <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge gclk) begin
      word_pipe[0] <= sum_word;
      for (int stage = 1; stage < 5; stage++) begin
        word_pipe[stage] <= word_pipe[stage-1];
      end
      if (read_pipe[2]) begin
        clear_low <= event_first && active_low[word_pipe[2]];
        clear_high <= event_first && active_high[word_pipe[2]];
        addend_low <= active_low[word_pipe[2]] ? maximum_low[word_pipe[2]] : 16'd0;
        addend_high <= active_high[word_pipe[2]] ? maximum_high[word_pipe[2]] : 16'd0;
      end
      if (read_pipe[3]) begin
        partial_low <= {1'b0, clear_low ? 16'd0 : port_read_data[macro][15:0]}
            + {1'b0, addend_low};
        partial_high <= {1'b0, clear_high ? 16'd0 : port_read_data[macro][47:32]}
            + {1'b0, addend_high};
        upper_low <= clear_low ? 16'd0 : port_read_data[macro][31:16];
        upper_high <= clear_high ? 16'd0 : port_read_data[macro][63:48];
      end
    end

    // Eighteen maxima never reach saturation, which is kept for the 32-bit format.
    assign total_low = {1'b0, upper_low} + {16'd0, partial_low[16]};
    assign total_high = {1'b0, upper_high} + {16'd0, partial_high[16]};
    assign sum_data[macro][63:32] = total_high[16] ? 32'hFFFF_FFFF
                                                   : {total_high[15:0], partial_high[15:0]};
    assign sum_data[macro][31:0] = total_low[16] ? 32'hFFFF_FFFF
                                                 : {total_low[15:0], partial_low[15:0]};

    assign engine_busy[macro] = summing || read_pipe != 5'd0;
  end

  // REPORT CONTEXT
  // Macro 0 holds its final sums once the last subband's beam 3 is added, macro 1 once
  // beam 7 is, and the argmax starts on each macro as soon as its sums are final.
  logic [1:0] final_pending;
  logic [1:0] final_done;
  logic       final_parity;
  logic [1:0] final_carrier;
  logic [3:0] final_rank_allow;
  logic [7:0] final_base;

  for (genvar macro = 0; macro < 2; macro++) begin : g_final
    assign final_done[macro] = final_pending[macro] && !writing && !sum_start
        && !engine_busy[macro];

    always_ff @(posedge gclk) begin
      if (rst) begin
        final_pending[macro] <= 1'b0;
      end else if (band.last && macro_end[macro]) begin
        final_pending[macro] <= 1'b1;
      end else if (final_done[macro]) begin
        final_pending[macro] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (band.last && macro_end[0]) begin
      final_parity <= band.parity;
      final_carrier <= band.carrier;
      final_rank_allow <= band.rank_allow;
      final_base <= band.report_base;
    end
  end

  // ARGMAX AND REPORT
  logic [1:0]  writer_to;
  logic [1:0]  port_busy;
  logic [1:0]  other_grant;
  logic        argmax_request;
  logic        argmax_macro;
  logic [7:0]  argmax_address;
  logic        argmax_grant;
  logic        argmax_busy;
  logic        result_valid;
  logic        result_taken;
  logic [2:0]  result_group;
  logic [2:0]  result_beam;
  logic [30:0] result_sum;
  logic        report_request;
  logic        report_macro;
  logic [7:0]  report_address;
  logic        report_grant;
  logic        reads_done;
  logic        report_busy;

  assign report_grant = report_request && !port_busy[report_macro];
  assign argmax_grant = argmax_request && !port_busy[argmax_macro] && !report_request;

  csi_argmax u_argmax (
      .clk              (gclk),
      .rst              (rst),
      .ready            (final_done),
      .parity           (final_parity),
      .rank_allow       (final_rank_allow),
      .read_request     (argmax_request),
      .read_macro       (argmax_macro),
      .read_address     (argmax_address),
      .read_grant       (argmax_grant),
      .score0_read_data (score0_read_data),
      .score1_read_data (score1_read_data),
      .result_valid     (result_valid),
      .result_taken     (result_taken),
      .result_group     (result_group),
      .result_beam      (result_beam),
      .result_sum       (result_sum),
      .busy             (argmax_busy)
  );

  csi_report u_report (
      .clk              (gclk),
      .rst              (rst),
      .result_valid     (result_valid),
      .result_taken     (result_taken),
      .result_group     (result_group),
      .result_beam      (result_beam),
      .result_sum       (result_sum),
      .carrier          (final_carrier),
      .first_base       (final_base),
      .read_request     (report_request),
      .read_macro       (report_macro),
      .read_address     (report_address),
      .read_grant       (report_grant),
      .score0_read_data (score0_read_data),
      .score1_read_data (score1_read_data),
      .reads_done       (reads_done),
      .fifo_valid       (fifo_valid),
      .fifo_data        (fifo_data),
      .fifo_ready       (fifo_ready),
      .report_pulse     (report_pulse),
      .busy             (report_busy)
  );

  // INTERLOCK
  // Raised when a report's last subband starts, cleared once its words have been read.
  always_ff @(posedge gclk) begin
    if (rst) begin
      hold <= 1'b0;
    end else if (band_start && band_last) begin
      hold <= 1'b1;
    end else if (reads_done) begin
      hold <= 1'b0;
    end
  end

  // PORTS
  // The writer and the sum engines always win; argmax and report reads take free cycles.
  assign writer_to[0] = writer_op && !writer_macro;
  assign writer_to[1] = writer_op && writer_macro;
  assign port_busy = writer_to | engine_op;
  assign other_grant[0] = (argmax_grant && !argmax_macro) || (report_grant && !report_macro);
  assign other_grant[1] = (argmax_grant && argmax_macro) || (report_grant && report_macro);

  always_ff @(posedge gclk) begin
    if (rst) begin
      score0_request <= 1'b0;
      score0_write <= 1'b0;
      score1_request <= 1'b0;
      score1_write <= 1'b0;
    end else begin
      score0_request <= port_busy[0] || other_grant[0];
      score0_write <= writer_to[0] || engine_write[0];
      score1_request <= port_busy[1] || other_grant[1];
      score1_write <= writer_to[1] || engine_write[1];
    end
  end

  always_ff @(posedge gclk) begin
    if (writer_to[0]) begin
      score0_address <= writer_address;
      score0_write_data <= score_word;
    end else if (engine_op[0]) begin
      score0_address <= engine_address[0];
      score0_write_data <= sum_data[0];
    end else if (other_grant[0]) begin
      score0_address <= argmax_grant ? argmax_address : report_address;
    end
    if (writer_to[1]) begin
      score1_address <= writer_address;
      score1_write_data <= score_word;
    end else if (engine_op[1]) begin
      score1_address <= engine_address[1];
      score1_write_data <= sum_data[1];
    end else if (other_grant[1]) begin
      score1_address <= argmax_grant ? argmax_address : report_address;
    end
  end

  // Closed when idle; a lane score or a subband start opens it in the same cycle.
  // The maxima stores trail the writer by two cycles, which the sum engines cover.
  assign gate_enable = band_start || score_valid != '0 || writing || sum_start
      || engine_busy != 2'b00 || final_pending != 2'b00 || argmax_busy || report_busy
      || score0_request || score1_request;

  // CHECKS
  // Lanes deliver a chain every 24 cycles, so a lane's data outlive the writer's and the
  // engines' use of them.
  phase0_free : assert property (@(posedge clk) disable iff (rst)
      !((score_valid & ~score_phase) != '0 && writing));
  phase1_free : assert property (@(posedge clk) disable iff (rst)
      !(event_capture && (writing || sum_start || engine_busy != 2'b00)));
  port_free : assert property (@(posedge clk) disable iff (rst)
      (writer_to & engine_op) == 2'b00);
  band_known : assert property (@(posedge clk) disable iff (rst)
      !(event_capture && band_count == 2'd0) && !(band_start && band_count == 2'd2 && !band_end));

endmodule
