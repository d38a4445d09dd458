// The QR unit with channel buffer 0 in front of it, connected as in the top level.
module qr_channel (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [1:0]  buffer_full,
  input  logic [65:0] buffer_config0,
  input  logic [65:0] buffer_config1,
  output logic [1:0]  buffer_release,
  input  logic        ingress_chbuf0_request,
  input  logic        ingress_chbuf0_write,
  input  logic [7:0]  ingress_chbuf0_address,
  input  logic [63:0] ingress_chbuf0_write_data,
  output logic        chbuf0_request,
  output logic [7:0]  chbuf0_address,
  output logic        chbuf1_request,
  output logic [7:0]  chbuf1_address,
  input  logic [63:0] chbuf1_read_data,
  output logic        rbuf0_request,
  output logic        rbuf0_write,
  output logic [7:0]  rbuf0_address,
  output logic [33:0] rbuf0_write_data,
  output logic        rbuf1_request,
  output logic        rbuf1_write,
  output logic [7:0]  rbuf1_address,
  output logic [33:0] rbuf1_write_data,
  output logic        r_done,
  output logic        r_first,
  output logic        r_last,
  output logic [65:0] r_config,
  input  logic        r_loaded
);

  logic [63:0] chbuf0_read_data;

  csi_qr u_qr (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .buffer_full      (buffer_full),
    .buffer_config0   (buffer_config0),
    .buffer_config1   (buffer_config1),
    .buffer_release   (buffer_release),
    .chbuf0_request   (chbuf0_request),
    .chbuf0_address   (chbuf0_address),
    .chbuf0_read_data (chbuf0_read_data),
    .chbuf1_request   (chbuf1_request),
    .chbuf1_address   (chbuf1_address),
    .chbuf1_read_data (chbuf1_read_data),
    .rbuf0_request    (rbuf0_request),
    .rbuf0_write      (rbuf0_write),
    .rbuf0_address    (rbuf0_address),
    .rbuf0_write_data (rbuf0_write_data),
    .rbuf1_request    (rbuf1_request),
    .rbuf1_write      (rbuf1_write),
    .rbuf1_address    (rbuf1_address),
    .rbuf1_write_data (rbuf1_write_data),
    .r_done           (r_done),
    .r_first          (r_first),
    .r_last           (r_last),
    .r_config         (r_config),
    .r_loaded         (r_loaded)
  );

  // INGRESS SIDE
  // The ingress writes a channel buffer only while the QR does not read it, and drives zeros while idle.
  // An ingress access in a cycle of a QR read is dropped here, since the top level never has one.
  logic ingress_access;

  assign ingress_access = ingress_chbuf0_request && !chbuf0_request;

  csi_sram_256x64 u_chbuf0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .request    (ingress_access | chbuf0_request),
    .write      (ingress_access && ingress_chbuf0_write),
    .address    ((ingress_access ? ingress_chbuf0_address : 8'd0) | chbuf0_address),
    .write_data (ingress_chbuf0_write_data),
    .read_data  (chbuf0_read_data)
  );

endmodule
