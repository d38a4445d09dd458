// Rank and PMI search engine of one downlink carrier, with its chain stages and registers.
module riverside_csi #(
  parameter int LANES = 2
) (
  // Estimate stream
  input  logic        est_in_valid,
  input  logic [63:0] est_in_data,
  input  logic [7:0]  est_in_tag,
  output logic        est_in_ready,
  output logic        est_out_valid,
  output logic [63:0] est_out_data,
  output logic [7:0]  est_out_tag,
  input  logic        est_out_ready,

  // Report chain
  input  logic        rpt_in_valid,
  input  logic [39:0] rpt_in_data,
  output logic        rpt_in_ready,
  output logic        rpt_out_valid,
  output logic [39:0] rpt_out_data,
  input  logic        rpt_out_ready,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        chain_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the flow
  always_comb begin
    scan_out = 8'd0;
  end

  // RESETS
  logic rst_chain;
  logic rst_engine;
  logic rst_apb;
  logic engine_reset_n;

  // Either pin holds the engine, so it is released no earlier than the chain
  always_comb begin
    engine_reset_n = core_rst_n & chain_rst_n;
  end

  csi_reset_sync u_rst_chain (
    .clk       (core_clk),
    .reset_n   (chain_rst_n),
    .test_mode (test_mode),
    .rst       (rst_chain)
  );

  csi_reset_sync u_rst_engine (
    .clk       (core_clk),
    .reset_n   (engine_reset_n),
    .test_mode (test_mode),
    .rst       (rst_engine)
  );

  csi_reset_sync u_rst_apb (
    .clk       (apb_clk),
    .reset_n   (apb_rst_n),
    .test_mode (test_mode),
    .rst       (rst_apb)
  );

  // REGISTERS
  logic        config_valid;
  logic        config_enable;
  logic [69:0] config_record;
  logic [1:0]  error_increment;
  logic        report_pulse;

  csi_regs u_regs (
    .apb_clk         (apb_clk),
    .rst_apb         (rst_apb),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_clk        (core_clk),
    .rst_chain       (rst_chain),
    .rst_engine      (rst_engine),
    .error_increment (error_increment),
    .report_pulse    (report_pulse),
    .config_valid    (config_valid),
    .config_enable   (config_enable),
    .config_record   (config_record)
  );

  // INGRESS
  logic [1:0]  buffer_full;
  logic [69:0] buffer_config0;
  logic [69:0] buffer_config1;
  logic [1:0]  buffer_release;
  logic        ingress_chbuf0_request;
  logic        ingress_chbuf0_write;
  logic [7:0]  ingress_chbuf0_address;
  logic [63:0] ingress_chbuf0_write_data;
  logic        ingress_chbuf1_request;
  logic        ingress_chbuf1_write;
  logic [7:0]  ingress_chbuf1_address;
  logic [63:0] ingress_chbuf1_write_data;

  csi_ingress u_ingress (
    .clk               (core_clk),
    .rst_chain         (rst_chain),
    .rst_engine        (rst_engine),
    .test_mode         (test_mode),
    .est_in_valid      (est_in_valid),
    .est_in_data       (est_in_data),
    .est_in_tag        (est_in_tag),
    .est_in_ready      (est_in_ready),
    .est_out_valid     (est_out_valid),
    .est_out_data      (est_out_data),
    .est_out_tag       (est_out_tag),
    .est_out_ready     (est_out_ready),
    .config_valid      (config_valid),
    .config_enable     (config_enable),
    .config_record     (config_record),
    .buffer_full       (buffer_full),
    .buffer_config0    (buffer_config0),
    .buffer_config1    (buffer_config1),
    .buffer_release    (buffer_release),
    .chbuf0_request    (ingress_chbuf0_request),
    .chbuf0_write      (ingress_chbuf0_write),
    .chbuf0_address    (ingress_chbuf0_address),
    .chbuf0_write_data (ingress_chbuf0_write_data),
    .chbuf1_request    (ingress_chbuf1_request),
    .chbuf1_write      (ingress_chbuf1_write),
    .chbuf1_address    (ingress_chbuf1_address),
    .chbuf1_write_data (ingress_chbuf1_write_data),
    .error_increment   (error_increment)
  );

  // QR
  logic        qr_chbuf0_request;
  logic [7:0]  qr_chbuf0_address;
  logic        qr_chbuf1_request;
  logic [7:0]  qr_chbuf1_address;
  logic [63:0] chbuf0_read_data;
  logic [63:0] chbuf1_read_data;
  logic        qr_rbuf0_request;
  logic        qr_rbuf0_write;
  logic [7:0]  qr_rbuf0_address;
  logic [33:0] qr_rbuf0_write_data;
  logic        qr_rbuf1_request;
  logic        qr_rbuf1_write;
  logic [7:0]  qr_rbuf1_address;
  logic [33:0] qr_rbuf1_write_data;
  logic        r_done;
  logic        r_first;
  logic        r_last;
  logic [69:0] r_config;
  logic        r_loaded;

  csi_qr u_qr (
    .clk              (core_clk),
    .rst              (rst_engine),
    .test_mode        (test_mode),
    .buffer_full      (buffer_full),
    .buffer_config0   (buffer_config0),
    .buffer_config1   (buffer_config1),
    .buffer_release   (buffer_release),
    .chbuf0_request   (qr_chbuf0_request),
    .chbuf0_address   (qr_chbuf0_address),
    .chbuf0_read_data (chbuf0_read_data),
    .chbuf1_request   (qr_chbuf1_request),
    .chbuf1_address   (qr_chbuf1_address),
    .chbuf1_read_data (chbuf1_read_data),
    .rbuf0_request    (qr_rbuf0_request),
    .rbuf0_write      (qr_rbuf0_write),
    .rbuf0_address    (qr_rbuf0_address),
    .rbuf0_write_data (qr_rbuf0_write_data),
    .rbuf1_request    (qr_rbuf1_request),
    .rbuf1_write      (qr_rbuf1_write),
    .rbuf1_address    (qr_rbuf1_address),
    .rbuf1_write_data (qr_rbuf1_write_data),
    .r_done           (r_done),
    .r_first          (r_first),
    .r_last           (r_last),
    .r_config         (r_config),
    .r_loaded         (r_loaded)
  );

  // R BROADCAST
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
  logic [3:0]         band_rank_allow;

  csi_r_bcast #(
    .LANES (LANES)
  ) u_r_bcast (
    .clk             (core_clk),
    .rst             (rst_engine),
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
    .band_carrier    (band_carrier),
    .band_rank_allow (band_rank_allow)
  );

  // LANES
  logic [LANES-1:0]    score_valid;
  logic [3*LANES-1:0]  score_beam;
  logic [LANES-1:0]    score_phase;
  logic [96*LANES-1:0] score_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    csi_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk          (core_clk),
      .rst          (rst_engine),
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

  // WIDEBAND, ARGMAX AND REPORT
  logic        score0_request;
  logic        score0_write;
  logic [7:0]  score0_address;
  logic [63:0] score0_write_data;
  logic [63:0] score0_read_data;
  logic        score1_request;
  logic        score1_write;
  logic [7:0]  score1_address;
  logic [63:0] score1_write_data;
  logic [63:0] score1_read_data;
  logic        fifo_valid;
  logic [39:0] fifo_data;
  logic        fifo_ready;

  csi_wideband #(
    .LANES (LANES)
  ) u_wideband (
    .clk               (core_clk),
    .rst               (rst_engine),
    .test_mode         (test_mode),
    .band_start        (lane_start),
    .band_first        (band_first),
    .band_last         (band_last),
    .band_index        (band_index),
    .band_carrier      (band_carrier),
    .band_rank_allow   (band_rank_allow),
    .hold              (hold),
    .score_valid       (score_valid),
    .score_beam        (score_beam),
    .score_phase       (score_phase),
    .score_data        (score_data),
    .score0_request    (score0_request),
    .score0_write      (score0_write),
    .score0_address    (score0_address),
    .score0_write_data (score0_write_data),
    .score0_read_data  (score0_read_data),
    .score1_request    (score1_request),
    .score1_write      (score1_write),
    .score1_address    (score1_address),
    .score1_write_data (score1_write_data),
    .score1_read_data  (score1_read_data),
    .fifo_valid        (fifo_valid),
    .fifo_data         (fifo_data),
    .fifo_ready        (fifo_ready),
    .report_pulse      (report_pulse)
  );

  // REPORT MERGE
  csi_report_merge u_report_merge (
    .clk             (core_clk),
    .rst_chain       (rst_chain),
    .rst_engine      (rst_engine),
    .rpt_in_valid    (rpt_in_valid),
    .rpt_in_data     (rpt_in_data),
    .rpt_in_ready    (rpt_in_ready),
    .rpt_out_valid   (rpt_out_valid),
    .rpt_out_data    (rpt_out_data),
    .rpt_out_ready   (rpt_out_ready),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_ready      (fifo_ready)
  );

  // CHANNEL BUFFERS
  // Ingress writes and QR reads never meet in one buffer, and both drive zeros while idle
  csi_sram_256x64 u_chbuf0 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .request    (ingress_chbuf0_request | qr_chbuf0_request),
    .write      (ingress_chbuf0_write),
    .address    (ingress_chbuf0_address | qr_chbuf0_address),
    .write_data (ingress_chbuf0_write_data),
    .read_data  (chbuf0_read_data)
  );

  csi_sram_256x64 u_chbuf1 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .request    (ingress_chbuf1_request | qr_chbuf1_request),
    .write      (ingress_chbuf1_write),
    .address    (ingress_chbuf1_address | qr_chbuf1_address),
    .write_data (ingress_chbuf1_write_data),
    .read_data  (chbuf1_read_data)
  );

  // R BUFFERS
  csi_sram_256x34 u_rbuf0 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .request    (qr_rbuf0_request | bcast_rbuf0_request),
    .write      (qr_rbuf0_write),
    .address    (qr_rbuf0_address | bcast_rbuf0_address),
    .write_data (qr_rbuf0_write_data),
    .read_data  (rbuf0_read_data)
  );

  csi_sram_256x34 u_rbuf1 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .request    (qr_rbuf1_request | bcast_rbuf1_request),
    .write      (qr_rbuf1_write),
    .address    (qr_rbuf1_address | bcast_rbuf1_address),
    .write_data (qr_rbuf1_write_data),
    .read_data  (rbuf1_read_data)
  );

  // SCORE BUFFERS
  csi_sram_256x64 u_score0 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .request    (score0_request),
    .write      (score0_write),
    .address    (score0_address),
    .write_data (score0_write_data),
    .read_data  (score0_read_data)
  );

  csi_sram_256x64 u_score1 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .request    (score1_request),
    .write      (score1_write),
    .address    (score1_address),
    .write_data (score1_write_data),
    .read_data  (score1_read_data)
  );

endmodule
