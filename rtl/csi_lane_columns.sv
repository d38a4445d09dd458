// Columns of R W for one chain, their 2x2 minors and adj(R)^H c4, one value a cycle for the squares.
module csi_lane_columns (
  input  logic                clk,
  input  logic                rst,
  input  logic [4:0]          step,
  input  logic                live,           // the chain's steps 0-23
  input  logic                odd_beam,       // the chain's beam is odd
  input  logic                phase,
  input  logic                next_active,    // active, step, beam and phase of the next cycle
  input  logic [4:0]          next_step,
  input  logic [1:0]          next_quarters,  // beam / 2 of the next cycle's chain
  input  logic                next_phase,
  input  logic [949:0]        base,
  output logic [1:0]          value_kind,     // 0 a value, 1 a product of two sums (see below), 2 mc
  output logic signed [34:0]  value_real,
  output logic signed [34:0]  value_imaginary,
  output logic [4:0]          value_tag
);

  // SCHEDULE
  // A value for the squares is tagged with one more than the step that registers it (0: none):
  //   0 R33   1 S2   2 R11 (phase 0)   3 P0 (phase 0), or the minor mc of the phase 0 chain before (phase 1)
  //   4 R22   5 y0   6 y1   7 A c1 row 0   8 A c1 row 1   9 m01   10 A c3 row 0   12 A c3 row 1
  //   13 z0   14 z1   15 m02   16 z2   17 z3   21 m12
  // Steps 11 and 18 (phase 0) carry no value here: the score unit fills them with products of its own
  // sums, and mc goes with a kind of its own. The multiplier takes a pair of operands in steps 0, 3, ...,
  // 15, and in phase 0 also in 18 and 21 for mc, whose last parts land in steps 1 and 2 of the next chain.
  // R, the adjugate and their turned copies are read from the cycle before step 0 to step 21 only.
  typedef logic signed [19:0] part_t;

  typedef struct packed {
    part_t re;
    part_t im;
  } value_t;

  // ENTRIES
  // R00 R01 R02 R03 R11 R12 R13 R22 R23 R33 and the adjugate in the same order; the turned copies of R
  // are those of 01 03 11 13 23, of the adjugate those of 11 12 13 33.
  function automatic value_t r_entry(input logic [949:0] word, input int index);
    return '{part_t'($signed(word[30*index +: 15])), part_t'($signed(word[30*index+15 +: 15]))};
  endfunction

  function automatic value_t adjugate_entry(input logic [949:0] word, input int index);
    return '{part_t'($signed(word[300 + 34*index +: 17])), part_t'($signed(word[317 + 34*index +: 17]))};
  endfunction

  function automatic value_t turned_r_entry(input logic [949:0] word, input int index);
    return '{part_t'($signed(word[664 + 30*index +: 15])), part_t'($signed(word[679 + 30*index +: 15]))};
  endfunction

  function automatic value_t turned_adjugate_entry(input logic [949:0] word, input int index);
    return '{part_t'($signed(word[814 + 34*index +: 17])), part_t'($signed(word[831 + 34*index +: 17]))};
  endfunction

  // A term of a sum: an entry times j^turns, negated or not
  typedef struct packed {
    value_t     value;
    logic [1:0] turns;
    logic       negate;
  } term_t;

  // Terms of a sum: an entry times j^turns, negated or not, as its complement and a carry, so that a sum of
  // several terms maps to one adder tree
  function automatic logic term_subtracts(input logic [1:0] turns, input logic negate, input logic imaginary);
    logic turned;
    turned = imaginary ? turns == 2'd2 || turns == 2'd3 : turns == 2'd1 || turns == 2'd2;
    return turned ^ negate;
  endfunction

  function automatic part_t term_part(input term_t operand, input logic imaginary);
    part_t take;
    take = operand.turns[0] ^ imaginary ? operand.value.im : operand.value.re;
    return take ^ {20{term_subtracts(operand.turns, operand.negate, imaginary)}};
  endfunction

  function automatic part_t term_carry(input logic [1:0] turns, input logic negate, input logic imaginary);
    return part_t'(term_subtracts(turns, negate, imaginary));
  endfunction

  // One-hot picks: an AND-OR of the entries
  function automatic value_t pick(input logic select, input value_t value);
    return select ? value : '0;
  endfunction

  function automatic part_t pick_part(input logic select, input part_t value);
    return select ? value : '0;
  endfunction

  // The chain's turned entries: u R_k, with u = exp(j pi beam / 4), from the turned copy for an odd beam;
  // conj(u) A_k likewise from the adjugate's copies. Operands are picked a cycle ahead, from the next step.
  logic [1:0] u_turns;
  logic [1:0] back_turns;
  logic [1:0] phi_turns;

  assign u_turns = next_quarters;
  assign back_turns = 2'd0 - next_quarters;
  assign phi_turns = {1'b0, next_phase};

  function automatic value_t beam_source(input logic [949:0] word, input logic odd, input int r_index,
                                         input int turned_index);
    return odd ? turned_r_entry(word, turned_index) : r_entry(word, r_index);
  endfunction

  value_t r00, r02, r11, r12, r22, r33;
  value_t s01, s03, s11, s13, s23;           // sources of T01 T03 T11 T13 T23 before the quarter turns
  value_t a00, a01, a02, a03, a22, a23;
  value_t b11, b12, b13, b33;                // sources of conj(u) A11 A12 A13 A33

  always_comb begin
    r00 = r_entry(base, 0);
    r02 = r_entry(base, 2);
    r11 = r_entry(base, 4);
    r12 = r_entry(base, 5);
    r22 = r_entry(base, 7);
    r33 = r_entry(base, 9);
    s01 = beam_source(base, odd_beam, 1, 0);
    s03 = beam_source(base, odd_beam, 3, 1);
    s11 = beam_source(base, odd_beam, 4, 2);
    s13 = beam_source(base, odd_beam, 6, 3);
    s23 = beam_source(base, odd_beam, 8, 4);
    a00 = adjugate_entry(base, 0);
    a01 = adjugate_entry(base, 1);
    a02 = adjugate_entry(base, 2);
    a03 = adjugate_entry(base, 3);
    a22 = adjugate_entry(base, 7);
    a23 = adjugate_entry(base, 8);
    b11 = odd_beam ? turned_adjugate_entry(base, 0) : adjugate_entry(base, 4);
    b12 = odd_beam ? turned_adjugate_entry(base, 1) : adjugate_entry(base, 5);
    b13 = odd_beam ? turned_adjugate_entry(base, 2) : adjugate_entry(base, 6);
    b33 = odd_beam ? turned_adjugate_entry(base, 3) : adjugate_entry(base, 9);
  end

  // MULTIPLIER OPERANDS
  // a = a1 + a2 and b = b1 + b2, loaded in steps 0, 3, ..., 21 and held three steps:
  //   0  x0 = R00 + phi T03,  y1 = T11 + phi R12     m01 +=  a b
  //   3  T13,                 y0 = T01 + phi R02     m01 -=  phi a b
  //   6  x0,                  R22                    m02 +=  phi a b
  //   9  T23,                 y0                     m02 -=  phi a b
  //   12 T13,                 R22                    m12 +=  phi^2 a b
  //   15 T23,                 y1                     m12 -=  phi a b
  //   18 P0 = R00 + T01,      S1 = R12 + T13         mc  +=  a b       (phase 0)
  //   21 T11,                 S0 = R02 + T03         mc  -=  a b       (phase 0)
  typedef struct packed {
    logic       load;
    logic       a_first;        // R00
    logic [4:0] a_second;       // one bit each, from bit 0: S03, S13, S23, S01, S11
    logic [1:0] a_second_turns;
    logic [3:0] b_first;        // S11, S01, S13, S03
    logic [1:0] b_first_turns;
    logic [2:0] b_second;       // R12, R02, R22
    logic [1:0] b_second_turns;
    logic       pair_negative;  // the pair's factor g
    logic       pair_j;
    logic       pair_loads;     // the first pair of its minor
  } operand_pick_t;

  operand_pick_t operand_pick;

  always_ff @(posedge clk) begin
    operand_pick <= '0;
    case (next_step)
      5'd0: operand_pick <= '{1'b1, 1'b1, 5'b00001, u_turns + phi_turns, 4'b0001, u_turns,
          3'b001, phi_turns, 1'b0, 1'b0, 1'b1};
      5'd3: operand_pick <= '{1'b1, 1'b0, 5'b00010, u_turns, 4'b0010, u_turns,
          3'b010, phi_turns, 1'b1, next_phase, 1'b0};
      5'd6: operand_pick <= '{1'b1, 1'b1, 5'b00001, u_turns + phi_turns, 4'b0000, 2'd0,
          3'b100, 2'd0, 1'b0, next_phase, 1'b1};
      5'd9: operand_pick <= '{1'b1, 1'b0, 5'b00100, u_turns, 4'b0010, u_turns,
          3'b010, phi_turns, 1'b1, next_phase, 1'b0};
      5'd12: operand_pick <= '{1'b1, 1'b0, 5'b00010, u_turns, 4'b0000, 2'd0,
          3'b100, 2'd0, next_phase, 1'b0, 1'b1};
      5'd15: operand_pick <= '{1'b1, 1'b0, 5'b00100, u_turns, 4'b0001, u_turns,
          3'b001, phi_turns, 1'b1, next_phase, 1'b0};
      5'd18: operand_pick <= '{!next_phase, 1'b1, 5'b01000, u_turns, 4'b0100, u_turns,
          3'b001, 2'd0, 1'b0, 1'b0, 1'b1};
      5'd21: operand_pick <= '{!next_phase, 1'b0, 5'b10000, u_turns, 4'b1000, u_turns,
          3'b010, 2'd0, 1'b1, 1'b0, 1'b0};
      default: begin
      end
    endcase
    if (!next_active) begin
      operand_pick.load <= 1'b0;
    end
  end

  logic  load;
  value_t a1;
  term_t  a2, b1, b2;

  assign load = operand_pick.load;

  always_comb begin
    a1 = pick(operand_pick.a_first, r00);
    a2.value = pick(operand_pick.a_second[0], s03) | pick(operand_pick.a_second[1], s13)
        | pick(operand_pick.a_second[2], s23) | pick(operand_pick.a_second[3], s01)
        | pick(operand_pick.a_second[4], s11);
    a2.turns = operand_pick.a_second_turns;
    a2.negate = 1'b0;
    b1.value = pick(operand_pick.b_first[0], s11) | pick(operand_pick.b_first[1], s01)
        | pick(operand_pick.b_first[2], s13) | pick(operand_pick.b_first[3], s03);
    b1.turns = operand_pick.b_first_turns;
    b1.negate = 1'b0;
    b2.value = pick(operand_pick.b_second[0], r12) | pick(operand_pick.b_second[1], r02)
        | pick(operand_pick.b_second[2], r22);
    b2.turns = operand_pick.b_second_turns;
    b2.negate = 1'b0;
  end

  logic signed [15:0] a_real;
  logic signed [15:0] a_imaginary;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imaginary;
  logic [2:0]         pair_pending;

  always_ff @(posedge clk) begin
    value_t a_sum;
    value_t b_sum;
    a_sum.re = a1.re + term_part(a2, 1'b0) + term_carry(a2.turns, a2.negate, 1'b0);
    a_sum.im = a1.im + term_part(a2, 1'b1) + term_carry(a2.turns, a2.negate, 1'b1);
    b_sum.re = term_part(b1, 1'b0) + term_part(b2, 1'b0) + term_carry(b1.turns, b1.negate, 1'b0)
        + term_carry(b2.turns, b2.negate, 1'b0);
    b_sum.im = term_part(b1, 1'b1) + term_part(b2, 1'b1) + term_carry(b1.turns, b1.negate, 1'b1)
        + term_carry(b2.turns, b2.negate, 1'b1);
    if (load) begin
      a_real <= 16'(a_sum.re);
      a_imaginary <= 16'(a_sum.im);
      b_real <= 16'(b_sum.re);
      b_imaginary <= 16'(b_sum.im);
      pair_pending <= {operand_pick.pair_negative, operand_pick.pair_j, operand_pick.pair_loads};
    end
  end

  // PRODUCTS
  // Three products a pair (Gauss): k1 = b_r (a_r + a_i), k2 = a_r (b_i - b_r), k3 = a_i (b_r + b_i). Their
  // factors are formed and registered in the three steps after the load, the products a step later each, as
  // two registered halves of the 17-bit factor. im(a b) = k1 + k2 lands in the fourth step after the load,
  // re(a b) = k1 - k3 in the fifth.
  logic [1:0]         factor_phase;    // 1, 2, 3: the step after a load, then the next two
  logic [1:0]         product_phase;
  logic signed [15:0] factor_left;
  logic signed [16:0] factor_right;
  logic signed [24:0] product_low;     // factor_left times the low nine bits of factor_right
  logic signed [23:0] product_high;    // factor_left times the upper eight, weight 2^9
  logic signed [32:0] product_k1;
  logic               product_second;
  logic               product_third;

  always_ff @(posedge clk) begin
    if (load) begin
      factor_phase <= 2'd1;
    end else if (factor_phase != 2'd0) begin
      factor_phase <= factor_phase == 2'd3 ? 2'd0 : factor_phase + 2'd1;
    end
    product_phase <= factor_phase;
  end

  // One adder forms the right factor of each product
  always_ff @(posedge clk) begin
    logic signed [15:0] left;
    logic signed [15:0] first;
    logic signed [15:0] second;
    logic               subtract;
    case (factor_phase)
      2'd1: begin
        left = b_real;
        first = a_real;
        second = a_imaginary;
        subtract = 1'b0;
      end
      2'd2: begin
        left = a_real;
        first = b_imaginary;
        second = b_real;
        subtract = 1'b1;
      end
      default: begin
        left = a_imaginary;
        first = b_real;
        second = b_imaginary;
        subtract = 1'b0;
      end
    endcase
    factor_left <= left;
    factor_right <= 17'(first) + (17'(second) ^ {17{subtract}}) + 17'(subtract);
  end

  always_ff @(posedge clk) begin
    product_low <= 25'(factor_left) * $signed({1'b0, factor_right[8:0]});
    product_high <= 24'(factor_left) * 24'($signed(factor_right[16:9]));
    product_second <= product_phase == 2'd2;
    product_third <= product_phase == 2'd3;
    if (product_phase == 2'd2) begin
      product_k1 <= 33'(product_high) * 33'sd512 + 33'(product_low);
    end
  end

  // MINORS
  // Pair p (loaded in step 3p) adds im(a b) in step 3p + 4 and re(a b) in step 3p + 5 (mc's second pair:
  // steps 1 and 2 of the next chain). Its factor g (1, -phi, phi, -phi, phi^2, -phi, 1, -1 for pairs 0 to
  // 7) routes them: g = +-1 adds +-re(a b) to the real part and +-im(a b) to the imaginary part, g = +-j
  // adds +-re(a b) to the imaginary part and -+im(a b) to the real part. The first pair of each minor loads.
  logic signed [34:0] minor_real;
  logic signed [34:0] minor_imaginary;
  logic [2:0]         pair_factor;     // negative, j, loads of the pair whose parts are due
  logic [2:0]         next_pair_factor;
  logic               next_real_part;
  logic               adding;
  logic               to_imaginary;
  logic               negative;
  logic               negate_product;

  // The routing of each part is registered with the part's product, so that the sum starts from registers
  assign next_pair_factor = factor_phase == 2'd3 ? pair_pending : pair_factor;
  assign next_real_part = product_phase == 2'd3;

  always_ff @(posedge clk) begin
    pair_factor <= next_pair_factor;
    to_imaginary <= !next_real_part ^ next_pair_factor[1];
    negative <= next_pair_factor[2] ^ (next_pair_factor[1] && !next_real_part);
    negate_product <= next_pair_factor[2] ^ (next_pair_factor[1] && !next_real_part) ^ next_real_part;
  end

  assign adding = product_second || product_third;

  // start +- (k1 +- k): carry-save adders reduce the four terms and their carries to two, so that one
  // prefix adder ends the sum
  function automatic logic [69:0] carry_save(input logic [34:0] first, input logic [34:0] second,
                                             input logic [34:0] third, input logic carry);
    logic [34:0] sum;
    logic [34:0] carries;
    sum = first ^ second ^ third;
    carries = {(first[33:0] & second[33:0]) | (first[33:0] & third[33:0]) | (second[33:0] & third[33:0]), carry};
    return {sum, carries};
  endfunction

  always_ff @(posedge clk) begin
    logic [34:0] start_value;
    logic [69:0] first_level;
    logic [69:0] second_level;
    logic [69:0] third_level;
    logic [34:0] updated;
    start_value = pair_factor[0] ? '0 : (to_imaginary ? minor_imaginary : minor_real);
    first_level = carry_save(start_value, 35'(product_k1) ^ {35{negative}}, 35'(product_high) * 35'sd512
        ^ {35{negate_product}}, negative);
    second_level = carry_save(first_level[69:35], first_level[34:0], 35'(product_low) ^ {35{negate_product}},
        negate_product);
    third_level = carry_save(second_level[69:35], second_level[34:0], 35'(negate_product), 1'b0);
    updated = third_level[69:35] + third_level[34:0];
    if (adding) begin
      if (to_imaginary) begin
        minor_imaginary <= updated;
      end else begin
        minor_real <= updated;
      end
    end
  end

  // VALUES FOR THE SQUARES
  // Up to four terms, v = t1 + t2 + t3 + t4. In the cycle ahead of a value's step its terms are picked and
  // reduced by carry-save adders to two, and in the step one adder ends the sum. The new base arrives one
  // cycle ahead of step 0, so the pick reads it from then until step 20. Step 0 takes R33 alone, so the
  // turned sources are read only while the chain's beam holds.
  typedef struct packed {
    logic       linear;
    logic [7:0] first;          // one bit each, from bit 0: R33, R22, R11, R00, A00, A01, A02, A03
    logic [5:0] second;         // S23, S01, S11, B11, B12, B13
    logic [1:0] second_turns;
    logic       second_negate;
    logic [3:0] third;          // R02, R12, A22, A23
    logic [1:0] third_turns;
    logic       third_negate;
    logic [2:0] fourth;         // S03, S13, B33
    logic [1:0] fourth_turns;
    logic       fourth_negate;
  } value_pick_t;

  value_pick_t value_pick;

  always_comb begin
    value_pick = '0;
    case (next_step)
      5'd0: value_pick = '{1'b1, 8'b00000001, 6'b000000, 2'd0, 1'b0, 4'b0000, 2'd0, 1'b0,
          3'b000, 2'd0, 1'b0};
      5'd1: value_pick = '{1'b1, 8'b00000010, 6'b000001, u_turns, 1'b0, 4'b0000, 2'd0, 1'b0,
          3'b000, 2'd0, 1'b0};
      5'd2: value_pick = '{!next_phase, 8'b00000100, 6'b000000, 2'd0, 1'b0, 4'b0000, 2'd0, 1'b0,
          3'b000, 2'd0, 1'b0};
      5'd3: value_pick = '{!next_phase, 8'b00001000, 6'b000010, u_turns, 1'b0, 4'b0000, 2'd0, 1'b0,
          3'b000, 2'd0, 1'b0};
      5'd4: value_pick = '{1'b1, 8'b00000010, 6'b000000, 2'd0, 1'b0, 4'b0000, 2'd0, 1'b0,
          3'b000, 2'd0, 1'b0};
      5'd5: value_pick = '{1'b1, 8'b00000000, 6'b000010, u_turns, 1'b0, 4'b0001, phi_turns, 1'b0,
          3'b000, 2'd0, 1'b0};
      5'd6: value_pick = '{1'b1, 8'b00000000, 6'b000100, u_turns, 1'b0, 4'b0010, phi_turns, 1'b0,
          3'b000, 2'd0, 1'b0};
      5'd7: value_pick = '{1'b1, 8'b00001000, 6'b000010, u_turns, 1'b0, 4'b0001, phi_turns, 1'b0,
          3'b001, u_turns + phi_turns, 1'b0};
      5'd8: value_pick = '{1'b1, 8'b00000000, 6'b000100, u_turns, 1'b0, 4'b0010, phi_turns, 1'b0,
          3'b010, u_turns + phi_turns, 1'b0};
      5'd10: value_pick = '{1'b1, 8'b00001000, 6'b000010, u_turns, 1'b0, 4'b0001, phi_turns, 1'b1,
          3'b001, u_turns + phi_turns, 1'b1};
      5'd12: value_pick = '{1'b1, 8'b00000000, 6'b000100, u_turns, 1'b0, 4'b0010, phi_turns, 1'b1,
          3'b010, u_turns + phi_turns, 1'b1};
      5'd13: value_pick = '{1'b1, 8'b00010000, 6'b000000, 2'd0, 1'b0, 4'b0000, 2'd0, 1'b0,
          3'b000, 2'd0, 1'b0};
      5'd14: value_pick = '{1'b1, 8'b00100000, 6'b001000, back_turns, 1'b1, 4'b0000, 2'd0, 1'b0,
          3'b000, 2'd0, 1'b0};
      5'd16: value_pick = '{1'b1, 8'b01000000, 6'b010000, back_turns, 1'b1, 4'b0100, 2'd0 - phi_turns, 1'b1,
          3'b000, 2'd0, 1'b0};
      5'd17: value_pick = '{1'b1, 8'b10000000, 6'b100000, back_turns, 1'b1, 4'b1000, 2'd0 - phi_turns, 1'b1,
          3'b100, back_turns - phi_turns, 1'b0};
      default: begin
      end
    endcase
  end

  part_t  t1_real, u1_imaginary;
  term_t  t2, t3, t4;

  always_comb begin
    t1_real = pick_part(value_pick.first[0], r33.re) | pick_part(value_pick.first[1], r22.re)
        | pick_part(value_pick.first[2], r11.re) | pick_part(value_pick.first[3], r00.re)
        | pick_part(value_pick.first[4], a00.re) | pick_part(value_pick.first[5], a01.re)
        | pick_part(value_pick.first[6], a02.re) | pick_part(value_pick.first[7], a03.re);
    u1_imaginary = pick_part(value_pick.first[0], r33.im) | pick_part(value_pick.first[1], r22.im)
        | pick_part(value_pick.first[2], r11.im) | pick_part(value_pick.first[3], r00.im)
        | pick_part(value_pick.first[4], a00.im) | pick_part(value_pick.first[5], a01.im)
        | pick_part(value_pick.first[6], a02.im) | pick_part(value_pick.first[7], a03.im);
    t2.value = pick(value_pick.second[0], s23) | pick(value_pick.second[1], s01)
        | pick(value_pick.second[2], s11) | pick(value_pick.second[3], b11)
        | pick(value_pick.second[4], b12) | pick(value_pick.second[5], b13);
    t2.turns = value_pick.second_turns;
    t2.negate = value_pick.second_negate;
    t3.value = pick(value_pick.third[0], r02) | pick(value_pick.third[1], r12) | pick(value_pick.third[2], a22)
        | pick(value_pick.third[3], a23);
    t3.turns = value_pick.third_turns;
    t3.negate = value_pick.third_negate;
    t4.value = pick(value_pick.fourth[0], s03) | pick(value_pick.fourth[1], s13)
        | pick(value_pick.fourth[2], b33);
    t4.turns = value_pick.fourth_turns;
    t4.negate = value_pick.fourth_negate;
  end

  // Four terms and three carries, reduced by carry-save adders to a sum and a carry vector
  function automatic logic [39:0] part_reduce(input part_t first, input part_t second, input part_t third,
                                              input part_t fourth, input logic [2:0] carries);
    part_t sum;
    part_t carry;
    part_t next_sum;
    sum = first ^ second ^ third;
    carry = {(first[18:0] & second[18:0]) | (first[18:0] & third[18:0]) | (second[18:0] & third[18:0]), carries[0]};
    next_sum = sum ^ carry ^ fourth;
    carry = {(sum[18:0] & carry[18:0]) | (sum[18:0] & fourth[18:0]) | (carry[18:0] & fourth[18:0]), carries[1]};
    sum = next_sum ^ carry ^ part_t'(carries[2]);
    carry = {(next_sum[18:0] & carry[18:0]) | (next_sum[18:0] & 19'(carries[2])) | (carry[18:0] & 19'(carries[2])),
        1'b0};
    return {sum, carry};
  endfunction

  part_t linear_sum_real;
  part_t linear_carry_real;
  part_t linear_sum_imaginary;
  part_t linear_carry_imaginary;
  logic  linear_real;            // one flag for each part, to halve its fanout
  logic  linear_imaginary;

  always_ff @(posedge clk) begin
    {linear_sum_real, linear_carry_real} <= part_reduce(t1_real, term_part(t2, 1'b0), term_part(t3, 1'b0),
        term_part(t4, 1'b0), {term_subtracts(t4.turns, t4.negate, 1'b0), term_subtracts(t3.turns, t3.negate, 1'b0),
        term_subtracts(t2.turns, t2.negate, 1'b0)});
    {linear_sum_imaginary, linear_carry_imaginary} <= part_reduce(u1_imaginary, term_part(t2, 1'b1),
        term_part(t3, 1'b1), term_part(t4, 1'b1), {term_subtracts(t4.turns, t4.negate, 1'b1),
        term_subtracts(t3.turns, t3.negate, 1'b1), term_subtracts(t2.turns, t2.negate, 1'b1)});
    linear_real <= value_pick.linear;
    linear_imaginary <= value_pick.linear;
  end

  // Minors leave from their parts' registers in the step after their last part: m01 in 9, m02 in 15, m12
  // in 21, mc in step 3 of the next chain.
  logic minor_out;

  assign minor_out = step == 5'd9 || step == 5'd15 || step == 5'd21 || (phase && step == 5'd3);

  always_ff @(posedge clk) begin
    value_tag <= 5'd0;
    value_kind <= 2'd0;
    if (live && !rst) begin
      if (minor_out) begin
        value_tag <= step + 5'd1;
        value_kind <= step == 5'd3 ? 2'd2 : 2'd0;
      end else if (linear_real) begin
        value_tag <= step + 5'd1;
      end else if (step == 5'd11 || (!phase && step == 5'd18)) begin
        value_tag <= step + 5'd1;
        value_kind <= 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (live && !rst) begin
      if (minor_out) begin
        value_real <= minor_real;
      end else if (linear_real) begin
        value_real <= 35'(part_t'(linear_sum_real + linear_carry_real));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (live && !rst) begin
      if (minor_out) begin
        value_imaginary <= minor_imaginary;
      end else if (linear_imaginary) begin
        value_imaginary <= 35'(part_t'(linear_sum_imaginary + linear_carry_imaginary));
      end
    end
  end

endmodule
