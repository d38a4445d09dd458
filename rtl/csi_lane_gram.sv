// Gram entries of one chain from the turned entries of the subband's M and adjugate.
module csi_lane_gram (
  input  logic                clk,
  input  logic                rst,
  input  logic                issue,
  input  logic [4:0]          step,
  input  logic [2:0]          beam,
  input  logic                phase,
  input  logic [63:0]         gram_diagonal,
  input  logic [203:0]        gram_upper,
  input  logic [63:0]         adjugate_diagonal,
  input  logic [203:0]        adjugate_upper,
  output logic signed [21:0]  g11,
  output logic signed [21:0]  g33,
  output logic signed [21:0]  g44,
  output logic signed [21:0]  g13_real,
  output logic signed [21:0]  g13_imag,
  output logic signed [21:0]  g14_real,
  output logic signed [21:0]  g14_imag,
  output logic signed [21:0]  complement
);

  // SCHEDULE
  // issue, step, beam and phase describe the next cycle's step, which is decoded a cycle early.
  // One term a step, which its sums hold five cycles after the step. Off-diagonal entries count
  // twice (for (i,k) and (k,i)), so their terms are doubled. Entry order (0,1) (0,2) (0,3) (1,2)
  // (1,3) (2,3).
  //   0, 1      M00 + M11, M22 + M33
  //   2-7       real parts of the turned entries of M
  //   8         M11 + M22, doubled (G14 takes M00 - M11 - M22 + M33)
  //   9-14      imaginary parts of the turned entries of M
  //   15, 16    A00 + A11, A22 + A33 of the adjugate
  //   17-22     real parts of the turned adjugate entries
  // A sum starts from zero at its group's first step (0, 9 or 15).
  localparam int SUMS = 8;

  // Per sum (G11 G33 G44 G13r G13i G14r G14i complement): the steps it takes and subtracts
  localparam logic [23:0] TAKES [SUMS] = '{24'h0000ff, 24'h0000ff, 24'h0000ff, 24'h000087,
                                            24'h003c00, 24'h000133, 24'h006600, 24'h7f8000};
  localparam logic [23:0] NEGATES [SUMS] = '{24'h000000, 24'h000078, 24'h0000cc, 24'h000082,
                                              24'h003c00, 24'h000120, 24'h000600, 24'h660000};
  localparam logic [23:0] STARTS [SUMS] = '{24'h000001, 24'h000001, 24'h000001, 24'h000001,
                                             24'h000200, 24'h000001, 24'h000200, 24'h008000};

  // DECODE
  localparam int SOURCES = 17;
  logic                diagonal;
  logic                doubled;
  logic [2:0]          entry;
  logic                imaginary;
  logic [SOURCES-1:0]  source;
  logic [2:0]          double_phase;
  logic [2:0]          turn;

  always_comb begin
    diagonal = 1'b0;
    doubled = 1'b1;
    imaginary = 1'b0;
    entry = 3'd0;
    if (step < 5'd2) begin
      diagonal = 1'b1;
      doubled = 1'b0;
    end else if (step < 5'd8) begin
      entry = 3'(step - 5'd2);
    end else if (step == 5'd8) begin
      diagonal = 1'b1;
    end else if (step < 5'd15) begin
      imaginary = 1'b1;
      entry = 3'(step - 5'd9);
    end else if (step < 5'd17) begin
      diagonal = 1'b1;
      doubled = 1'b0;
    end else begin
      entry = 3'(step - 5'd17);
    end
  end

  // Sources: 0-4 diagonal pairs, 5-10 entries of M, 11-16 entries of the adjugate
  always_comb begin
    source = '0;
    case (step)
      5'd0:    source[0] = 1'b1;
      5'd1:    source[1] = 1'b1;
      5'd8:    source[2] = 1'b1;
      5'd15:   source[3] = 1'b1;
      5'd16:   source[4] = 1'b1;
      5'd2,
      5'd3,
      5'd4,
      5'd5,
      5'd6,
      5'd7,
      5'd9,
      5'd10,
      5'd11,
      5'd12,
      5'd13,
      5'd14:   source[5 + int'(entry)] = 1'b1;
      default: source[11 + int'(entry)] = 1'b1;
    endcase
  end

  // Entry (i,k) turns by t_k - t_i with t = [0, beam, 2 phase, 2 phase + beam]. The imaginary
  // part of a value turned by t is the real part of the value turned by t - 2, rounding included.
  assign double_phase = {1'b0, phase, 1'b0};

  always_comb begin
    case (entry)
      3'd0:    turn = beam;
      3'd1:    turn = double_phase;
      3'd2:    turn = double_phase + beam;
      3'd3:    turn = double_phase - beam;
      3'd4:    turn = double_phase;
      default: turn = beam;
    endcase
    if (imaginary) begin
      turn = turn - 3'd2;
    end
    if (diagonal) begin
      turn = 3'd7;
    end
  end

  // Real part after the turn, before K: re, re - im, -im, -re - im, -re, -re + im, im, re + im.
  // Diagonal pairs take turn 7 (re + im) and skip K. For -re - im the missing one goes into K.
  logic                select_valid;
  logic [SOURCES-1:0]  select_source;
  logic                select_real_used;
  logic                select_real_negative;
  logic                select_imag_used;
  logic                select_imag_negative;
  logic                select_odd;
  logic                select_doubled;
  logic [4:0]          select_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    select_source <= source;
    select_real_used <= turn != 3'd2 && turn != 3'd6;
    select_real_negative <= turn == 3'd3 || turn == 3'd4 || turn == 3'd5;
    select_imag_used <= turn != 3'd0 && turn != 3'd4;
    select_imag_negative <= turn == 3'd1 || turn == 3'd2 || turn == 3'd3;
    select_odd <= turn[0] && !diagonal;
    select_doubled <= doubled;
    select_step <= step;
  end

  // SOURCE
  // Diagonal pairs sit in the real and imaginary places. The chosen entry is registered before
  // any arithmetic, since the base comes from far away.
  logic [33:0]         sources [SOURCES];
  logic [33:0]         selected;
  logic                entry_valid;
  logic [33:0]         entry_value;
  logic                entry_real_used;
  logic                entry_real_negative;
  logic                entry_imag_used;
  logic                entry_imag_negative;
  logic                entry_odd;
  logic                entry_doubled;
  logic [4:0]          entry_step;

  assign sources[0] = {1'b0, gram_diagonal[31:16], 1'b0, gram_diagonal[15:0]};
  assign sources[1] = {1'b0, gram_diagonal[63:48], 1'b0, gram_diagonal[47:32]};
  assign sources[2] = {1'b0, gram_diagonal[47:32], 1'b0, gram_diagonal[31:16]};
  assign sources[3] = {1'b0, adjugate_diagonal[31:16], 1'b0, adjugate_diagonal[15:0]};
  assign sources[4] = {1'b0, adjugate_diagonal[63:48], 1'b0, adjugate_diagonal[47:32]};

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      sources[5 + index] = gram_upper[34 * index +: 34];
      sources[11 + index] = adjugate_upper[34 * index +: 34];
    end
    selected = '0;
    for (int index = 0; index < SOURCES; index++) begin
      selected = selected | (sources[index] & {34{select_source[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_value <= selected;
    entry_real_used <= select_real_used;
    entry_real_negative <= select_real_negative;
    entry_imag_used <= select_imag_used;
    entry_imag_negative <= select_imag_negative;
    entry_odd <= select_odd;
    entry_doubled <= select_doubled;
    entry_step <= select_step;
  end

  // PRE-ADD
  logic [18:0]         real_operand;
  logic [18:0]         imag_operand;

  assign real_operand = entry_real_used
      ? 19'(signed'(entry_value[16:0])) ^ {19{entry_real_negative}} : 19'd0;
  assign imag_operand = entry_imag_used
      ? 19'(signed'(entry_value[33:17])) ^ {19{entry_imag_negative}} : 19'd0;

  logic              x_valid;
  logic signed [18:0] x;
  logic              x_odd;
  logic              x_extra;
  logic              x_doubled;
  logic [4:0]        x_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    x <= real_operand + imag_operand + 19'(entry_real_negative || entry_imag_negative);
    x_odd <= entry_odd;
    x_extra <= entry_real_negative && entry_imag_negative;
    x_doubled <= entry_doubled;
    x_step <= entry_step;
  end

  // ODD TURNS
  // (x + extra) K rounded by 15 bits, with K = 23170 = 5 (2^12 + 2^9) + 2^7 + 2, in two steps:
  // 5x and the carry out of the fifteen bits that the rounding drops, then the bits above them.
  logic signed [20:0] five;
  logic [5:0]         five_low;
  logic [17:0]        low;
  logic               low_valid;
  logic signed [20:0] low_five;
  logic signed [18:0] low_x;
  logic [2:0]         low_carry;
  logic               low_odd;
  logic               low_extra;
  logic               low_doubled;
  logic [4:0]         low_step;

  assign five = 21'(x) + (21'(x) <<< 2);
  assign five_low = x[5:0] + {x[3:0], 2'b00};
  assign low = 18'({five_low[2:0], 12'd0}) + 18'({five_low, 9'd0}) + 18'({x[7:0], 7'd0})
      + 18'({x[13:0], 1'b0}) + (x_extra ? 18'd6786 : 18'd16384);

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_five <= five;
    low_x <= x;
    low_carry <= 3'(low >> 15);
    low_odd <= x_odd;
    low_extra <= x_extra;
    low_doubled <= x_doubled;
    low_step <= x_step;
  end

  logic signed [17:0] rotated;
  logic signed [18:0] value;
  logic signed [18:0] term;
  logic [SUMS-1:0]    term_add;
  logic [SUMS-1:0]    term_negate;
  logic [SUMS-1:0]    term_start;

  assign rotated = 18'(low_five >>> 3) + 18'(low_five >>> 6) + 18'(low_x >>> 8)
      + 18'(low_x >>> 14) + 18'(low_carry) + 18'(low_extra);
  assign value = low_odd ? 19'(rotated) : low_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_add <= '0;
      term_start <= '0;
    end else begin
      for (int sum = 0; sum < SUMS; sum++) begin
        term_add[sum] <= low_valid && TAKES[sum][low_step];
        term_start[sum] <= low_valid && STARTS[sum][low_step];
      end
    end
  end

  always_ff @(posedge clk) begin
    term <= low_doubled ? value <<< 1 : value;
    for (int sum = 0; sum < SUMS; sum++) begin
      term_negate[sum] <= NEGATES[sum][low_step];
    end
  end

  // SUMS
  // Subtraction as the inverted term plus one, so one carry chain serves both
  logic signed [21:0] sums [SUMS];
  logic signed [21:0] base [SUMS];
  logic signed [21:0] addend [SUMS];

  always_comb begin
    for (int sum = 0; sum < SUMS; sum++) begin
      base[sum] = term_start[sum] ? 22'sd0 : sums[sum];
      addend[sum] = term_add[sum] ? 22'(term) ^ {22{term_negate[sum]}} : 22'sd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int sum = 0; sum < SUMS; sum++) begin
      sums[sum] <= base[sum] + addend[sum] + 22'(term_add[sum] && term_negate[sum]);
    end
  end

  assign g11 = sums[0];
  assign g33 = sums[1];
  assign g44 = sums[2];
  assign g13_real = sums[3];
  assign g13_imag = sums[4];
  assign g14_real = sums[5];
  assign g14_imag = sums[6];
  assign complement = sums[7];

endmodule
