// Inner products v^H y of the QR and the column update y - w * u, on one adder tree.
module csi_qr_update (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0][3:0][23:0] partial,
  input  logic                  clear,          // sums restart at zero
  input  logic [1:0]            issue_action,   // with the products in the multipliers
  input  logic [1:0]            issue_column,   // 1 to 3
  input  logic [35:0]           issue_element,  // y of an update
  input  logic                  load,           // a row of the first column passes through
  input  logic [35:0]           load_element,
  output logic [2:0][79:0]      inner,          // v^H y per column, exact, imaginary at 79:40
  output logic [35:0]           updated         // sat(y - rnd(w * u, 15)), imaginary at 35:18
);

  localparam logic [1:0] ACTION_NONE = 2'd0;
  localparam logic [1:0] ACTION_SUM = 2'd1;     // add conj(x) * y to the column sum
  localparam logic [1:0] ACTION_INNER = 2'd2;   // column sum plus conj(v0) * y
  localparam logic [1:0] ACTION_UPDATE = 2'd3;

  logic signed [41:0] piece [4][4];
  logic signed [41:0] column_sum [3][2];
  logic [1:0]         first_action;
  logic [1:0]         first_column;
  logic [35:0]        first_element;
  logic [1:0]         second_action;
  logic [1:0]         second_column;
  logic signed [41:0] base [2];
  logic signed [41:0] total [2];
  logic signed [26:0] total_rounded [2];
  logic               negate;         // decoded with the issue
  logic [2:0]         first_select;   // column sum of the first stage, one-hot

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int c = 0; c < 4; c++) begin
        piece[m][c] = 42'($signed(partial[m][c])) <<< (6 * c);
      end
    end
  end

  // FIRST STAGE
  // Nine terms per component, reduced to a sum word and a carry word.
  //   sums:   real = S + m0 + m1, imaginary = S + m2 - m3
  //   update: real = Y - m0 + m1, imaginary = Y - m2 - m3, with Y = y * 2^15 + 2^14 - 1
  // A negated piece enters as its complement. The ones that the complements owe go into
  // constant low bits of Y, or into the empty low bits of a piece shifted left.
  logic [1:0][8:0][41:0] term;
  logic [1:0][83:0]      reduced;
  logic [41:0]           reduced_sum [2];
  logic [41:0]           reduced_carry [2];
  logic [41:0]           invert;

  assign invert = {42{negate}};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (negate) begin
        base[c] = (42'($signed(first_element[18 * c +: 18])) <<< 15) | (c == 0 ? 42'sh4003 : 42'sh4007);
      end else begin
        base[c] = (column_sum[0][c] & {42{first_select[0]}})
                | (column_sum[1][c] & {42{first_select[1]}})
                | (column_sum[2][c] & {42{first_select[2]}});
      end
    end
  end

  always_comb begin
    term[0][0] = base[0];
    term[1][0] = base[1];
    for (int p = 0; p < 4; p++) begin
      term[0][1 + p] = piece[0][p] ^ invert;
      term[0][5 + p] = piece[1][p];
      term[1][1 + p] = piece[2][p] ^ invert;
      term[1][5 + p] = ~piece[3][p];
    end
    term[1][2] = term[1][2] | {39'd0, !negate, 2'd0};
    for (int c = 0; c < 2; c++) begin
      reduced[c] = reduce9(term[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      reduced_sum[c] <= reduced[c][83:42];
      reduced_carry[c] <= reduced[c][41:0];
    end
  end

  // SECOND STAGE
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      total[c] = $signed(reduced_sum[c] + reduced_carry[c]);
      total_rounded[c] = 27'(total[c] >>> 15);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int j = 0; j < 3; j++) begin
        for (int c = 0; c < 2; c++) begin
          column_sum[j][c] <= 42'sh0;
        end
      end
    end else if (second_action == ACTION_SUM) begin
      for (int c = 0; c < 2; c++) begin
        column_sum[second_column - 2'd1][c] <= total[c];
      end
    end
  end

  // Inner products are kept exact, since |v^H y| <= |v| |y| < 2^19.5 * 2^18.5
  always_ff @(posedge clk) begin
    if (second_action == ACTION_INNER) begin
      for (int c = 0; c < 2; c++) begin
        inner[second_column - 2'd1][40 * c +: 40] <= 40'(total[c]);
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
    first_select <= {issue_column == 2'd3 || issue_column == 2'd0, issue_column == 2'd2, issue_column == 2'd1};
    second_column <= first_column;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_action <= ACTION_NONE;
      second_action <= ACTION_NONE;
      negate <= 1'b0;
    end else begin
      first_action <= issue_action;
      negate <= issue_action == ACTION_UPDATE;
      second_action <= first_action;
    end
  end

  // Carry-save reduction of nine words to a sum word and a carry word
  function automatic logic [83:0] reduce9(input logic [8:0][41:0] value);
    logic [5:0][83:0] level;
    level[0] = compress(value[0], value[1], value[2]);
    level[1] = compress(value[3], value[4], value[5]);
    level[2] = compress(value[6], value[7], value[8]);
    level[3] = compress(level[0][83:42], level[0][41:0], level[1][83:42]);
    level[4] = compress(level[1][41:0], level[2][83:42], level[2][41:0]);
    level[5] = compress(level[3][83:42], level[3][41:0], level[4][83:42]);
    return compress(level[5][83:42], level[5][41:0], level[4][41:0]);
  endfunction

  function automatic logic [83:0] compress(input logic [41:0] a, input logic [41:0] b, input logic [41:0] c);
    logic [40:0] majority;
    majority = (a[40:0] & b[40:0]) | (a[40:0] & c[40:0]) | (b[40:0] & c[40:0]);
    return {a ^ b ^ c, majority, 1'b0};
  endfunction

  function automatic logic [17:0] saturate18(input logic signed [26:0] value);
    if (value > 27'sd131071) begin
      return 18'h1FFFF;
    end else if (value < -27'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

endmodule
