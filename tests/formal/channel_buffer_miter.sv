// A channel buffer beside a mutated copy of it, for proofs that the mutant changes no output.
module channel_buffer_miter (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data
);

  // START
  // Step 0 loads one arbitrary state into both units, and outputs count from step 2 as in the other
  // miters. The buffer has no reset.
  logic [1:0] age = 2'd0;
  logic       compare;

  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  assign compare = age == 2'd2;

  // UNITS
  // The pins of each copy's macro are compared too, since the proof cuts the macro out.
  logic [63:0] original_read_data;
  logic [63:0] mutant_read_data;

  csi_sram_256x64 original (
    .clk        (clk),
    .test_mode  (test_mode),
    .request    (request),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (original_read_data)
  );

  mutant_csi_sram_256x64 mutant (
    .clk        (clk),
    .test_mode  (test_mode),
    .request    (request),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (mutant_read_data)
  );

  // CHECKS
  // As in the QR unit's miter: 'obligation' is checked and 'assumption' assumed from step 2 on, and
  // helpers.svh may add a case's invariants and an assumption, which a run with LEMMA proves alone.
  logic outputs_equal;
  logic helper_obligation;
  logic helper_assumption;
  logic obligation;
  logic assumption;

  assign outputs_equal = original_read_data == mutant_read_data;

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
