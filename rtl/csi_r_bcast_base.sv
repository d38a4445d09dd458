// Subband base engine: R's exact adjugate rounded by one exponent, eighth turns for the lanes, rank 4.
module csi_r_bcast_base (
    input  logic         clk,
    input  logic         rst,
    input  logic         start,          // bank holds a whole subband
    input  logic [339:0] bank,           // R entries, raw
    output logic         bank_busy,      // bank still read by the schedule
    output logic         running,
    output logic         finish,         // pulse: base complete
    output logic [649:0] base
);

  typedef struct packed {
    logic [4:0] x;
    logic [3:0] y;
    logic       conj;
    logic       first;
    logic [2:0] kind;
    logic [3:0] index;
    logic       negate;
    logic       last;
    logic       pass;
    logic       latch;
    logic       release_bank;
    logic       finish;
  } op_t;

  localparam logic [2:0] CAPTURE = 3'd2;
  localparam logic [2:0] ADJ = 3'd3;
  localparam logic [2:0] DIAG_R = 3'd4;
  localparam logic [2:0] TURN = 3'd5;
  localparam logic [4:0] FIRST_PRODUCT = 5'd31;
  localparam logic [3:0] TURN_CONSTANT = 4'd10;
  localparam logic signed [16:0] HALF_ROOT = 17'sd46341;  // round(2^16 / sqrt 2)

  localparam int XW = 36;          // multiplicand: an R entry or a captured product
  localparam int YW = 17;          // multiplier digits: an R entry
  localparam int SUM = 56;         // exact adjugate entries need 54 bits
  localparam int STAGES = 8;
  localparam int ADJUGATE_BITS = 15;

  // SEQUENCER
  logic [6:0]  step;
  logic [23:0] word;
  op_t         op [STAGES];

  csi_r_bcast_schedule u_schedule (
    .step (step),
    .word (word)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      bank_busy <= 1'b0;
      finish <= 1'b0;
      step <= 7'd0;
      op[0] <= '0;
    end else begin
      finish <= 1'b0;
      op[0] <= running ? op_t'(word) : '0;
      if (running) begin
        step <= step + 7'd1;
      end
      if (start && !running) begin
        running <= 1'b1;
        bank_busy <= 1'b1;
        step <= 7'd0;
      end
      if (op[0].release_bank) begin
        bank_busy <= 1'b0;
      end
      if (op[0].finish) begin
        running <= 1'b0;
        finish <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage < STAGES; stage++) begin
      op[stage] <= rst ? '0 : op[stage-1];
    end
  end

  // OPERANDS
  logic signed [XW-1:0] first_real;
  logic signed [XW-1:0] first_imaginary;
  logic signed [XW-1:0] fetch_x_real;
  logic signed [XW-1:0] fetch_x_imaginary;
  logic signed [YW-1:0] fetch_y_real;
  logic signed [YW-1:0] fetch_y_imaginary;

  // x codes 10 to 13 read the rounded adjugate entries 11, 12, 13 and 33 back from the result
  localparam int ROUNDED [4] = '{4, 5, 6, 9};

  always_comb begin
    fetch_x_real = '0;
    fetch_x_imaginary = '0;
    if (op[0].x == FIRST_PRODUCT) begin
      fetch_x_real = first_real;
      fetch_x_imaginary = first_imaginary;
    end
    for (int index = 0; index < 4; index++) begin
      if (op[0].x == 5'(10 + index)) begin
        fetch_x_real = XW'($signed(base[34*ROUNDED[index] +: 17]));
        fetch_x_imaginary = XW'($signed(base[34*ROUNDED[index]+17 +: 17]));
      end
    end
    fetch_y_real = '0;
    fetch_y_imaginary = '0;
    if (op[0].y == TURN_CONSTANT) begin
      fetch_y_real = HALF_ROOT;
      fetch_y_imaginary = HALF_ROOT;
    end
    for (int entry = 0; entry < 10; entry++) begin
      if (op[0].x == 5'(entry)) begin
        fetch_x_real = XW'($signed(bank[34*entry +: 17]));
        fetch_x_imaginary = XW'($signed(bank[34*entry+17 +: 17]));
      end
      if (op[0].y == 4'(entry)) begin
        fetch_y_real = $signed(bank[34*entry +: 17]);
        fetch_y_imaginary = $signed(bank[34*entry+17 +: 17]);
      end
    end
  end

  logic signed [XW-1:0] x_real;
  logic signed [XW-1:0] x_imaginary;
  logic signed [YW-1:0] y_real;
  logic signed [YW-1:0] y_imaginary;

  always_ff @(posedge clk) begin
    x_real <= fetch_x_real;
    x_imaginary <= fetch_x_imaginary;
    y_real <= fetch_y_real;
    y_imaginary <= fetch_y_imaginary;
  end

  // BOOTH ROWS
  // Radix-4 digits of y; a digit of -y is the same digit negated, so the signs of the
  // complex product, the conjugate and a subtracted product cost no adder.
  localparam int DIGITS = (YW + 1) / 2;
  localparam int ROWS = 2 * DIGITS + 1;

  function automatic logic [SUM-1:0] booth_row(input logic signed [XW-1:0] x,
                                               input logic [2:0] bits, input logic flip,
                                               input int position);
    logic             negative;
    logic             one;
    logic             two;
    logic [SUM-1:0]   multiple;
    negative = (bits[2] & ~(bits[1] & bits[0])) ^ flip;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    multiple = one ? SUM'(x) : (two ? SUM'(x) <<< 1 : '0);
    return (multiple ^ {SUM{negative}}) << position;
  endfunction

  function automatic logic booth_negative(input logic [2:0] bits, input logic flip);
    return (bits[2] & ~(bits[1] & bits[0])) ^ flip;
  endfunction

  function automatic logic [2:0] digit_bits(input logic signed [YW-1:0] y, input int digit);
    logic [YW+1:0] extended;
    extended = {y[YW-1], y, 1'b0};
    for (int index = 0; index < DIGITS; index++) begin
      if (index == digit) begin
        return extended[2*index +: 3];
      end
    end
    return 3'd0;
  endfunction

  // Rows of a*b + c*d with the digits of b and d; each row's +1 of negation sits in a free low bit
  // of the next row, the last two in a row of their own.
  function automatic logic [ROWS*SUM-1:0] rows_of(input logic signed [XW-1:0] a,
                                                  input logic signed [YW-1:0] b, input logic flip_b,
                                                  input logic signed [XW-1:0] c,
                                                  input logic signed [YW-1:0] d, input logic flip_d);
    logic [ROWS*SUM-1:0] rows;
    logic [SUM-1:0]      row_a;
    logic [SUM-1:0]      row_c;
    logic                carry_a;
    logic                carry_c;
    rows = '0;
    carry_a = 1'b0;
    carry_c = 1'b0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      row_a = booth_row(a, digit_bits(b, digit), flip_b, 2 * digit);
      row_c = booth_row(c, digit_bits(d, digit), flip_d, 2 * digit);
      if (digit > 0) begin
        row_a[2*digit-2] = carry_a;
        row_c[2*digit-2] = carry_c;
      end
      carry_a = booth_negative(digit_bits(b, digit), flip_b);
      carry_c = booth_negative(digit_bits(d, digit), flip_d);
      rows[SUM*(2*digit) +: SUM] = row_a;
      rows[SUM*(2*digit+1) +: SUM] = row_c;
    end
    rows[SUM*(ROWS-1) +: SUM] = SUM'({carry_a & carry_c, carry_a ^ carry_c}) << (2 * DIGITS - 2);
    return rows;
  endfunction

  // CARRY-SAVE LEVELS
  // A level adds rows in threes and packs the results from row 0; missing rows are zero and
  // fold away in synthesis.
  function automatic logic [2*SUM-1:0] compress(input logic [SUM-1:0] a, input logic [SUM-1:0] b,
                                                input logic [SUM-1:0] c);
    logic [SUM-1:0] total;
    logic [SUM-1:0] carry;
    total = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, total};
  endfunction

  function automatic logic [ROWS*SUM-1:0] level(input logic [ROWS*SUM-1:0] rows);
    logic [ROWS*SUM-1:0] result;
    result = '0;
    for (int group = 0; group < ROWS / 3; group++) begin
      result[2*SUM*group +: 2*SUM] = compress(rows[3*SUM*group +: SUM], rows[3*SUM*group+SUM +: SUM],
                                              rows[3*SUM*group+2*SUM +: SUM]);
    end
    for (int rest = 0; rest < ROWS % 3; rest++) begin
      result[SUM*(2*(ROWS/3)+rest) +: SUM] = rows[SUM*(3*(ROWS/3)+rest) +: SUM];
    end
    return result;
  endfunction

  // MULTIPLY, FIRST STAGE
  // 19 rows down to 6. Real part x_r y_r - x_i y_i, imaginary part x_r y_i + x_i y_r; the conjugate of y
  // flips the y_i rows and a subtracted product flips them all.
  localparam int PARTIAL = 6;

  logic [ROWS*SUM-1:0]    rows_real;
  logic [ROWS*SUM-1:0]    rows_imaginary;
  logic [ROWS*SUM-1:0]    reduced_real;
  logic [ROWS*SUM-1:0]    reduced_imaginary;
  logic [PARTIAL*SUM-1:0] partial_real;
  logic [PARTIAL*SUM-1:0] partial_imaginary;

  assign rows_real = rows_of(x_real, y_real, op[1].negate, x_imaginary, y_imaginary,
                             !op[1].conj ^ op[1].negate);
  assign rows_imaginary = rows_of(x_real, y_imaginary, op[1].conj ^ op[1].negate, x_imaginary, y_real,
                                  op[1].negate);
  assign reduced_real = level(level(level(rows_real)));
  assign reduced_imaginary = level(level(level(rows_imaginary)));

  always_ff @(posedge clk) begin
    partial_real <= reduced_real[PARTIAL*SUM-1:0];
    partial_imaginary <= reduced_imaginary[PARTIAL*SUM-1:0];
  end

  // MULTIPLY, SECOND STAGE, AND ACCUMULATE
  // The running sum stays in carry-save form and joins the product's rows, so the loop has no carry chain.
  logic [2*SUM-1:0] saved_real;
  logic [2*SUM-1:0] saved_imaginary;
  logic [2*SUM-1:0] resolve_real;
  logic [2*SUM-1:0] resolve_imaginary;
  logic             accumulates;
  logic             adds_saved;
  logic [ROWS*SUM-1:0] sum_rows_real;
  logic [ROWS*SUM-1:0] sum_rows_imaginary;
  logic [ROWS*SUM-1:0] total_real;
  logic [ROWS*SUM-1:0] total_imaginary;

  // Decoded a stage early: they fan out to every saved bit
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulates <= 1'b0;
      adds_saved <= 1'b0;
    end else begin
      accumulates <= op[1].kind != 3'd0;
      adds_saved <= op[1].kind != 3'd0 && !op[1].first;
    end
  end

  assign sum_rows_real = (ROWS*SUM)'({saved_real & {2*SUM{adds_saved}}, partial_real});
  assign sum_rows_imaginary = (ROWS*SUM)'({saved_imaginary & {2*SUM{adds_saved}}, partial_imaginary});
  assign total_real = level(level(level(level(sum_rows_real))));
  assign total_imaginary = level(level(level(level(sum_rows_imaginary))));

  always_ff @(posedge clk) begin
    if (accumulates) begin
      saved_real <= total_real[2*SUM-1:0];
      saved_imaginary <= total_imaginary[2*SUM-1:0];
    end
    resolve_real <= total_real[2*SUM-1:0];
    resolve_imaginary <= total_imaginary[2*SUM-1:0];
  end

  // CARRY-PROPAGATE ADD IN THREE CHUNKS
  // Bits 18:0, 37:19 and 55:38, one chunk a cycle; the extra low bit of an add carries the held carry in.
  localparam int CHUNK0 = 19;
  localparam int CHUNK1 = 19;
  localparam int CHUNK2 = SUM - CHUNK0 - CHUNK1;
  localparam int UPPER = SUM - CHUNK0;

  logic [CHUNK0:0]   chunk0_real;
  logic [CHUNK0:0]   chunk0_imaginary;
  logic [2*UPPER-1:0] upper_real;
  logic [2*UPPER-1:0] upper_imaginary;

  always_ff @(posedge clk) begin
    chunk0_real <= {1'b0, resolve_real[CHUNK0-1:0]} + {1'b0, resolve_real[SUM+CHUNK0-1:SUM]};
    chunk0_imaginary <= {1'b0, resolve_imaginary[CHUNK0-1:0]} + {1'b0, resolve_imaginary[SUM+CHUNK0-1:SUM]};
    upper_real <= {resolve_real[2*SUM-1:SUM+CHUNK0], resolve_real[SUM-1:CHUNK0]};
    upper_imaginary <= {resolve_imaginary[2*SUM-1:SUM+CHUNK0], resolve_imaginary[SUM-1:CHUNK0]};
  end

  logic [CHUNK1+1:0]  chunk1_sum_real;
  logic [CHUNK1+1:0]  chunk1_sum_imaginary;
  logic [CHUNK1:0]    chunk1_real;          // carry and sum
  logic [CHUNK1:0]    chunk1_imaginary;
  logic [CHUNK0-1:0]  chunk0_held_real;
  logic [CHUNK0-1:0]  chunk0_held_imaginary;
  logic [2*CHUNK2-1:0] top_real;
  logic [2*CHUNK2-1:0] top_imaginary;

  assign chunk1_sum_real = {1'b0, upper_real[CHUNK1-1:0], 1'b1}
                         + {1'b0, upper_real[UPPER+CHUNK1-1:UPPER], chunk0_real[CHUNK0]};
  assign chunk1_sum_imaginary = {1'b0, upper_imaginary[CHUNK1-1:0], 1'b1}
                              + {1'b0, upper_imaginary[UPPER+CHUNK1-1:UPPER], chunk0_imaginary[CHUNK0]};

  always_ff @(posedge clk) begin
    chunk1_real <= chunk1_sum_real[CHUNK1+1:1];
    chunk1_imaginary <= chunk1_sum_imaginary[CHUNK1+1:1];
    chunk0_held_real <= chunk0_real[CHUNK0-1:0];
    chunk0_held_imaginary <= chunk0_imaginary[CHUNK0-1:0];
    top_real <= {upper_real[2*UPPER-1:UPPER+CHUNK1], upper_real[UPPER-1:CHUNK1]};
    top_imaginary <= {upper_imaginary[2*UPPER-1:UPPER+CHUNK1], upper_imaginary[UPPER-1:CHUNK1]};
  end

  logic [CHUNK2:0]    chunk2_sum_real;
  logic [CHUNK2:0]    chunk2_sum_imaginary;
  logic [CHUNK2-1:0]  chunk2_real;
  logic [CHUNK2-1:0]  chunk2_imaginary;
  logic [CHUNK1-1:0]  chunk1_held_real;
  logic [CHUNK1-1:0]  chunk1_held_imaginary;
  logic [CHUNK0-1:0]  chunk0_late_real;
  logic [CHUNK0-1:0]  chunk0_late_imaginary;

  assign chunk2_sum_real = {top_real[CHUNK2-1:0], 1'b1} + {top_real[2*CHUNK2-1:CHUNK2], chunk1_real[CHUNK1]};
  assign chunk2_sum_imaginary = {top_imaginary[CHUNK2-1:0], 1'b1}
                              + {top_imaginary[2*CHUNK2-1:CHUNK2], chunk1_imaginary[CHUNK1]};

  always_ff @(posedge clk) begin
    chunk2_real <= chunk2_sum_real[CHUNK2:1];
    chunk2_imaginary <= chunk2_sum_imaginary[CHUNK2:1];
    chunk1_held_real <= chunk1_real[CHUNK1-1:0];
    chunk1_held_imaginary <= chunk1_imaginary[CHUNK1-1:0];
    chunk0_late_real <= chunk0_held_real;
    chunk0_late_imaginary <= chunk0_held_imaginary;
  end

  // Product or accumulated sum of the operation in stage 6
  logic signed [SUM-1:0] acc_real;
  logic signed [SUM-1:0] acc_imaginary;

  assign acc_real = {chunk2_real, chunk1_held_real, chunk0_late_real};
  assign acc_imaginary = {chunk2_imaginary, chunk1_held_imaginary, chunk0_late_imaginary};

  // CAPTURED FIRST FACTOR
  // A pair product or a 2x2 minor of R, exact, read by the operation issued seven steps after its own
  always_ff @(posedge clk) begin
    if (op[6].kind == CAPTURE) begin
      first_real <= acc_real[XW-1:0];
      first_imaginary <= acc_imaginary[XW-1:0];
    end
  end

  // ADJUGATE EXPONENT
  // The first pass ORs every exact entry, each negative part complemented, so the bit length is that of
  // the largest two's complement field; the exponent leaves every rounded part within 2^15.
  logic [SUM-2:0]    spread;
  logic [5:0]        spread_length;
  logic [5:0]        exponent;

  function automatic logic [SUM-2:0] ones(input logic signed [SUM-1:0] value);
    return value[SUM-2:0] ^ {(SUM-1){value[SUM-1]}};
  endfunction

  always_ff @(posedge clk) begin
    if (start && !running) begin
      spread <= '0;
    end else if (op[6].kind == ADJ && !op[6].pass) begin
      spread <= spread | ones(acc_real) | ones(acc_imaginary);
    end
  end

  always_comb begin
    spread_length = 6'd0;
    for (int bit_index = 0; bit_index < SUM - 1; bit_index++) begin
      if (spread[bit_index]) begin
        spread_length = 6'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op[6].latch) begin
      exponent <= spread_length > 6'(ADJUGATE_BITS) ? spread_length - 6'(ADJUGATE_BITS) : 6'd0;
    end
  end

  // R'S EXPONENT
  // The bit length of R's largest two's complement field, taken at the start: the R broadcast rounds R for
  // the lanes by the exponent that leaves every part within 2^13, and the turned R entries take it too.
  localparam int LANE_R_BITS = 13;
  logic [15:0] r_spread;
  logic [4:0]  r_length;
  logic [1:0]  r_exponent;

  function automatic logic [15:0] r_spread_next(input logic [339:0] entries);
    logic [15:0] spread_bits;
    spread_bits = '0;
    for (int part = 0; part < 20; part++) begin
      spread_bits = spread_bits | (entries[17*part +: 16] ^ {16{entries[17*part+16]}});
    end
    return spread_bits;
  endfunction

  always_ff @(posedge clk) begin
    if (start && !running) begin
      r_spread <= r_spread_next(bank);
    end
  end

  always_comb begin
    r_length = 5'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (r_spread[bit_index]) begin
        r_length = 5'(bit_index + 1);
      end
    end
    r_exponent = r_length > 5'(LANE_R_BITS) ? 2'(r_length - 5'(LANE_R_BITS)) : 2'd0;
  end

  // ROUND THE SECOND PASS AND THE TURNED ENTRIES
  // rnd(v, e) is ((v >> (e - 1)) + 1) >> 1: shift in stage 6, round and write in stage 7. A turned R entry
  // is rounded by 16 bits and R's exponent, a turned adjugate entry by 16.
  logic signed [22:0] shifted_real;
  logic signed [22:0] shifted_imaginary;
  logic               shifted_round;
  logic signed [22:0] rounded_real;
  logic signed [22:0] rounded_imaginary;
  logic [5:0]         round_amount;

  function automatic logic signed [22:0] shift_down(input logic signed [SUM-1:0] value,
                                                    input logic [5:0] amount);
    logic signed [SUM-1:0] result;
    result = amount == 6'd0 ? value : value >>> (amount - 6'd1);
    return result[22:0];
  endfunction

  assign round_amount = op[6].kind != TURN ? exponent : op[6].index < 4'd5 ? 6'd16 + 6'(r_exponent) : 6'd16;

  always_ff @(posedge clk) begin
    if ((op[6].kind == ADJ && op[6].pass) || op[6].kind == TURN) begin
      shifted_real <= shift_down(acc_real, round_amount);
      shifted_imaginary <= shift_down(acc_imaginary, round_amount);
      shifted_round <= round_amount != 6'd0;
    end
  end

  logic               writing_adjugate;
  logic               writing_turned;
  logic               turned_r;

  assign writing_adjugate = op[7].kind == ADJ && op[7].pass;
  assign writing_turned = op[7].kind == TURN;
  assign turned_r = op[7].index < 4'd5;
  assign rounded_real = shifted_round ? (shifted_real + 23'sd1) >>> 1 : shifted_real;
  assign rounded_imaginary = shifted_round ? (shifted_imaginary + 23'sd1) >>> 1 : shifted_imaginary;

  // RANK 4: lg of each |R_kk|^2
  logic [33:0] log_value;
  logic        log_valid;
  logic        log_first;
  logic        log_last;
  logic [5:0]  log_length;
  logic [5:0]  length_next;
  logic        length_valid;
  logic        length_first;
  logic        length_last;
  logic        length_zero;
  logic [33:0] length_value;
  logic [33:0] log_input;
  logic [5:0]  input_length;
  logic        input_valid;
  logic        input_first;
  logic        input_last;
  logic        input_zero;
  logic [5:0]  term_length;
  logic [7:0]  term_fraction;
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic        term_zero;
  logic [6:0]  fraction;
  logic [7:0]  fraction_log;
  logic [7:0]  length_sum;
  logic [9:0]  fraction_sum;
  logic        sum_zero;
  logic        sum_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
      length_valid <= 1'b0;
      input_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      log_valid <= op[6].kind == DIAG_R;
      length_valid <= log_valid;
      input_valid <= length_valid;
      term_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    log_value <= acc_real[33:0];
    log_first <= op[6].index == 4'd0;
    log_last <= op[6].last;
  end

  always_comb begin
    length_next = 6'd0;
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      if (log_value[bit_index]) begin
        length_next = 6'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    log_length <= length_next;
    length_value <= log_value;
    length_zero <= log_value == 34'd0;
    length_first <= log_first;
    length_last <= log_last;
  end

  always_ff @(posedge clk) begin
    log_input <= length_value << 6'(34 - log_length);
    input_length <= log_length;
    input_zero <= length_zero;
    input_first <= length_first;
    input_last <= length_last;
  end

  // log_input holds the value with its leading one at bit 33
  assign fraction = log_input[32:26];

  csi_pivot_log2_table u_log2 (
    .index (fraction),
    .value (fraction_log)
  );

  always_ff @(posedge clk) begin
    term_length <= 6'(input_length - 6'd1);
    term_fraction <= fraction_log;
    term_zero <= input_zero;
    term_first <= input_first;
    term_last <= input_last;
  end

  // Integer and fraction parts are summed apart, so each add is short; 2048 is 8 in the integer part.
  always_ff @(posedge clk) begin
    if (term_valid) begin
      length_sum <= (term_first ? 8'd8 : length_sum) + {2'b00, term_length};
      fraction_sum <= (term_first ? 10'd0 : fraction_sum) + {2'b00, term_fraction};
      sum_zero <= (term_first ? 1'b0 : sum_zero) || term_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= term_valid && term_last;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    base[363:362] <= r_exponent;
    if (writing_adjugate) begin
      // Constant bit positions only, so that every tool reads the bank writes alike
      for (int entry = 0; entry < 10; entry++) begin
        if (op[7].index == 4'(entry)) begin
          base[34*entry +: 34] <= {rounded_imaginary[16:0], rounded_real[16:0]};
        end
      end
    end
    if (writing_turned) begin
      for (int entry = 0; entry < 5; entry++) begin
        if (op[7].index == 4'(entry)) begin
          base[364 + 30*entry +: 30] <= {rounded_imaginary[14:0], rounded_real[14:0]};
        end
      end
      for (int entry = 0; entry < 4; entry++) begin
        if (op[7].index == 4'(5 + entry)) begin
          base[514 + 34*entry +: 34] <= {rounded_imaginary[16:0], rounded_real[16:0]};
        end
      end
    end
    if (op[7].latch) begin
      base[345:340] <= exponent;
    end
    if (sum_done) begin
      base[361:346] <= sum_zero ? 16'd0 : {length_sum + {6'd0, fraction_sum[9:8]}, fraction_sum[7:0]};
    end
  end

  // CHECKS
  // Every rounded part fits its field: 17 bits for the adjugate and its turned entries, 15 for R's
  rounded_range : assert property (@(posedge clk) disable iff (rst)
      !((writing_adjugate || (writing_turned && !turned_r)) && (rounded_real[22:16] != {7{rounded_real[16]}}
      || rounded_imaginary[22:16] != {7{rounded_imaginary[16]}})));
  turned_range : assert property (@(posedge clk) disable iff (rst)
      !(writing_turned && turned_r && (rounded_real[22:14] != {9{rounded_real[14]}}
      || rounded_imaginary[22:14] != {9{rounded_imaginary[14]}})));

endmodule
