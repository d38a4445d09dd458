// Gram entries of one chain from the turned entries of the subband's M and adjugate.
module csi_lane_gram (
  input  logic                clk,
  input  logic                rst,
  input  logic                issue,
  input  logic [4:0]          next_step,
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
  // issue, beam and phase describe this cycle's step, whose entry is read from the base in the
  // same cycle; the step itself is held one-hot (slot), decoded from the lane's next step. One
  // term a step, which its sums hold eight cycles after the step. Off-diagonal entries count
  // twice (for (i,k) and (k,i)), so their terms are doubled. Entry order (0,1) (0,2) (0,3) (1,2)
  // (1,3) (2,3).
  //   0, 1      M00 + M11, M22 + M33
  //   2-7       real parts of the turned entries of M
  //   8         M11 + M22, doubled (G14 takes M00 - M11 - M22 + M33)
  //   9-14      imaginary parts of the turned entries of M
  //   15, 16    A00 + A11, A22 + A33 of the adjugate
  //   17-22     real parts of the turned adjugate entries
  localparam int SUMS = 8;

  // Per sum (G11 G33 G44 G13r G13i G14r G14i complement): the steps it adds and subtracts
  localparam logic [23:0] ADDS [SUMS] = '{24'h0000ff, 24'h000087, 24'h000033, 24'h000005,
                                          24'h000000, 24'h000013, 24'h006000, 24'h198000};
  localparam logic [23:0] SUBTRACTS [SUMS] = '{24'h000000, 24'h000078, 24'h0000cc, 24'h000082,
                                               24'h003c00, 24'h000120, 24'h000600, 24'h660000};

  // A sum is cleared by a slot whose term lands after the pivot unit's last read of it and
  // before the next chain's first term: G11 by slot 21, G33 by 22, G44 by 20, G13r by 19, G13i
  // by 17, G14r by the empty slot 23, G14i by 8 and the complement by 14 of the next chain. The
  // first six are also cleared by every empty slot, which readies them for the first chain after
  // an idle time. The clear acts after the adder.
  localparam logic [23:0] CLEARS [SUMS] = '{24'h200000, 24'h400000, 24'h100000, 24'h080000,
                                            24'h020000, 24'h000000, 24'h000100, 24'h004000};
  localparam logic [SUMS-1:0] CLEARED_WHEN_EMPTY = 8'b0011_1111;

  // DECODE
  localparam int SOURCES = 17;
  localparam int SLOTS = 24;
  logic [SLOTS-1:0]    slot;
  logic                doubled;
  logic [SOURCES-1:0]  source;
  logic [2:0]          double_phase;
  logic [2:0]          turn;

  function automatic logic [4:0] onehot_index(input logic [SLOTS-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < SLOTS; bit_index++) begin
      if (onehot[bit_index]) begin
        index = index | 5'(bit_index);
      end
    end
    return index;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= SLOTS'(1);
    end else begin
      slot <= SLOTS'(1) << next_step;
    end
  end

  // Sources: 0-4 diagonal pairs, 5-10 entries of M, 11-16 entries of the adjugate
  always_comb begin
    doubled = !(slot[0] || slot[1] || slot[15] || slot[16]);
    source[0] = slot[0];
    source[1] = slot[1];
    source[2] = slot[8];
    source[3] = slot[15];
    source[4] = slot[16];
    for (int index = 0; index < 6; index++) begin
      source[5 + index] = slot[2 + index] || slot[9 + index];
      source[11 + index] = slot[17 + index];
    end
  end

  // Entry (i,k) turns by t_k - t_i with t = [0, beam, 2 phase, 2 phase + beam]; entries 0 and 5
  // turn by beam. The imaginary part of a value turned by t is the real part of the value turned
  // by t - 2, rounding included. The turn is decoded a cycle ahead, for the slot after this one.
  // After step 23, when beam and phase change, and while idle (step 23, or 0 after a reset) that
  // is step 0 or 1, a diagonal pair, whose turn needs neither.
  logic [SLOTS-1:0]    ahead;
  logic                ahead_diagonal;
  logic                ahead_imaginary;
  logic [4:1]          ahead_entry;

  assign ahead = {slot[SLOTS-2:0], slot[SLOTS-1]};
  assign double_phase = {1'b0, phase, 1'b0};

  always_comb begin
    ahead_diagonal = ahead[0] || ahead[1] || ahead[8] || ahead[15] || ahead[16];
    ahead_imaginary = |ahead[14:9];
    for (int index = 1; index < 5; index++) begin
      ahead_entry[index] = ahead[2 + index] || ahead[9 + index] || ahead[17 + index];
    end
    turn = beam;
    if (ahead_entry[1] || ahead_entry[4]) begin
      turn = double_phase;
    end
    if (ahead_entry[2]) begin
      turn = double_phase + beam;
    end
    if (ahead_entry[3]) begin
      turn = double_phase - beam;
    end
    if (ahead_imaginary) begin
      turn = turn - 3'd2;
    end
    if (ahead_diagonal) begin
      turn = 3'd7;
    end
  end

  logic                real_used;
  logic                real_negative;
  logic                imag_used;
  logic                imag_negative;
  logic                turn_odd;

  always_ff @(posedge clk) begin
    real_used <= turn != 3'd2 && turn != 3'd6;
    real_negative <= turn == 3'd3 || turn == 3'd4 || turn == 3'd5;
    imag_used <= turn != 3'd0 && turn != 3'd4;
    imag_negative <= turn == 3'd1 || turn == 3'd2 || turn == 3'd3;
    turn_odd <= turn[0] && !ahead_diagonal;
  end

  // ENTRY
  // Real part after the turn, before K: re, re - im, -im, -re - im, -re, -re + im, im, re + im.
  // Diagonal pairs sit in the real and imaginary places, take turn 7 (re + im) and skip K. For
  // -re - im the missing one goes into K.
  logic [33:0]         sources [SOURCES];
  logic [33:0]         selected;

  assign sources[0] = {1'b0, gram_diagonal[31:16], 1'b0, gram_diagonal[15:0]};
  assign sources[1] = {1'b0, gram_diagonal[63:48], 1'b0, gram_diagonal[47:32]};
  assign sources[2] = {1'b0, gram_diagonal[47:32], 1'b0, gram_diagonal[31:16]};
  assign sources[3] = {1'b0, adjugate_diagonal[31:16], 1'b0, adjugate_diagonal[15:0]};
  assign sources[4] = {1'b0, adjugate_diagonal[63:48], 1'b0, adjugate_diagonal[47:32]};
  assign sources[5] = gram_upper[33:0];
  assign sources[6] = gram_upper[67:34];
  assign sources[7] = gram_upper[101:68];
  assign sources[8] = gram_upper[135:102];
  assign sources[9] = gram_upper[169:136];
  assign sources[10] = gram_upper[203:170];
  assign sources[11] = adjugate_upper[33:0];
  assign sources[12] = adjugate_upper[67:34];
  assign sources[13] = adjugate_upper[101:68];
  assign sources[14] = adjugate_upper[135:102];
  assign sources[15] = adjugate_upper[169:136];
  assign sources[16] = adjugate_upper[203:170];

  always_comb begin
    selected = '0;
    for (int index = 0; index < SOURCES; index++) begin
      selected = selected | (sources[index] & {34{source[index]}});
    end
  end

  logic               entry_valid;
  logic [18:0]        entry_real;
  logic [18:0]        entry_imag;
  logic               entry_carry;
  logic               entry_odd;
  logic               entry_extra;
  logic               entry_doubled;
  logic [4:0]         entry_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    entry_real <= real_used ? 19'(signed'(selected[16:0])) ^ {19{real_negative}} : 19'd0;
    entry_imag <= imag_used ? 19'(signed'(selected[33:17])) ^ {19{imag_negative}} : 19'd0;
    entry_carry <= real_negative || imag_negative;
    entry_odd <= turn_odd;
    entry_extra <= real_negative && imag_negative;
    entry_doubled <= doubled;
    entry_step <= 5'(onehot_index(slot));
  end

  // PRE-ADD
  // Lower ten bits here, the upper nine with the lower multiples of the next stage
  logic               x_valid;
  logic [10:0]        x_lower;
  logic [8:0]         x_real_upper;
  logic [8:0]         x_imag_upper;
  logic               x_odd;
  logic               x_extra;
  logic               x_doubled;
  logic [4:0]         x_step;
  logic signed [18:0] x;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_lower <= 11'(entry_real[9:0]) + 11'(entry_imag[9:0]) + 11'(entry_carry);
    x_real_upper <= entry_real[18:10];
    x_imag_upper <= entry_imag[18:10];
    x_odd <= entry_odd;
    x_extra <= entry_extra;
    x_doubled <= entry_doubled;
    x_step <= entry_step;
  end

  assign x = {x_real_upper + x_imag_upper + 9'(x_lower[10]), x_lower[9:0]};

  // ODD TURNS
  // (x + extra) K + 2^14 with K = 23170 = 45 2^9 + 65 2, taken apart at bit 15: 5x and 65x
  // (lower ten bits, then the rest), then the carry out of the fifteen dropped bits beside the sum of the upper parts, then the
  // rounded value. The extra one adds K, so the constant is 2^14 + K = 2^15 + 6786.
  logic               half_valid;
  logic signed [18:0] half_x;
  logic [10:0]        five_lower;
  logic [10:0]        sixty_five_lower;
  logic               half_odd;
  logic               half_extra;
  logic               half_doubled;
  logic [4:0]         half_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= x_valid;
    end
  end

  // Lower ten bits first
  always_ff @(posedge clk) begin
    half_x <= x;
    five_lower <= 11'(x_lower[9:0]) + 11'({x_lower[7:0], 2'b00});
    sixty_five_lower <= 11'(x_lower[9:0]) + 11'({x_lower[3:0], 6'd0});
    half_odd <= x_odd;
    half_extra <= x_extra;
    half_doubled <= x_doubled;
    half_step <= x_step;
  end

  logic               five_valid;
  logic signed [20:0] five;
  logic signed [25:0] sixty_five;
  logic signed [18:0] five_x;
  logic               five_odd;
  logic               five_extra;
  logic               five_doubled;
  logic [4:0]         five_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      five_valid <= 1'b0;
    end else begin
      five_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    five <= {11'(half_x >>> 10) + 11'(half_x >>> 8) + 11'(five_lower[10]), five_lower[9:0]};
    sixty_five <= {16'(half_x >>> 10) + 16'(half_x >>> 4) + 16'(sixty_five_lower[10]),
                   sixty_five_lower[9:0]};
    five_x <= half_x;
    five_odd <= half_odd;
    five_extra <= half_extra;
    five_doubled <= half_doubled;
    five_step <= half_step;
  end

  logic [16:0]        low;
  logic signed [18:0] upper_sum;
  logic               split_valid;
  logic signed [18:0] split_upper;
  logic signed [11:0] split_sixty_five;
  logic [2:0]         split_carry;
  logic               split_doubled;
  logic [4:0]         split_step;

  assign low = 17'({five[2:0], 12'd0}) + 17'({five[5:0], 9'd0}) + 17'({sixty_five[13:0], 1'b0})
      + (five_extra ? 17'd6786 : 17'd16384);
  assign upper_sum = 19'(five >>> 3) + 19'(five >>> 6);

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= five_valid;
    end
  end

  // Even turns pass x through the same sum with the other parts zero
  always_ff @(posedge clk) begin
    split_upper <= five_odd ? upper_sum : five_x;
    split_sixty_five <= five_odd ? 12'(sixty_five >>> 14) : 12'sd0;
    split_carry <= five_odd ? 3'(low >> 15) + 3'(five_extra) : 3'd0;
    split_doubled <= five_doubled;
    split_step <= five_step;
  end

  // Lower ten bits of the rounded value here, the rest with the doubling of the next stage
  logic               value_valid;
  logic [11:0]        value_lower;
  logic [8:0]         value_upper;
  logic [8:0]         value_sixty_five;
  logic               value_doubled;
  logic [4:0]         value_step;
  logic signed [18:0] value;

  always_ff @(posedge clk) begin
    if (rst) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    value_lower <= 12'(split_upper[9:0]) + 12'(split_sixty_five[9:0]) + 12'(split_carry);
    value_upper <= split_upper[18:10];
    value_sixty_five <= 9'(split_sixty_five >>> 10);
    value_doubled <= split_doubled;
    value_step <= split_step;
  end

  assign value = {value_upper + value_sixty_five + 9'(value_lower[11:10]), value_lower[9:0]};

  // TERMS
  // One term for every sum, with a flag per sum to add it, to subtract it (inverted plus one)
  // and to clear the sum.
  logic signed [19:0] term;
  logic [SUMS-1:0]    term_add;
  logic [SUMS-1:0]    term_subtract;
  logic [SUMS-1:0]    term_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_add <= '0;
      term_subtract <= '0;
      term_clear <= '1;
    end else begin
      for (int sum = 0; sum < SUMS; sum++) begin
        term_add[sum] <= value_valid && ADDS[sum][value_step];
        term_subtract[sum] <= value_valid && SUBTRACTS[sum][value_step];
        term_clear[sum] <= value_valid ? CLEARS[sum][value_step] : CLEARED_WHEN_EMPTY[sum];
      end
    end
  end

  always_ff @(posedge clk) begin
    term <= value_doubled ? 20'(value) <<< 1 : 20'(value);
  end

  // SUMS
  // Three parts (bits 7:0, 14:8 and 21:15) with the carries between them held back a cycle each:
  // a sum is exact two cycles after its last term, which is when the pivot unit reads it at the
  // earliest.
  logic [7:0]         sum_low [SUMS];
  logic [6:0]         sum_middle [SUMS];
  logic [6:0]         sum_high [SUMS];
  logic [SUMS-1:0]    low_carry;
  logic [SUMS-1:0]    middle_carry;
  logic [8:0]         low_next [SUMS];
  logic [7:0]         middle_next [SUMS];
  logic [21:0]        extended [SUMS];
  logic signed [21:0] sums [SUMS];

  always_comb begin
    for (int sum = 0; sum < SUMS; sum++) begin
      extended[sum] = (22'(term) & {22{term_add[sum]}}) | (~22'(term) & {22{term_subtract[sum]}});
      low_next[sum] = {1'b0, sum_low[sum]} + {1'b0, extended[sum][7:0]} + 9'(term_subtract[sum]);
      middle_next[sum] = {1'b0, sum_middle[sum]} + {1'b0, extended[sum][14:8]}
          + 8'(low_carry[sum]);
      sums[sum] = {sum_high[sum], sum_middle[sum], sum_low[sum]};
    end
  end

  always_ff @(posedge clk) begin
    for (int sum = 0; sum < SUMS; sum++) begin
      if (term_clear[sum]) begin
        sum_low[sum] <= 8'd0;
        sum_middle[sum] <= 7'd0;
        sum_high[sum] <= 7'd0;
        low_carry[sum] <= 1'b0;
        middle_carry[sum] <= 1'b0;
      end else begin
        sum_low[sum] <= low_next[sum][7:0];
        sum_middle[sum] <= middle_next[sum][6:0];
        sum_high[sum] <= sum_high[sum] + extended[sum][21:15] + 7'(middle_carry[sum]);
        low_carry[sum] <= low_next[sum][8];
        middle_carry[sum] <= middle_next[sum][7];
      end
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
