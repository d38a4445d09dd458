// Scoring lane: the six scores of each chain of its beams, one chain every 24 cycles.
module csi_lane #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         lane_start,
  input  logic [949:0] lane_base,
  input  logic [63:0]  lane_offsets,
  output logic         score_valid,
  output logic [2:0]   score_beam,
  output logic         score_phase,
  output logic [95:0]  score_data,
  output logic         lane_idle
);

  // Beams LANE, LANE + LANES, ... below 8, phase 0 then phase 1. Chain n of a subband runs its column
  // steps 0-23 from cycle 24 n + 1 after lane_start and its scores leave 24 n + 37 cycles after lane_start.
  // The base and the offsets are read only up to step 21 of the last chain.
  localparam int BEAMS = (8 - LANE + LANES - 1) / LANES;
  localparam int CHAINS = 2 * BEAMS;
  localparam int LAST_STEP = 23;
  localparam int IDLE_STEP = 21;
  localparam int CAPTURE_STEP = 12;

  // CLOCK GATE
  logic gclk;
  logic gate_enable;
  logic pivot_busy;

  csi_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .rst       (rst),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // CHAIN SEQUENCE
  logic        active;
  logic [4:0]  step;
  logic [3:0]  chain;
  logic [2:0]  beam;
  logic        phase;
  logic        next_active;
  logic        next_idle;
  logic [4:0]  next_step;
  logic [3:0]  next_chain;
  logic [2:0]  next_beam;
  logic        next_phase;
  logic        last_chain;

  assign last_chain = chain == 4'(CHAINS - 1);

  // lane_idle rises two cycles before the last chain's step 24, since the R broadcast
  // registers its start: the next chain 0 then follows exactly 24 cycles after this one, and
  // the new base arrives after the last read of the old one.
  always_comb begin
    next_active = active;
    next_idle = lane_idle;
    next_step = step;
    next_chain = chain;
    next_beam = beam;
    next_phase = phase;
    if (lane_start) begin
      next_active = 1'b1;
      next_idle = 1'b0;
      next_step = 5'd0;
      next_chain = 4'd0;
      next_beam = 3'(LANE);
      next_phase = 1'b0;
    end else if (active) begin
      if (last_chain && step == 5'(IDLE_STEP)) begin
        next_idle = 1'b1;
      end
      if (last_chain && step == 5'(IDLE_STEP + 1)) begin
        next_active = 1'b0;
      end
      if (step == 5'(LAST_STEP)) begin
        next_step = 5'd0;
        next_chain = chain + 4'd1;
        next_phase = !phase;
        if (phase) begin
          next_beam = beam + 3'(LANES);
        end
      end else begin
        next_step = step + 5'd1;
      end
    end
  end

  // The last chain's step 23 follows the fall of active, and the score unit captures the chain's context
  // in step 12
  logic        tail;
  logic        capture;

  always_ff @(posedge gclk) begin
    if (rst) begin
      active <= 1'b0;
      lane_idle <= 1'b1;
      step <= 5'd0;
      chain <= 4'd0;
      beam <= 3'd0;
      phase <= 1'b0;
      tail <= 1'b0;
      capture <= 1'b0;
    end else begin
      active <= next_active;
      lane_idle <= next_idle;
      step <= next_step;
      chain <= next_chain;
      beam <= next_beam;
      phase <= next_phase;
      tail <= active && !next_active;
      capture <= next_active && next_step == 5'(CAPTURE_STEP);
    end
  end

  // COLUMNS, MINORS AND THE ADJUGATE VECTOR
  logic signed [34:0] value_real;
  logic signed [34:0] value_imaginary;
  logic [4:0]         value_tag;
  logic [1:0]         value_kind;

  // With an even lane count every beam of a lane has the lane's parity
  logic odd_beam;

  assign odd_beam = LANES % 2 == 0 ? 1'(LANE % 2) : beam[0];

  csi_lane_columns u_columns (
    .clk             (gclk),
    .rst             (rst),
    .step            (step),
    .live            (active || tail),
    .odd_beam        (odd_beam),
    .phase           (phase),
    .next_active     (next_active),
    .next_step       (next_step),
    .next_quarters   (next_beam[2:1]),
    .next_phase      (next_phase),
    .base            (lane_base),
    .value_kind      (value_kind),
    .value_real      (value_real),
    .value_imaginary (value_imaginary),
    .value_tag       (value_tag)
  );

  // DETERMINANTS, LOG2 AND SCORES
  csi_pivot_log2 u_pivot (
    .clk               (gclk),
    .rst               (rst),
    .value_real        (value_real),
    .value_imaginary   (value_imaginary),
    .value_tag         (value_tag),
    .value_kind        (value_kind),
    .capture           (capture),
    .beam              (beam),
    .phase             (phase),
    .r_exponent        (lane_base[663:662]),
    .adjugate_exponent (lane_base[645:640]),
    .rank4             (lane_base[661:646]),
    .offsets           (lane_offsets),
    .score_valid       (score_valid),
    .score_beam        (score_beam),
    .score_phase       (score_phase),
    .score_data        (score_data),
    .busy              (pivot_busy)
  );

  assign gate_enable = lane_start || active || tail || pivot_busy;

  // CHECKS
  // A start in the cycle that lane_idle rises would put two chains 23 cycles apart.
  start_when_idle : assert property (@(posedge clk) disable iff (rst)
      !(lane_start && (!lane_idle || active)));

endmodule
