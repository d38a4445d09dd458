// The QR unit and channel buffer 0 beside a mutated copy, for proofs that the mutant changes no output.
module qr_channel_miter (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [1:0]  buffer_full,
  input  logic [65:0] buffer_config0,
  input  logic [65:0] buffer_config1,
  input  logic        ingress_chbuf0_request,
  input  logic        ingress_chbuf0_write,
  input  logic [7:0]  ingress_chbuf0_address,
  input  logic [63:0] ingress_chbuf0_write_data,
  input  logic [63:0] chbuf1_read_data,
  input  logic        r_loaded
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
  logic [1:0]   original_buffer_release, mutant_buffer_release;
  logic         original_chbuf0_request, mutant_chbuf0_request;
  logic [7:0]   original_chbuf0_address, mutant_chbuf0_address;
  logic         original_chbuf1_request, mutant_chbuf1_request;
  logic [7:0]   original_chbuf1_address, mutant_chbuf1_address;
  logic         original_rbuf0_request, mutant_rbuf0_request;
  logic         original_rbuf0_write, mutant_rbuf0_write;
  logic [7:0]   original_rbuf0_address, mutant_rbuf0_address;
  logic [33:0]  original_rbuf0_write_data, mutant_rbuf0_write_data;
  logic         original_rbuf1_request, mutant_rbuf1_request;
  logic         original_rbuf1_write, mutant_rbuf1_write;
  logic [7:0]   original_rbuf1_address, mutant_rbuf1_address;
  logic [33:0]  original_rbuf1_write_data, mutant_rbuf1_write_data;
  logic         original_r_done, mutant_r_done;
  logic         original_r_first, mutant_r_first;
  logic         original_r_last, mutant_r_last;
  logic [65:0]  original_r_config, mutant_r_config;

  qr_channel original (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .buffer_full      (buffer_full),
    .buffer_config0   (buffer_config0),
    .buffer_config1   (buffer_config1),
    .buffer_release   (original_buffer_release),
    .ingress_chbuf0_request    (ingress_chbuf0_request),
    .ingress_chbuf0_write      (ingress_chbuf0_write),
    .ingress_chbuf0_address    (ingress_chbuf0_address),
    .ingress_chbuf0_write_data (ingress_chbuf0_write_data),
    .chbuf0_request   (original_chbuf0_request),
    .chbuf0_address   (original_chbuf0_address),
    .chbuf1_request   (original_chbuf1_request),
    .chbuf1_address   (original_chbuf1_address),
    .chbuf1_read_data (chbuf1_read_data),
    .rbuf0_request    (original_rbuf0_request),
    .rbuf0_write      (original_rbuf0_write),
    .rbuf0_address    (original_rbuf0_address),
    .rbuf0_write_data (original_rbuf0_write_data),
    .rbuf1_request    (original_rbuf1_request),
    .rbuf1_write      (original_rbuf1_write),
    .rbuf1_address    (original_rbuf1_address),
    .rbuf1_write_data (original_rbuf1_write_data),
    .r_done           (original_r_done),
    .r_first          (original_r_first),
    .r_last           (original_r_last),
    .r_config         (original_r_config),
    .r_loaded         (r_loaded)
  );

  mutant_qr_channel mutant (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .buffer_full      (buffer_full),
    .buffer_config0   (buffer_config0),
    .buffer_config1   (buffer_config1),
    .buffer_release   (mutant_buffer_release),
    .ingress_chbuf0_request    (ingress_chbuf0_request),
    .ingress_chbuf0_write      (ingress_chbuf0_write),
    .ingress_chbuf0_address    (ingress_chbuf0_address),
    .ingress_chbuf0_write_data (ingress_chbuf0_write_data),
    .chbuf0_request   (mutant_chbuf0_request),
    .chbuf0_address   (mutant_chbuf0_address),
    .chbuf1_request   (mutant_chbuf1_request),
    .chbuf1_address   (mutant_chbuf1_address),
    .chbuf1_read_data (chbuf1_read_data),
    .rbuf0_request    (mutant_rbuf0_request),
    .rbuf0_write      (mutant_rbuf0_write),
    .rbuf0_address    (mutant_rbuf0_address),
    .rbuf0_write_data (mutant_rbuf0_write_data),
    .rbuf1_request    (mutant_rbuf1_request),
    .rbuf1_write      (mutant_rbuf1_write),
    .rbuf1_address    (mutant_rbuf1_address),
    .rbuf1_write_data (mutant_rbuf1_write_data),
    .r_done           (mutant_r_done),
    .r_first          (mutant_r_first),
    .r_last           (mutant_r_last),
    .r_config         (mutant_r_config),
    .r_loaded         (r_loaded)
  );

  // OUTPUTS
  // The pins of each copy's channel macro are compared too, since the proof cuts the macro out.
  logic [176:0] original_outputs;
  logic [176:0] mutant_outputs;

  assign original_outputs = {original_buffer_release, original_chbuf0_request, original_chbuf0_address,
                             original_chbuf1_request, original_chbuf1_address, original_rbuf0_request,
                             original_rbuf0_write, original_rbuf0_address, original_rbuf0_write_data,
                             original_rbuf1_request, original_rbuf1_write, original_rbuf1_address,
                             original_rbuf1_write_data, original_r_done, original_r_first, original_r_last,
                             original_r_config};
  assign mutant_outputs = {mutant_buffer_release, mutant_chbuf0_request, mutant_chbuf0_address,
                           mutant_chbuf1_request, mutant_chbuf1_address, mutant_rbuf0_request,
                           mutant_rbuf0_write, mutant_rbuf0_address, mutant_rbuf0_write_data,
                           mutant_rbuf1_request, mutant_rbuf1_write, mutant_rbuf1_address,
                           mutant_rbuf1_write_data, mutant_r_done, mutant_r_first, mutant_r_last,
                           mutant_r_config};

  // CHECKS
  // The miter checks 'obligation' and assumes 'assumption' from step 2 on. A case may add its own
  // invariants in helpers.svh when HELPERS is defined; with LEMMA defined, the run proves the assumption alone.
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
