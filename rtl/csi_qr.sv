// Householder QR of each subband's 4x4 channel on a fixed schedule of 96 cycles.
module csi_qr (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [1:0]  buffer_full,
  input  logic [69:0] buffer_config0,
  input  logic [69:0] buffer_config1,
  output logic [1:0]  buffer_release,
  output logic        chbuf0_request,
  output logic [7:0]  chbuf0_address,
  input  logic [63:0] chbuf0_read_data,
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
  output logic [69:0] r_config,
  input  logic        r_loaded
);

  // SCHEDULE
  // Reflection k has its column norm in a register at step REFLECT[k] and runs on fixed offsets
  // tau from there. Step 0 issues the first channel read and the last R entry is written at 95.
  //   tau 0      |x0|^2 enters the inverse square root (1/sqrt at 5, read as it is registered)
  //   tau 1      norm2 enters (1/sqrt at 6, root at 9)
  //   tau 6      x0 * 1/sqrt|x0|^2 in the multipliers (phase at 9)
  //   tau 10     phase * norm (v0 at 12, R[k][k] at 14)
  //   tau 13-14  squares of v0 in carry-save form, then their sum (denominator at 14)
  //   tau 15     denominator enters the table stage (1/sqrt at 19)
  //   tau 14-16  conj(v0) * y_kj added to the column sums (inner products at 16-18)
  //   tau 20-23  w = s * 1/sqrt and u = v * 1/sqrt (at 23-26), s rounded at 2^(15 - h)
  //   tau 24-35  updates, the next column's rows first; a result is written 3 steps later
  // The sums of the rows below row k run at steps 7 to 19 for k = 0, at tau 7, 8, 9 and 11 for k = 1,
  // after the last updates of reflection 0, and at tau 5 for k = 2. Column 2 has two rows below row 1,
  // so its norm is ready a step earlier, and reflection 2 starts 29 steps after reflection 1, not 30.
  // The last R entry is written in the step that ends the subband.
  localparam int REFLECT [3] = '{8, 38, 67};
  localparam int LAST_STEP = 95;
  localparam int BOUND = 96;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_SUM = 3'd1;
  localparam logic [2:0] OP_INNER = 3'd2;
  localparam logic [2:0] OP_PHASE = 3'd3;
  localparam logic [2:0] OP_VECTOR = 3'd4;
  localparam logic [2:0] OP_SCALE = 3'd5;
  localparam logic [2:0] OP_UPDATE = 3'd6;

  localparam logic [1:0] ACTION_SUM = 2'd1;
  localparam logic [1:0] ACTION_INNER = 2'd2;
  localparam logic [1:0] ACTION_UPDATE = 2'd3;

  localparam logic [1:0] KIND_PHASE = 2'd0;
  localparam logic [1:0] KIND_WEIGHT = 2'd1;
  localparam logic [1:0] KIND_UNIT = 2'd2;

  // CONTROL STATE
  logic        busy;
  logic [6:0]  step;
  logic [4:0]  subband;
  logic        buffer_select;
  logic        parity;
  logic [1:0]  credit;
  logic        start;
  logic        finish;
  logic        next_select;      // buffer of the next subband
  logic [69:0] config_record;
  logic        first_zero;       // |x0| of the current reflection is zero
  logic        norm_zero;        // the current column is zero

  assign finish = busy && step == 7'(LAST_STEP);
  assign next_select = buffer_select ^ (finish && subband == 5'd17);
  assign start = (!busy || finish) && buffer_full[next_select] && credit != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 7'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 7'd0;
    end else if (finish) begin
      busy <= 1'b0;
      step <= 7'd0;
    end else if (busy) begin
      step <= step + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      subband <= 5'd0;
      buffer_select <= 1'b0;
      parity <= 1'b0;
    end else if (finish) begin
      if (subband == 5'd17) begin
        subband <= 5'd0;
        buffer_select <= ~buffer_select;
        parity <= ~parity;
      end else begin
        subband <= subband + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 2'd2;
    end else begin
      credit <= credit - 2'(start) + 2'(r_loaded);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_record <= 70'd0;
    end else if (start) begin
      config_record <= next_select ? buffer_config1 : buffer_config0;
    end
  end

  assign r_done = finish;
  assign r_first = subband == 5'd0;
  assign r_last = subband == 5'd17;
  assign r_config = config_record;

  // CLOCK GATE
  logic gated_clk;

  csi_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy),
    .rst       (rst),
    .test_mode (test_mode),
    .gclk      (gated_clk)
  );

  // STEP DECODE
  // Two steps ahead: control_early selects the multiplier operands one step before their
  // products, and control drives the rest of the datapath in the step itself.
  typedef struct packed {
    logic [1:0] row_a;
    logic [1:0] column_a;
    logic       scale_vector;       // pair 0 scales v0, else the inner product of scale_column
    logic [1:0] scale_column;
    logic       result_bypass;      // 1/sqrt of the denominator in the step it is registered
    logic       weight_bypass;      // w from the scaling stage in the step it is registered
    logic [1:0] unit_bypass;        // u likewise, from pair 0 or pair 1
    logic       norm_from_work;     // a row of the first column goes to the norm
    logic       norm_first_work;
  } operand_type;

  typedef struct packed {
    logic [2:0] operation;
    logic [1:0] row_b;
    logic [1:0] column_b;
    logic [1:0] reflection;         // k of the operation
    logic [1:0] pair_issue;
    logic [1:0] pair0_kind;
    logic [1:0] pair0_index;
    logic [1:0] pair1_index;
    logic       pair0_force;
    logic [1:0] update_action;
    logic [1:0] update_column;
    logic       sum_clear;
    logic       root_value_valid;
    logic       root_value_norm;    // column norm, else |x0|^2
    logic       root_scaled_valid;
    logic       capture_first_zero;
    logic       capture_norm_zero;
    logic       capture_half;
    logic       vector_issue;
    logic       diagonal_write;
    logic       capture_valid;
    logic       norm_load;
  } step_type;

  typedef struct packed {
    operand_type operand;           // used one step early only
    step_type    step;
  } control_type;

  localparam logic [1:0] BYPASS_PAIR0 = 2'd1;
  localparam logic [1:0] BYPASS_PAIR1 = 2'd2;

  control_type decode;
  control_type control_early;
  step_type    control;
  logic [6:0]  decode_step;
  int          tau [3];           // decode_step relative to REFLECT[k]
  logic        sum_valid;
  logic [1:0]  sum_row;
  logic [1:0]  sum_column;
  logic [1:0]  sum_reflection;

  assign decode_step = step + 7'd2;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      tau[k] = int'(decode_step) - REFLECT[k];
    end
  end

  // Sums conj(x_i) * y_ij into the sum of column j, with x_i from column k. Two sums of one
  // column are two steps apart, and an element is read the step before its use.
  always_comb begin
    sum_valid = 1'b1;
    sum_row = 2'd3;
    sum_column = 2'd3;
    sum_reflection = 2'd0;
    case (decode_step)
      7'd7: {sum_row, sum_column} = {2'd1, 2'd1};
      7'd9: {sum_row, sum_column} = {2'd2, 2'd1};
      7'd10: {sum_row, sum_column} = {2'd1, 2'd2};
      7'd11: {sum_row, sum_column} = {2'd3, 2'd1};
      7'd12: {sum_row, sum_column} = {2'd2, 2'd2};
      7'd13: {sum_row, sum_column} = {2'd1, 2'd3};
      7'd15: {sum_row, sum_column} = {2'd3, 2'd2};
      7'd16: {sum_row, sum_column} = {2'd2, 2'd3};
      7'd19: {sum_row, sum_column} = {2'd3, 2'd3};
      7'(REFLECT[1] + 7): {sum_row, sum_column, sum_reflection} = {2'd2, 2'd2, 2'd1};
      7'(REFLECT[1] + 8): {sum_row, sum_column, sum_reflection} = {2'd2, 2'd3, 2'd1};
      7'(REFLECT[1] + 9): {sum_row, sum_column, sum_reflection} = {2'd3, 2'd2, 2'd1};
      7'(REFLECT[1] + 11): {sum_row, sum_column, sum_reflection} = {2'd3, 2'd3, 2'd1};
      7'(REFLECT[2] + 5): {sum_row, sum_column, sum_reflection} = {2'd3, 2'd3, 2'd2};
      default: sum_valid = 1'b0;
    endcase
    sum_valid = sum_valid && busy;
  end

  always_comb begin
    decode = '0;
    decode.operand.scale_column = 2'd1;
    decode.step.pair0_kind = KIND_UNIT;
    decode.step.update_column = 2'd1;
    decode.step.capture_valid = busy && decode_step >= 7'd3 && decode_step <= 7'd10;
    decode.step.norm_load = busy && decode_step >= 7'd3 && decode_step <= 7'd6;
    decode.operand.norm_from_work = busy && decode_step >= 7'd4 && decode_step <= 7'd7;
    decode.operand.norm_first_work = decode_step == 7'd4;

    if (sum_valid) begin
      decode.step.operation = OP_SUM;
      decode.operand.row_a = sum_row;
      decode.operand.column_a = sum_reflection;
      decode.step.row_b = sum_row;
      decode.step.column_b = sum_column;
      decode.step.update_action = ACTION_SUM;
      decode.step.update_column = sum_column;
    end

    if (busy) begin
      if (decode_step == 7'd3 || decode_step == 7'(REFLECT[1] + 3) || decode_step == 7'(REFLECT[2] + 3)) begin
        decode.step.sum_clear = 1'b1;
      end

      for (int k = 0; k < 3; k++) begin
        // NORMS AND INVERSES
        if (tau[k] == 0) begin
          decode.step.root_value_valid = 1'b1;
          decode.step.capture_first_zero = 1'b1;
        end
        if (tau[k] == 1) begin
          decode.step.root_value_valid = 1'b1;
          decode.step.root_value_norm = 1'b1;
          decode.step.capture_norm_zero = 1'b1;
        end
        if (tau[k] == 6) begin
          decode.step.operation = OP_PHASE;
          decode.operand.row_a = 2'(k);
          decode.operand.column_a = 2'(k);
          decode.step.pair_issue = 2'b01;
          decode.step.pair0_kind = KIND_PHASE;
        end
        if (tau[k] == 7) begin
          decode.step.capture_half = 1'b1;
        end
        if (tau[k] == 10) begin
          decode.step.operation = OP_VECTOR;
          decode.operand.row_a = 2'(k);
          decode.operand.column_a = 2'(k);
          decode.step.vector_issue = 1'b1;
        end
        if (tau[k] == 15) begin
          decode.step.root_scaled_valid = 1'b1;
        end
        if (tau[k] == 15) begin
          decode.step.diagonal_write = 1'b1;
          decode.step.reflection = 2'(k);
        end

        // INNER PRODUCTS
        if (tau[k] >= 14 && tau[k] <= 16 && k + tau[k] - 13 <= 3) begin
          decode.step.operation = OP_INNER;
          decode.step.row_b = 2'(k);
          decode.step.column_b = 2'(k + tau[k] - 13);
          decode.step.update_action = ACTION_INNER;
          decode.step.update_column = 2'(k + tau[k] - 13);
        end

        // WEIGHTS AND UNIT VECTOR
        if (tau[k] >= 20 && tau[k] <= 23) begin
          decode.step.operation = OP_SCALE;
          decode.operand.column_a = 2'(k);
          decode.step.pair0_force = norm_zero;
          decode.operand.result_bypass = tau[k] == 20;
          case (tau[k])
            20: begin
              decode.operand.scale_column = 2'(k + 1);
              decode.step.pair0_kind = KIND_WEIGHT;
              decode.step.pair0_index = 2'(k + 1);
              decode.operand.row_a = 2'(k + 1);
              decode.step.pair1_index = 2'(k + 1);
              decode.step.pair_issue = 2'b11;
            end
            21: begin
              decode.operand.scale_vector = 1'b1;
              decode.step.pair0_kind = KIND_UNIT;
              decode.step.pair0_index = 2'(k);
              decode.operand.row_a = 2'(k + 2);
              decode.step.pair1_index = 2'(k + 2);
              decode.step.pair_issue = {k + 2 <= 3, 1'b1};
            end
            22: begin
              decode.operand.scale_column = 2'(k + 2);
              decode.step.pair0_kind = KIND_WEIGHT;
              decode.step.pair0_index = 2'(k + 2);
              decode.operand.row_a = 2'(k + 3);
              decode.step.pair1_index = 2'(k + 3);
              decode.step.pair_issue = {k + 3 <= 3, k + 2 <= 3};
            end
            default: begin
              decode.operand.scale_column = 2'(k + 3);
              decode.step.pair0_kind = KIND_WEIGHT;
              decode.step.pair0_index = 2'(k + 3);
              decode.step.pair_issue = {1'b0, k + 3 <= 3};
            end
          endcase
          if (decode.step.pair_issue == 2'b00) begin
            decode.step.operation = OP_NONE;
          end
        end

        // COLUMN UPDATES
        // w and u that leave the scaling stage one step before their update take its bypass.
        if (tau[k] >= 24 && tau[k] - 24 < update_count(k)) begin
          decode.step.operation = OP_UPDATE;
          decode.step.reflection = 2'(k);
          decode.step.row_b = update_row(2'(k), 4'(tau[k] - 24));
          decode.step.column_b = update_column_of(2'(k), 4'(tau[k] - 24));
          decode.step.update_action = ACTION_UPDATE;
          decode.operand.weight_bypass = tau[k] == 24;
          if (tau[k] == 24 || tau[k] == 25 && int'(decode.step.row_b) == k + 2 || tau[k] == 26 && int'(decode.step.row_b) == k + 3) begin
            decode.operand.unit_bypass = BYPASS_PAIR1;
          end else if (tau[k] == 25 && int'(decode.step.row_b) == k) begin
            decode.operand.unit_bypass = BYPASS_PAIR0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      control_early <= '0;
      control <= '0;
    end else begin
      control_early <= decode;
      control <= control_early.step;
    end
  end

  // UPDATE ORDER
  // The next column's rows first, so the next norm starts early, then rows the next sums need.
  function automatic int update_count(input int k);
    case (k)
      0: return 12;
      1: return 6;
      default: return 2;
    endcase
  endfunction

  function automatic logic [1:0] update_row(input logic [1:0] k, input logic [3:0] slot);
    logic [1:0] rows [3][12];
    rows = '{'{2'd1, 2'd2, 2'd3, 2'd0, 2'd2, 2'd3, 2'd1, 2'd0, 2'd2, 2'd3, 2'd1, 2'd0},
             '{2'd2, 2'd3, 2'd1, 2'd3, 2'd2, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0},
             '{2'd3, 2'd2, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0}};
    return rows[k][slot];
  endfunction

  function automatic logic [1:0] update_column_of(input logic [1:0] k, input logic [3:0] slot);
    logic [1:0] columns [3][12];
    columns = '{'{2'd1, 2'd1, 2'd1, 2'd1, 2'd2, 2'd2, 2'd2, 2'd2, 2'd3, 2'd3, 2'd3, 2'd3},
                '{2'd2, 2'd2, 2'd2, 2'd3, 2'd3, 2'd3, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0},
                '{2'd3, 2'd3, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0}};
    return columns[k][slot];
  endfunction

  function automatic logic [3:0] entry_of(input logic [1:0] row, input logic [1:0] column);
    case (row)
      2'd0: return {2'd0, column};
      2'd1: return 4'd3 + 4'(column);
      2'd2: return 4'd5 + 4'(column);
      default: return 4'd9;
    endcase
  endfunction

  // CHANNEL READS
  logic        read_request;
  logic [7:0]  read_address;
  logic [63:0] read_data;

  assign read_request = busy && step < 7'd8;
  assign read_address = {subband, step[2:0]};
  assign read_data = buffer_select ? chbuf1_read_data : chbuf0_read_data;

  always_comb begin
    chbuf0_request = read_request && !buffer_select;
    chbuf1_request = read_request && buffer_select;
    chbuf0_address = chbuf0_request ? read_address : 8'd0;
    chbuf1_address = chbuf1_request ? read_address : 8'd0;
    buffer_release = 2'b00;
    if (busy && step == 7'd11 && subband == 5'd17) begin
      buffer_release[buffer_select] = 1'b1;
    end
  end

  // WORKING MATRIX
  // Read one step early through two ports, for the operands and for the next step.
  logic [35:0] work [4][4];
  logic [35:0] port_a;
  logic [35:0] port_b;
  logic [35:0] element_a;
  logic [35:0] element_b;
  logic [2:0]  capture_word;
  logic [35:0] updated;
  logic        write_valid;
  logic [1:0]  write_row;
  logic [1:0]  write_column;

  assign capture_word = 3'(step - 7'd3);
  assign port_a = work[control_early.operand.row_a][control_early.operand.column_a];
  assign port_b = work[control_early.step.row_b][control_early.step.column_b];

  always_ff @(posedge gated_clk) begin
    element_a <= port_a;
    element_b <= port_b;
  end

  always_ff @(posedge gated_clk) begin
    if (control.capture_valid) begin
      for (int h = 0; h < 2; h++) begin
        work[{capture_word[0], 1'(h)}][capture_word[2:1]] <= {{2{read_data[32 * h + 31]}},
                                                             read_data[32 * h + 16 +: 16],
                                                             {2{read_data[32 * h + 15]}},
                                                             read_data[32 * h +: 16]};
      end
    end
    if (write_valid) begin
      work[write_row][write_column] <= updated;
    end
  end

  // NORM
  // Rows of the first column reach the norm through the update's output register.
  logic [35:0] column_element;
  logic        norm_valid;
  logic        norm_first;
  logic [35:0] first_square;
  logic [37:0] norm_square;

  always_comb begin
    if (step == 7'd3) begin
      column_element = {{2{read_data[31]}}, read_data[31:16], {2{read_data[15]}}, read_data[15:0]};
    end else begin
      column_element = work[2'(step - 7'd3)][0];
    end
  end

  csi_qr_norm u_norm (
    .clk          (gated_clk),
    .rst          (rst),
    .element      (updated),
    .row_valid    (norm_valid),
    .row_first    (norm_first),
    .first_square (first_square),
    .norm_square  (norm_square)
  );

  // INVERSE SQUARE ROOTS
  logic [4:0]  norm_half;
  logic [1:0][4:0] vector_shift;   // h - 1, a copy for each part of v0
  logic [31:0] rest_scaled;
  logic [14:0] root_result;
  logic [14:0] root_result_next;
  logic [4:0]  root_result_half;
  logic [4:0]  root_result_half_next;
  logic [19:0] root_next;
  logic [19:0] denominator_scaled;

  csi_qr_rsqrt u_rsqrt (
    .clk              (gated_clk),
    .rst              (rst),
    .value_valid      (control.root_value_valid),
    .value            (control.root_value_norm ? {2'd0, norm_square} : {4'd0, first_square}),
    .scaled_valid     (control.root_scaled_valid),
    .scaled           (denominator_scaled),
    .scaled_half      (norm_half),
    .result           (root_result),
    .result_next      (root_result_next),
    .result_half      (root_result_half),
    .result_half_next (root_result_half_next),
    .root_next        (root_next)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      first_zero <= 1'b0;
      norm_zero <= 1'b0;
    end else begin
      if (control.capture_first_zero) begin
        first_zero <= first_square == 36'd0;
      end
      if (control.capture_norm_zero) begin
        norm_zero <= norm_square == 38'd0;
      end
    end
  end

  // Norm exponent h and the rows below x0, scaled by 4^(h - 1) for the denominator
  always_ff @(posedge gated_clk) begin
    if (control.capture_half) begin
      norm_half <= root_result_half;
      vector_shift <= {2{root_result_half - 5'd1}};
      rest_scaled <= 32'((40'(norm_square - 38'(first_square)) << {root_result_half - 5'd1, 1'b0}) >> 8);
    end
  end

  // MULTIPLIER OPERANDS
  // Registered in the step before the product. The phase, the root, 1/sqrt of the
  // denominator and fresh w and u come straight from the stage that registers them.
  logic [3:0][23:0]      multiplicand;
  logic [3:0][17:0]      multiplier;
  logic [3:0][23:0]      multiplicand_next;
  logic [3:0][17:0]      multiplier_next;
  logic [3:0][3:0][23:0] partial;
  logic [3:0][17:0]      scaled_narrow;
  logic [1:0][19:0]      scaled_wide;
  logic [2:0][39:0]      weight;
  logic [3:0][35:0]      unit;
  logic [37:0]           vector;
  logic [33:0]           diagonal;
  logic [2:0][79:0]      inner;
  logic [35:0]           phase;
  logic [39:0]           operand_weight;
  logic [35:0]           operand_unit;
  logic [79:0]           operand_inner;
  logic [4:0]            operand_shift;
  logic [1:0][23:0]      operand_scaled;
  logic [17:0]           operand_result;

  always_comb begin
    phase = first_zero ? {18'd0, 18'd32768} : {scaled_narrow[1], scaled_narrow[0]};
    operand_inner = inner[control_early.operand.scale_column - 2'd1];
    operand_result = control_early.operand.result_bypass ? 18'(root_result_next) : 18'(root_result);
    operand_shift = 5'd19 - (control_early.operand.result_bypass ? root_result_half_next : root_result_half);
    // rnd(s, 15 - h) for h of 0 to 19: x = floor(s 2^(h - 14)), then (x + 1) / 2
    for (int c = 0; c < 2; c++) begin
      logic signed [44:0] widened;
      logic signed [24:0] halves;
      widened = {operand_inner[40 * c +: 40], 5'd0};
      halves = 25'(widened >>> operand_shift);
      operand_scaled[c] = 24'((halves + 25'sd1) >>> 1);
    end
    if (control_early.operand.weight_bypass) begin
      operand_weight = norm_zero ? 40'd0 : {scaled_wide[1], scaled_wide[0]};
    end else begin
      operand_weight = weight[control_early.step.column_b - 2'd1];
    end
    case (control_early.operand.unit_bypass)
      BYPASS_PAIR0: operand_unit = {scaled_narrow[1], scaled_narrow[0]};
      BYPASS_PAIR1: operand_unit = {scaled_narrow[3], scaled_narrow[2]};
      default: operand_unit = unit[control_early.step.row_b];
    endcase
  end

  always_comb begin
    multiplicand_next = '0;
    multiplier_next = '0;
    case (control_early.step.operation)
      OP_SUM, OP_INNER: begin
        if (control_early.step.operation == OP_INNER) begin
          multiplicand_next[0] = 24'($signed(vector[18:0]));
          multiplicand_next[1] = 24'($signed(vector[37:19]));
        end else begin
          multiplicand_next[0] = 24'($signed(port_a[17:0]));
          multiplicand_next[1] = 24'($signed(port_a[35:18]));
        end
        multiplicand_next[2] = multiplicand_next[0];
        multiplicand_next[3] = multiplicand_next[1];
        multiplier_next[0] = port_b[17:0];
        multiplier_next[1] = port_b[35:18];
        multiplier_next[2] = port_b[35:18];
        multiplier_next[3] = port_b[17:0];
      end
      OP_PHASE: begin
        multiplicand_next[0] = 24'(root_result_next);
        multiplicand_next[1] = 24'(root_result_next);
        multiplier_next[0] = port_a[17:0];
        multiplier_next[1] = port_a[35:18];
      end
      OP_VECTOR: begin
        multiplicand_next[0] = 24'(root_next);
        multiplicand_next[1] = 24'(root_next);
        multiplier_next[0] = phase[17:0];
        multiplier_next[1] = phase[35:18];
      end
      OP_SCALE: begin
        if (control_early.operand.scale_vector) begin
          multiplicand_next[0] = 24'($signed(vector[18:0]));
          multiplicand_next[1] = 24'($signed(vector[37:19]));
        end else begin
          multiplicand_next[0] = operand_scaled[0];
          multiplicand_next[1] = operand_scaled[1];
        end
        multiplicand_next[2] = 24'($signed(port_a[17:0]));
        multiplicand_next[3] = 24'($signed(port_a[35:18]));
        for (int m = 0; m < 4; m++) begin
          multiplier_next[m] = operand_result;
        end
      end
      OP_UPDATE: begin
        multiplicand_next[0] = 24'($signed(operand_weight[19:0]));
        multiplicand_next[1] = 24'($signed(operand_weight[39:20]));
        multiplicand_next[2] = multiplicand_next[0];
        multiplicand_next[3] = multiplicand_next[1];
        multiplier_next[0] = operand_unit[17:0];
        multiplier_next[1] = operand_unit[35:18];
        multiplier_next[2] = operand_unit[35:18];
        multiplier_next[3] = operand_unit[17:0];
      end
      default: ;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    multiplicand <= multiplicand_next;
    multiplier <= multiplier_next;
  end

  csi_qr_multiplier u_multiplier (
    .clk          (gated_clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .partial      (partial)
  );

  // REFLECTION VECTOR AND SCALING
  csi_qr_reflect u_reflect (
    .clk                (gated_clk),
    .rst                (rst),
    .partial            (partial),
    .vector_issue       (control.vector_issue),
    .first_element      (element_a),
    .rest_scaled        (rest_scaled),
    .vector_shift       (vector_shift),
    .pair_issue         (control.pair_issue),
    .pair0_kind         (control.pair0_kind),
    .pair0_index        (control.pair0_index),
    .pair0_force        (control.pair0_force),
    .pair1_index        (control.pair1_index),
    .scale_shift        (5'd19 - root_result_half),  // u; w is rounded at 2^19
    .scaled_narrow      (scaled_narrow),
    .scaled_wide        (scaled_wide),
    .weight             (weight),
    .unit               (unit),
    .vector             (vector),
    .diagonal           (diagonal),
    .denominator_scaled (denominator_scaled)
  );

  // INNER PRODUCTS AND UPDATE
  csi_qr_update u_update (
    .clk           (gated_clk),
    .rst           (rst),
    .partial       (partial),
    .clear         (control.sum_clear),
    .issue_action  (control.update_action),
    .issue_column  (control.update_column),
    .issue_element (element_b),
    .load          (control.norm_load),
    .load_element  (column_element),
    .inner         (inner),
    .updated       (updated)
  );

  // UPDATE WRITE-BACK
  // Three cycles after its issue an updated element goes to the matrix, the next norm and R.
  logic [2:0]       track_valid;
  logic [2:0][1:0]  track_row;
  logic [2:0][1:0]  track_column;
  logic [2:0][1:0]  track_reflection;

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid <= 3'b000;
    end else begin
      track_valid <= {track_valid[1:0], control.operation == OP_UPDATE};
    end
  end

  always_ff @(posedge clk) begin
    track_row <= {track_row[1:0], control.row_b};
    track_column <= {track_column[1:0], control.column_b};
    track_reflection <= {track_reflection[1:0], control.reflection};
  end

  // NORM ROWS
  // The row flags are registered from the stage before, since each gates the whole running sum. A row of
  // column k + 1 below row k goes to the next norm, except after the last reflection.
  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= control_early.operand.norm_from_work
                    || track_valid[1] && track_column[1] == track_reflection[1] + 2'd1
                       && track_row[1] > track_reflection[1] && track_reflection[1] != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    norm_first <= control_early.operand.norm_from_work ? control_early.operand.norm_first_work
                                                       : track_row[1] == track_column[1];
  end

  assign write_valid = track_valid[2];
  assign write_row = track_row[2];
  assign write_column = track_column[2];

  // R WRITES
  logic        r_write;
  logic [3:0]  r_entry;
  logic [33:0] r_data;
  logic [7:0]  r_address;
  logic [3:0]  subband_pair;

  always_comb begin
    r_write = 1'b0;
    r_entry = 4'd0;
    r_data = 34'd0;
    if (control.diagonal_write) begin
      r_write = 1'b1;
      r_entry = entry_of(control.reflection, control.reflection);
      r_data = norm_zero ? 34'd0 : diagonal;
    end else if (write_valid && (write_row == track_reflection[2] || write_row == 2'd3 && track_reflection[2] == 2'd2)) begin
      r_write = 1'b1;
      r_entry = entry_of(write_row, write_column);
      r_data = {saturate17(updated[35:18]), saturate17(updated[17:0])};
    end
  end

  assign subband_pair = subband[4:1];
  assign r_address = {parity, 7'({subband_pair, 3'd0}) + 7'({subband_pair, 1'b0}) + 7'(r_entry)};

  always_comb begin
    rbuf0_request = r_write && !subband[0];
    rbuf0_write = rbuf0_request;
    rbuf0_address = rbuf0_request ? r_address : 8'd0;
    rbuf0_write_data = rbuf0_request ? r_data : 34'd0;
    rbuf1_request = r_write && subband[0];
    rbuf1_write = rbuf1_request;
    rbuf1_address = rbuf1_request ? r_address : 8'd0;
    rbuf1_write_data = rbuf1_request ? r_data : 34'd0;
  end

  function automatic logic [16:0] saturate17(input logic [17:0] value);
    if (value[17] != value[16]) begin
      return value[17] ? 17'h10000 : 17'h0FFFF;
    end
    return value[16:0];
  endfunction

  // LATENCY BOUND
  // Every R entry of a subband must be written within BOUND cycles of its first channel read.
  logic [6:0] latency;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency <= 7'd0;
    end else if (start) begin
      latency <= 7'd0;
    end else if (busy && latency != 7'h7F) begin
      latency <= latency + 7'd1;
    end
  end

  latency_bound : assert property (@(posedge clk) disable iff (rst) r_write |-> int'(latency) < BOUND)
    else $error("csi_qr: R entry written %0d cycles after the first channel read", latency);

endmodule
