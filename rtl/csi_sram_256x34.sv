// Single-port 256x34 memory with registered inputs and a registered read word.
module csi_sram_256x34 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  logic        macro_request;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [33:0] macro_write_data;
  logic [33:0] macro_read_data;
  logic        read_done;

  // MACRO INPUTS
  always_ff @(posedge clk) begin
    macro_request <= request;
    macro_write <= write;
    macro_address <= address;
    macro_write_data <= write_data;
  end

  fakeram7_256x34 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_write_data),
    .clk     (clk),
    .ce_in   (macro_request)
  );

  // READ WORD
  // The macro output is undefined after a cycle without a read, so the read word is held. A clock
  // gate holds it rather than an enable, so that rd_out goes straight into the flops.
  logic read_clock;

  always_ff @(posedge clk) begin
    read_done <= macro_request & ~macro_write;
  end

  csi_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_done),
    .rst       (1'b0),
    .test_mode (test_mode),
    .gclk      (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_read_data;
  end

endmodule
