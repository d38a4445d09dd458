// Inner products v^H y of the QR and the column update y - w * u, on one adder tree.
module csi_qr_update (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0][3:0][23:0] partial,
  input  logic                  clear,          // sums restart at the rounding constant
  input  logic [1:0]            issue_action,   // with the products in the multipliers
  input  logic [1:0]            issue_column,   // 1 to 3
  input  logic [35:0]           issue_element,  // y of an update
  input  logic                  load,           // a row of the first column passes through
  input  logic [35:0]           load_element,
  output logic [2:0][47:0]      inner,          // rnd(v^H y, 15) per column, imaginary at 47:24
  output logic [35:0]           updated         // sat(y - rnd(w * u, 15)), imaginary at 35:18
);

  localparam logic [1:0] ACTION_NONE = 2'd0;
  localparam logic [1:0] ACTION_SUM = 2'd1;     // add conj(x) * y to the column sum
  localparam logic [1:0] ACTION_INNER = 2'd2;   // column sum plus conj(v0) * y, rounded
  localparam logic [1:0] ACTION_UPDATE = 2'd3;

  logic signed [41:0] piece [4][4];
  logic signed [41:0] column_sum [3][2];
  logic [1:0]         first_action;
  logic [1:0]         first_column;
  logic [35:0]        first_element;
  logic [1:0]         second_action;
  logic [1:0]         second_column;
  logic signed [41:0] base [2];
  logic signed [41:0] group [2][3];
  logic signed [41:0] total [2];
  logic signed [26:0] total_rounded [2];
  logic               negate;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int c = 0; c < 4; c++) begin
        piece[m][c] = 42'($signed(partial[m][c])) <<< (6 * c);
      end
    end
  end

  // FIRST STAGE
  // Sums: real = S + m0 + m1, imaginary = S + m2 - m3.
  // Update: real = Y - m0 + m1, imaginary = Y - m2 - m3, with Y = y * 2^15 + 2^14 - 1.
  assign negate = first_action == ACTION_UPDATE;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (negate) begin
        base[c] = (42'($signed(first_element[18 * c +: 18])) <<< 15) | 42'sh3FFF;
      end else begin
        case (first_column)
          2'd1: base[c] = column_sum[0][c];
          2'd2: base[c] = column_sum[1][c];
          default: base[c] = column_sum[2][c];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (negate) begin
      group[0][0] <= base[0] - piece[0][0] - piece[0][1];
      group[0][1] <= piece[1][0] - piece[0][2] - piece[0][3];
      group[1][0] <= base[1] - piece[2][0] - piece[2][1];
      group[1][1] <= -piece[3][0] - piece[2][2] - piece[2][3];
    end else begin
      group[0][0] <= base[0] + piece[0][0] + piece[0][1];
      group[0][1] <= piece[1][0] + piece[0][2] + piece[0][3];
      group[1][0] <= base[1] + piece[2][0] + piece[2][1];
      group[1][1] <= piece[2][2] + piece[2][3] - piece[3][0];
    end
    group[0][2] <= piece[1][1] + piece[1][2] + piece[1][3];
    group[1][2] <= -piece[3][1] - piece[3][2] - piece[3][3];
  end

  // SECOND STAGE
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      total[c] = group[c][0] + group[c][1] + group[c][2];
      total_rounded[c] = 27'(total[c] >>> 15);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int j = 0; j < 3; j++) begin
        for (int c = 0; c < 2; c++) begin
          column_sum[j][c] <= 42'sh4000;
        end
      end
    end else if (second_action == ACTION_SUM) begin
      for (int c = 0; c < 2; c++) begin
        column_sum[second_column - 2'd1][c] <= total[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_action == ACTION_INNER) begin
      for (int c = 0; c < 2; c++) begin
        inner[second_column - 2'd1][24 * c +: 24] <= 24'(total_rounded[c]);
      end
    end
  end

  // The first column's rows take this register on their way to the norm, when no update runs.
  always_ff @(posedge clk) begin
    if (second_action == ACTION_UPDATE) begin
      for (int c = 0; c < 2; c++) begin
        updated[18 * c +: 18] <= saturate18(total_rounded[c]);
      end
    end else if (load) begin
      updated <= load_element;
    end
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    first_element <= issue_element;
    first_column <= issue_column;
    second_column <= first_column;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_action <= ACTION_NONE;
      second_action <= ACTION_NONE;
    end else begin
      first_action <= issue_action;
      second_action <= first_action;
    end
  end

  function automatic logic [17:0] saturate18(input logic signed [26:0] value);
    if (value > 27'sd131071) begin
      return 18'h1FFFF;
    end else if (value < -27'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

endmodule
