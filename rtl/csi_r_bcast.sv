// R broadcast: loads each subband's R, computes its base for the lanes and starts them together.
module csi_r_bcast #(
    parameter int LANES = 2
) (
    input  logic             clk,
    input  logic             rst,

    // QR
    input  logic             r_done,
    input  logic             r_first,
    input  logic             r_last,
    input  logic [69:0]      r_config,
    output logic             r_loaded,

    // R buffers
    output logic             rbuf0_request,
    output logic [7:0]       rbuf0_address,
    input  logic [33:0]      rbuf0_read_data,
    output logic             rbuf1_request,
    output logic [7:0]       rbuf1_address,
    input  logic [33:0]      rbuf1_read_data,

    // lanes
    input  logic [LANES-1:0] lane_idle,
    input  logic             hold,
    output logic             lane_start,
    output logic [949:0]     lane_base,
    output logic [63:0]      lane_offsets,

    // wideband unit
    output logic             band_first,
    output logic             band_last,
    output logic [4:0]       band_index,
    output logic [1:0]       band_carrier,
    output logic [3:0]       band_rank_allow
);

  typedef struct packed {
    logic        first;
    logic        last;
    logic [4:0]  index;
    logic        parity;
  } band_t;

  // SUBBANDS WAITING IN THE R BUFFERS
  band_t       queue [2];
  logic [1:0]  queue_count;
  band_t       arriving;
  logic [4:0]  done_index;
  logic        done_parity;
  logic        dequeue;

  always_comb begin
    arriving.first = r_first;
    arriving.last = r_last;
    arriving.index = r_first ? 5'd0 : done_index + 5'd1;
    arriving.parity = done_parity;
  end

  // Report k after reset sits at parity k mod 2 in the R buffers, as the QR writes it.
  // Subbands in flight here span at most two reports, so one record per parity is enough.
  logic [69:0] config_bank [2];

  always_ff @(posedge clk) begin
    if (r_done && r_first) begin
      config_bank[done_parity] <= r_config;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_index <= 5'd0;
      done_parity <= 1'b0;
    end else if (r_done) begin
      done_index <= arriving.index;
      if (r_last) begin
        done_parity <= ~done_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, r_done} - {1'b0, dequeue};
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      queue[0] <= queue[1];
    end
    if (r_done) begin
      if (queue_count == {1'b0, dequeue}) begin
        queue[0] <= arriving;
      end else begin
        queue[1] <= arriving;
      end
    end
  end

  // LOAD INTO THE R BANK
  // The bank holds a subband's R until the lanes take it, rounded, with the base; then it is refilled.
  logic         loading;
  logic         bank_valid;
  logic         bank_first;
  logic         bank_last;
  logic [4:0]   bank_index;
  logic         bank_parity;
  logic [339:0] bank;
  logic         bank_busy;
  logic [3:0]   request_count;
  logic [3:0]   capture_count;
  logic [7:0]   read_address;
  logic [2:0]   read_pipe;
  logic         issue;
  logic         capture;
  logic         captured_last;
  logic [33:0]  read_data;
  logic         start;
  logic         base_running;
  logic         base_finish;
  logic         base_valid;

  assign dequeue = !loading && !bank_valid && !bank_busy && !base_running && !base_finish && !base_valid
      && queue_count != 2'd0;
  assign issue = loading && request_count != 4'd10;
  assign capture = read_pipe[2];
  assign read_data = bank_index[0] ? rbuf1_read_data : rbuf0_read_data;


  // BASE ENGINE
  // It takes the bank when its previous result has gone to the lanes.
  logic base_start;
  logic [649:0] base;
  logic         band_first_next;
  logic         band_last_next;
  logic [4:0]   band_index_next;
  logic         band_parity_next;

  assign base_start = bank_valid && !base_running && !base_valid && !base_finish;

  csi_r_bcast_base u_base (
    .clk       (clk),
    .rst       (rst),
    .start     (base_start),
    .bank      (bank),
    .bank_busy (bank_busy),
    .running   (base_running),
    .finish    (base_finish),
    .base      (base)
  );

  always_ff @(posedge clk) begin
    if (base_start) begin
      band_first_next <= bank_first;
      band_last_next <= bank_last;
      band_index_next <= bank_index;
      band_parity_next <= bank_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      bank_valid <= 1'b0;
      base_valid <= 1'b0;
      request_count <= 4'd0;
      capture_count <= 4'd0;
      read_pipe <= 3'd0;
      captured_last <= 1'b0;
      r_loaded <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], rbuf0_request | rbuf1_request};
      captured_last <= capture && capture_count == 4'd9;
      r_loaded <= 1'b0;

      if (dequeue) begin
        loading <= 1'b1;
        request_count <= 4'd0;
        capture_count <= 4'd0;
      end

      if (issue) begin
        request_count <= request_count + 4'd1;
      end

      if (capture) begin
        capture_count <= capture_count + 4'd1;
        if (capture_count == 4'd9) begin
          r_loaded <= 1'b1;
        end
      end

      if (captured_last) begin
        loading <= 1'b0;
        bank_valid <= 1'b1;
      end

      if (base_start) begin
        bank_valid <= 1'b0;
      end

      if (base_finish) begin
        base_valid <= 1'b1;
      end

      if (start) begin
        base_valid <= 1'b0;
      end
    end
  end

  // Subband s of a report: parity * 128 + (s / 2) * 10 + entry
  always_ff @(posedge clk) begin
    if (dequeue) begin
      bank_first <= queue[0].first;
      bank_last <= queue[0].last;
      bank_index <= queue[0].index;
      bank_parity <= queue[0].parity;
      read_address <= {queue[0].parity, {3'd0, queue[0].index[4:1]} * 7'd10};
    end else if (issue) begin
      read_address <= read_address + 8'd1;
    end

    if (capture) begin
      bank <= {read_data, bank[339:34]};
    end
  end

  // Both ports stay all zero while idle, since the top ORs them with the QR's.
  always_ff @(posedge clk) begin
    if (rst) begin
      rbuf0_request <= 1'b0;
      rbuf1_request <= 1'b0;
      rbuf0_address <= 8'd0;
      rbuf1_address <= 8'd0;
    end else begin
      rbuf0_request <= issue && !bank_index[0];
      rbuf1_request <= issue && bank_index[0];
      rbuf0_address <= (issue && !bank_index[0]) ? read_address : 8'd0;
      rbuf1_address <= (issue && bank_index[0]) ? read_address : 8'd0;
    end
  end

  // LANE START
  // The interlock holds every subband but a report's first.
  assign start = base_valid && (&lane_idle) && (band_first_next || !hold);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_start <= 1'b0;
      band_first <= 1'b0;
      band_last <= 1'b0;
      band_index <= 5'd0;
      band_carrier <= 2'd0;
      band_rank_allow <= 4'd0;
    end else begin
      lane_start <= start;
      if (start) begin
        band_first <= band_first_next;
        band_last <= band_last_next;
        band_index <= band_index_next;
        band_carrier <= config_bank[band_parity_next][65:64];
        band_rank_allow <= config_bank[band_parity_next][69:66];
      end
    end
  end

  // The offsets come straight from the bank: it is rewritten only two reports later.
  logic lane_parity;

  // R for the lanes: every part rounded by R's exponent, to lie within 2^13
  function automatic logic [299:0] lane_r(input logic [339:0] entries, input logic [1:0] amount);
    logic [299:0]       result;
    logic signed [16:0] shifted;
    logic signed [16:0] rounded;
    for (int part = 0; part < 20; part++) begin
      shifted = $signed(entries[17*part +: 17]) >>> (amount == 2'd0 ? 2'd0 : amount - 2'd1);
      rounded = amount == 2'd0 ? shifted : (shifted + 17'sd1) >>> 1;
      result[15*part +: 15] = rounded[14:0];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      lane_base <= {base, lane_r(bank, base[363:362])};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_parity <= 1'b0;
    end else if (start) begin
      lane_parity <= band_parity_next;
    end
  end

  assign lane_offsets = config_bank[lane_parity][63:0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      queue_overflow : assert (!(r_done && queue_count == 2'd2 && !dequeue));
      bank_overwritten : assert (!(capture && bank_busy));
    end
  end

endmodule
