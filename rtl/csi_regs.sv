// APB register block with the configuration and status crossings to the core clock.
module csi_regs (
  // APB side
  input  logic        apb_clk,
  input  logic        rst_apb,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side
  input  logic        core_clk,
  input  logic        rst_chain,
  input  logic        rst_engine,
  input  logic [1:0]  error_increment,
  input  logic        report_pulse,
  output logic        config_valid,
  output logic        config_enable,
  output logic [69:0] config_record
);

  localparam logic [31:0] IDENTITY = 32'h4353_4902;
  localparam logic [9:0]  ADDRESS_ID = 10'h000;
  localparam logic [9:0]  ADDRESS_CTRL = 10'h001;
  localparam logic [9:0]  ADDRESS_OFFSET_R12 = 10'h002;
  localparam logic [9:0]  ADDRESS_OFFSET_R34 = 10'h003;
  localparam logic [9:0]  ADDRESS_COMMIT = 10'h004;
  localparam logic [9:0]  ADDRESS_STATUS = 10'h005;
  localparam logic [9:0]  ADDRESS_ERRORS = 10'h006;
  localparam logic [9:0]  ADDRESS_REPORTS = 10'h007;

  // APB SIDE STATE
  logic        shadow_enable;
  logic [1:0]  shadow_carrier;
  logic [3:0]  shadow_rank_allow;
  logic [31:0] shadow_offset_r12;
  logic [31:0] shadow_offset_r34;
  logic        transfer_enable;
  logic [69:0] transfer_record;
  logic        request;
  logic        defaults_pending;
  logic [1:0]  settle_count;
  logic        pready;
  logic        status_acknowledge;
  logic [15:0] error_copy;
  logic [15:0] report_copy;

  // CORE SIDE STATE
  logic        acknowledge;
  logic [1:0]  config_carrier;
  logic [3:0]  config_rank_allow;
  logic [63:0] config_offsets;
  logic [15:0] error_count;
  logic [15:0] report_count;
  logic        status_request;
  logic [31:0] status_snapshot;

  // SYNCHRONIZERS
  logic        request_sync;
  logic        acknowledge_sync;
  logic        status_request_sync;
  logic        status_acknowledge_sync;
  logic [2:0]  engine_sync;

  csi_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  csi_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  csi_sync u_status_request_sync (
    .clk      (apb_clk),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  csi_sync u_status_acknowledge_sync (
    .clk      (core_clk),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_sync)
  );

  csi_sync #(
    .WIDTH (3)
  ) u_engine_sync (
    .clk      (apb_clk),
    .data_in  ({rst_engine, config_valid, config_enable}),
    .data_out (engine_sync)
  );

  // APB DECODE
  logic [9:0]  word_address;
  logic        mapped;
  logic        access;
  logic        complete;
  logic        commit_write;
  logic        settled;
  logic        idle;
  logic        start_commit;
  logic        start_defaults;
  logic        start_resend;
  logic        request_next;
  logic        defaults_next;
  logic        busy;
  logic        busy_next;
  logic [31:0] read_value;

  always_comb begin
    word_address = apb_paddr[11:2];
    mapped = apb_paddr[11:5] == 7'd0;
    access = apb_psel & apb_penable;
    complete = access & apb_pready;
    commit_write = apb_psel & apb_pwrite & (word_address == ADDRESS_COMMIT) & apb_pwdata[0];
    settled = settle_count == 2'd3;
    busy = request | acknowledge_sync | defaults_pending | ~settled;
  end

  // TRANSFER START
  // A waiting COMMIT holds off the resend, which could otherwise take every idle cycle
  always_comb begin
    idle = ~request & ~acknowledge_sync & settled;
    start_commit = idle & complete & commit_write;
    start_defaults = idle & ~start_commit & defaults_pending;
    start_resend = idle & ~commit_write & ~defaults_pending & ~engine_sync[2] & ~engine_sync[1];

    request_next = request;
    if (start_commit | start_defaults | start_resend) begin
      request_next = 1'b1;
    end else if (request & acknowledge_sync) begin
      request_next = 1'b0;
    end

    defaults_next = defaults_pending & ~start_defaults;
    busy_next = request_next | acknowledge_sync | defaults_next | (settle_count < 2'd2);
  end

  // After an APB reset the block waits a few cycles so that an acknowledge still in flight
  // from a transfer cut by the reset is seen before the next transfer starts.
  always_ff @(posedge apb_clk) begin
    if (rst_apb) begin
      request <= 1'b0;
      defaults_pending <= 1'b1;
      settle_count <= 2'd0;
    end else begin
      request <= request_next;
      defaults_pending <= defaults_next;
      if (~settled) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  // The transfer register has no reset, so an APB reset cannot change it under a core capture
  always_ff @(posedge apb_clk) begin
    if (start_commit) begin
      transfer_enable <= shadow_enable;
      transfer_record <= {shadow_rank_allow, shadow_carrier, shadow_offset_r34, shadow_offset_r12};
    end else if (start_defaults) begin
      transfer_enable <= 1'b0;
      transfer_record <= 70'd0;
    end
  end

  // REGISTER WRITES
  always_ff @(posedge apb_clk) begin
    if (rst_apb) begin
      shadow_enable <= 1'b0;
      shadow_carrier <= 2'd0;
      shadow_rank_allow <= 4'hF;
      shadow_offset_r12 <= 32'd0;
      shadow_offset_r34 <= 32'd0;
    end else if (complete & apb_pwrite) begin
      if (word_address == ADDRESS_CTRL) begin
        shadow_enable <= apb_pwdata[0];
        shadow_carrier <= apb_pwdata[5:4];
        shadow_rank_allow <= apb_pwdata[11:8];
      end
      if (word_address == ADDRESS_OFFSET_R12) begin
        shadow_offset_r12 <= apb_pwdata;
      end
      if (word_address == ADDRESS_OFFSET_R34) begin
        shadow_offset_r34 <= apb_pwdata;
      end
    end
  end

  // READS AND COMPLETION
  always_comb begin
    case (word_address)
      ADDRESS_ID:         read_value = IDENTITY;
      ADDRESS_CTRL:       read_value = {20'd0, shadow_rank_allow, 2'd0, shadow_carrier, 3'd0, shadow_enable};
      ADDRESS_OFFSET_R12: read_value = shadow_offset_r12;
      ADDRESS_OFFSET_R34: read_value = shadow_offset_r34;
      ADDRESS_STATUS:     read_value = {29'd0, engine_sync[0], ~engine_sync[1], busy};
      ADDRESS_ERRORS:     read_value = {16'd0, error_copy};
      ADDRESS_REPORTS:    read_value = {16'd0, report_copy};
      default:            read_value = 32'd0;
    endcase
  end

  // Outputs are registered in the setup phase, since the APB budget leaves no time for a
  // path from the inputs to the outputs. They have no reset: an access set up in the last
  // cycle of the reset must complete without a wait state, and the reset masks pready.
  always_ff @(posedge apb_clk) begin
    pready <= ~(commit_write & busy_next);
    apb_pslverr <= apb_psel & ~mapped;
    apb_prdata <= (apb_psel & ~apb_pwrite) ? read_value : 32'd0;
  end

  always_comb begin
    apb_pready = pready & ~rst_apb;
  end

  // STATUS COPIES
  always_ff @(posedge apb_clk) begin
    if (rst_apb) begin
      status_acknowledge <= 1'b0;
      error_copy <= 16'd0;
      report_copy <= 16'd0;
    end else if (settled) begin
      status_acknowledge <= status_request_sync;
      if (status_request_sync & ~status_acknowledge) begin
        error_copy <= status_snapshot[31:16];
        report_copy <= status_snapshot[15:0];
      end
    end
  end

  // CONFIGURATION CAPTURE
  // The handshake partner runs on the chain reset, so an engine held in reset still
  // completes transfers and a COMMIT never waits for it. Only the capture is held off.
  always_ff @(posedge core_clk) begin
    if (rst_chain) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_engine) begin
      config_valid <= 1'b0;
      config_enable <= 1'b0;
      config_carrier <= 2'd0;
      config_rank_allow <= 4'd0;
    end else if (request_sync & ~acknowledge) begin
      config_valid <= 1'b1;
      config_enable <= transfer_enable;
      config_carrier <= transfer_record[65:64];
      config_rank_allow <= transfer_record[69:66];
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_sync & ~acknowledge & ~rst_engine) begin
      config_offsets <= transfer_record[63:0];
    end
  end

  always_comb begin
    config_record = {config_rank_allow, config_carrier, config_offsets};
  end

  // ENGINE COUNTERS
  logic [16:0] error_sum;

  always_comb begin
    error_sum = {1'b0, error_count} + {15'd0, error_increment};
  end

  always_ff @(posedge core_clk) begin
    if (rst_engine) begin
      error_count <= 16'd0;
      report_count <= 16'd0;
    end else begin
      error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
      report_count <= report_count + {15'd0, report_pulse};
    end
  end

  // STATUS TRANSFER
  // Runs on the chain reset, so the counters cleared by an engine reset still reach the APB side
  always_ff @(posedge core_clk) begin
    if (rst_chain) begin
      status_request <= 1'b0;
    end else if (~status_request & ~status_acknowledge_sync) begin
      status_request <= 1'b1;
    end else if (status_request & status_acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (~status_request & ~status_acknowledge_sync) begin
      status_snapshot <= {error_count, report_count};
    end
  end

endmodule
