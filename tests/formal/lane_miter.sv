// Scoring lane 0 of two beside a mutated copy of it, for proofs that the mutant changes no output after reset.
module lane_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         lane_start,
  input  logic [949:0] lane_base,
  input  logic [63:0]  lane_offsets
);

  // RESET
  // Step 0 loads one arbitrary state into both units, step 1 resets them, and outputs count from step 2.
  logic [1:0] age = 2'd0;
  logic       rst;
  logic       compare;

  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  assign rst = age == 2'd1 || reset;
  assign compare = age == 2'd2;

  // UNITS
  logic        original_score_valid, mutant_score_valid;
  logic [2:0]  original_score_beam, mutant_score_beam;
  logic        original_score_phase, mutant_score_phase;
  logic [95:0] original_score_data, mutant_score_data;
  logic        original_lane_idle, mutant_lane_idle;

  csi_lane #(
    .LANE  (0),
    .LANES (2)
  ) original (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .lane_start   (lane_start),
    .lane_base    (lane_base),
    .lane_offsets (lane_offsets),
    .score_valid  (original_score_valid),
    .score_beam   (original_score_beam),
    .score_phase  (original_score_phase),
    .score_data   (original_score_data),
    .lane_idle    (original_lane_idle)
  );

  mutant_csi_lane #(
    .LANE  (0),
    .LANES (2)
  ) mutant (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .lane_start   (lane_start),
    .lane_base    (lane_base),
    .lane_offsets (lane_offsets),
    .score_valid  (mutant_score_valid),
    .score_beam   (mutant_score_beam),
    .score_phase  (mutant_score_phase),
    .score_data   (mutant_score_data),
    .lane_idle    (mutant_lane_idle)
  );

  // OUTPUTS
  logic [101:0] original_outputs;
  logic [101:0] mutant_outputs;

  assign original_outputs = {original_score_valid, original_score_beam, original_score_phase, original_score_data,
                             original_lane_idle};
  assign mutant_outputs = {mutant_score_valid, mutant_score_beam, mutant_score_phase, mutant_score_data,
                           mutant_lane_idle};

  // CHECKS
  // As in the QR unit's miter: 'obligation' is checked and 'assumption' assumed from step 2 on, and
  // helpers.svh may add a case's invariants and an assumption, which a run with LEMMA proves alone.
  logic outputs_equal;
  logic helper_obligation;
  logic helper_assumption;
  logic obligation;
  logic assumption;

  assign outputs_equal = original_outputs == mutant_outputs;

`ifdef HELPERS
  `include "helpers.svh"
`else
  assign helper_obligation = 1'b1;
  assign helper_assumption = 1'b1;
`endif

`ifdef LEMMA
  assign obligation = helper_assumption;
  assign assumption = 1'b1;
`else
  assign obligation = outputs_equal && helper_obligation;
  assign assumption = helper_assumption;
`endif

endmodule
