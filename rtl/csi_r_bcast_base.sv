// Subband base engine: Gram and adjugate Gram of the scaled R, normalized, and the rank 4 score.
module csi_r_bcast_base (
    input  logic         clk,
    input  logic         rst,
    input  logic         start,          // bank holds a whole subband
    input  logic [339:0] bank,           // R entries, raw
    input  logic [16:0]  magnitude,      // OR of the absolute values in the bank
    output logic         bank_busy,      // bank still read by the schedule
    output logic         running,
    output logic         finish,         // pulse: base complete
    output logic [566:0] base
);

  typedef struct packed {
    logic [4:0] x;
    logic [4:0] y;
    logic       raw;
    logic       conj;
    logic       first;
    logic [2:0] kind;
    logic [3:0] index;
    logic       negate;
    logic       last;
    logic       phase;
    logic       push;
    logic [1:0] push_index;
    logic       push_phase;
    logic       latch;
    logic       latch_phase;
    logic       release_bank;
    logic       finish;
  } op_t;

  localparam logic [2:0] ACC = 3'd1;
  localparam logic [2:0] DIAG = 3'd2;
  localparam logic [2:0] OUT = 3'd3;
  localparam logic [2:0] TRIPLE_FIRST = 3'd4;
  localparam logic [2:0] TRIPLE_SECOND = 3'd5;
  localparam logic [2:0] DIAG_R = 3'd6;

  localparam int OPERAND = 21;
  localparam int SUM = 46;
  localparam int STAGES = 10;

  // SEQUENCER
  logic [6:0]  step;
  logic [30:0] word;
  op_t         op [STAGES];
  logic signed [5:0] scale;
  logic              scale_round;    // scale 1
  logic [3:0]        scale_left;     // minus the scale otherwise
  logic              zero;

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

  // Scale of R: bit length of the largest component, less 16
  logic [4:0] magnitude_length;

  always_comb begin
    magnitude_length = 5'd0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (magnitude[bit_index]) begin
        magnitude_length = 5'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !running) begin
      scale <= $signed({1'b0, magnitude_length}) - 6'sd16;
      scale_round <= magnitude_length == 5'd17;
      scale_left <= 4'(5'd16 - magnitude_length);
      zero <= magnitude == 17'd0;
    end
  end

  // OPERANDS
  logic signed [OPERAND-1:0] first_real;
  logic signed [OPERAND-1:0] first_imaginary;
  logic signed [OPERAND-1:0] adj_real [10];
  logic signed [OPERAND-1:0] adj_imaginary [10];

  function automatic logic [2*OPERAND:0] fetch(input logic [4:0] code, input logic [339:0] entries,
                                              input logic signed [OPERAND-1:0] adj_re [10],
                                              input logic signed [OPERAND-1:0] adj_im [10],
                                              input logic signed [OPERAND-1:0] t_re,
                                              input logic signed [OPERAND-1:0] t_im);
    logic signed [OPERAND-1:0] re;
    logic signed [OPERAND-1:0] im;
    logic                      from_r;
    re = '0;
    im = '0;
    from_r = 1'b0;
    if (code == 5'd31) begin
      re = t_re;
      im = t_im;
    end else if (code[4]) begin
      for (int entry = 0; entry < 10; entry++) begin
        if (code[3:0] == 4'(entry)) begin
          re = adj_re[entry];
          im = adj_im[entry];
        end
      end
    end else begin
      from_r = 1'b1;
      for (int entry = 0; entry < 10; entry++) begin
        if (code[3:0] == 4'(entry)) begin
          re = OPERAND'($signed(entries[34*entry +: 17]));
          im = OPERAND'($signed(entries[34*entry+17 +: 17]));
        end
      end
    end
    return {from_r, re, im};
  endfunction

  logic signed [OPERAND-1:0] fetch_x_real;
  logic signed [OPERAND-1:0] fetch_x_imaginary;
  logic signed [OPERAND-1:0] fetch_y_real;
  logic signed [OPERAND-1:0] fetch_y_imaginary;
  logic                      fetch_x_r;
  logic                      fetch_y_r;

  assign {fetch_x_r, fetch_x_real, fetch_x_imaginary} = fetch(op[0].x, bank, adj_real, adj_imaginary,
                                                               first_real, first_imaginary);
  assign {fetch_y_r, fetch_y_real, fetch_y_imaginary} = fetch(op[0].y, bank, adj_real, adj_imaginary,
                                                               first_real, first_imaginary);

  logic signed [OPERAND-1:0] x1_real;
  logic signed [OPERAND-1:0] x1_imaginary;
  logic signed [OPERAND-1:0] y1_real;
  logic signed [OPERAND-1:0] y1_imaginary;
  logic                      x1_scaled;
  logic                      y1_scaled;

  always_ff @(posedge clk) begin
    x1_real <= fetch_x_real;
    x1_imaginary <= fetch_x_imaginary;
    y1_real <= fetch_y_real;
    y1_imaginary <= fetch_y_imaginary;
    x1_scaled <= fetch_x_r && !op[0].raw;
    y1_scaled <= fetch_y_r && !op[0].raw;
  end

  // Scaled R: rounded by one bit for scale 1, else shifted left exactly; R entries are 17 bits
  function automatic logic signed [OPERAND-1:0] scaled(input logic signed [OPERAND-1:0] value,
                                                       input logic enable, input logic round,
                                                       input logic [3:0] amount);
    logic signed [17:0] rounded;
    rounded = ($signed({value[16], value[16:0]}) + 18'sd1) >>> 1;
    if (!enable) begin
      return value;
    end
    if (round) begin
      return OPERAND'(rounded);
    end
    return value <<< amount;
  endfunction

  logic signed [OPERAND-1:0] x2_real;
  logic signed [OPERAND-1:0] x2_imaginary;
  logic signed [OPERAND-1:0] y2_real;
  logic signed [OPERAND-1:0] y2_imaginary;

  always_ff @(posedge clk) begin
    x2_real <= scaled(x1_real, x1_scaled, scale_round, scale_left);
    x2_imaginary <= scaled(x1_imaginary, x1_scaled, scale_round, scale_left);
    y2_real <= scaled(y1_real, y1_scaled, scale_round, scale_left);
    y2_imaginary <= scaled(y1_imaginary, y1_scaled, scale_round, scale_left);
  end

  // BOOTH ROWS
  // Radix-4 digits of y; a digit of -y is the same digit negated, so the signs of the
  // complex product and the conjugate cost no adder.
  localparam int DIGITS = (OPERAND + 1) / 2;
  localparam int ROWS = 2 * DIGITS + 1;

  function automatic logic [SUM-1:0] booth_row(input logic signed [OPERAND-1:0] x,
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

  function automatic logic [2:0] digit_bits(input logic signed [OPERAND-1:0] y, input int digit);
    logic [OPERAND+1:0] extended;
    extended = {y[OPERAND-1], y, 1'b0};
    for (int index = 0; index < DIGITS; index++) begin
      if (index == digit) begin
        return extended[2*index +: 3];
      end
    end
    return 3'd0;
  endfunction

  // Rows of a*b + c*d with the digits of b and d; each row's +1 of negation sits in a free low bit
  // of the next row, the last two in a row of their own.
  function automatic logic [ROWS*SUM-1:0] rows_of(input logic signed [OPERAND-1:0] a,
                                                  input logic signed [OPERAND-1:0] b, input logic flip_b,
                                                  input logic signed [OPERAND-1:0] c,
                                                  input logic signed [OPERAND-1:0] d, input logic flip_d);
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
  // 23 rows down to 8. Real part x_r y_r - x_i y_i, imaginary part x_r y_i + x_i y_r; the conjugate of y
  // flips the y_i rows.
  localparam int PARTIAL = 8;

  logic [ROWS*SUM-1:0]    rows_real;
  logic [ROWS*SUM-1:0]    rows_imaginary;
  logic [ROWS*SUM-1:0]    reduced_real;
  logic [ROWS*SUM-1:0]    reduced_imaginary;
  logic [PARTIAL*SUM-1:0] partial_real;
  logic [PARTIAL*SUM-1:0] partial_imaginary;

  assign rows_real = rows_of(x2_real, y2_real, 1'b0, x2_imaginary, y2_imaginary, !op[2].conj);
  assign rows_imaginary = rows_of(x2_real, y2_imaginary, op[2].conj, x2_imaginary, y2_real, 1'b0);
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

  function automatic logic accumulating(input logic [2:0] kind);
    return kind == ACC || kind == DIAG || kind == OUT || kind == DIAG_R;
  endfunction

  // Decoded a stage early: they fan out to every saved bit
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulates <= 1'b0;
      adds_saved <= 1'b0;
    end else begin
      accumulates <= accumulating(op[2].kind);
      adds_saved <= accumulating(op[2].kind) && !op[2].first;
    end
  end

  assign sum_rows_real = (ROWS*SUM)'({saved_real & {2*SUM{adds_saved}}, partial_real});
  assign sum_rows_imaginary = (ROWS*SUM)'({saved_imaginary & {2*SUM{adds_saved}}, partial_imaginary});
  assign total_real = level(level(level(level(level(sum_rows_real)))));
  assign total_imaginary = level(level(level(level(level(sum_rows_imaginary)))));

  always_ff @(posedge clk) begin
    if (accumulates) begin
      saved_real <= total_real[2*SUM-1:0];
      saved_imaginary <= total_imaginary[2*SUM-1:0];
    end
    resolve_real <= total_real[2*SUM-1:0];
    resolve_imaginary <= total_imaginary[2*SUM-1:0];
  end

  // CARRY-PROPAGATE ADD IN THREE CHUNKS
  // Bits 15:0, 30:16 and 45:31, one chunk a cycle; the extra low bit of an add carries the held carry in.
  localparam int CHUNK0 = 16;
  localparam int CHUNK1 = 15;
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

  // Product or accumulated sum of the operation in stage 7
  logic signed [SUM-1:0] acc_real;
  logic signed [SUM-1:0] acc_imaginary;

  assign acc_real = {chunk2_real, chunk1_held_real, chunk0_late_real};
  assign acc_imaginary = {chunk2_imaginary, chunk1_held_imaginary, chunk0_late_imaginary};

  // ROUND THE TRIPLE PRODUCTS
  logic signed [OPERAND-1:0] triple_real;
  logic signed [OPERAND-1:0] triple_imaginary;

  // Bits 36:15 of the product, plus one, halved
  function automatic logic signed [OPERAND-1:0] round16(input logic [SUM-1:0] value);
    logic [OPERAND:0] upper;
    upper = value[OPERAND+15:15] + (OPERAND+1)'(1);
    return upper[OPERAND:1];
  endfunction

  always_ff @(posedge clk) begin
    if (op[7].kind == TRIPLE_FIRST) begin
      first_real <= round16(acc_real);
      first_imaginary <= round16(acc_imaginary);
    end
    triple_real <= round16(acc_real);
    triple_imaginary <= round16(acc_imaginary);
  end

  // ADJUGATE ENTRIES
  // Low half in stage 8, high half in stage 9; a negated term is added as its complement with a carry in.
  localparam int ADJ_LOW = 11;
  localparam int ADJ_HIGH = OPERAND - ADJ_LOW;

  logic [ADJ_LOW+1:0]         adj_low_sum_real;
  logic [ADJ_LOW+1:0]         adj_low_sum_imaginary;
  logic [ADJ_LOW:0]           adj_low_real;          // carry and sum
  logic [ADJ_LOW:0]           adj_low_imaginary;
  logic [ADJ_LOW-1:0]         adj_acc_low_real;
  logic [ADJ_LOW-1:0]         adj_acc_low_imaginary;
  logic [ADJ_HIGH-1:0]        adj_term_high_real;
  logic [ADJ_HIGH-1:0]        adj_term_high_imaginary;
  logic [ADJ_HIGH:0]          adj_high_sum_real;
  logic [ADJ_HIGH:0]          adj_high_sum_imaginary;
  logic [ADJ_HIGH-1:0]        adj_acc_high_real;
  logic [ADJ_HIGH-1:0]        adj_acc_high_imaginary;
  logic signed [OPERAND-1:0]  adj_sum_real;
  logic signed [OPERAND-1:0]  adj_sum_imaginary;

  assign adj_low_sum_real = {1'b0, op[8].first ? '0 : adj_acc_low_real, 1'b1}
                          + {1'b0, triple_real[ADJ_LOW-1:0] ^ {ADJ_LOW{op[8].negate}}, op[8].negate};
  assign adj_low_sum_imaginary = {1'b0, op[8].first ? '0 : adj_acc_low_imaginary, 1'b1}
                               + {1'b0, triple_imaginary[ADJ_LOW-1:0] ^ {ADJ_LOW{op[8].negate}}, op[8].negate};

  always_ff @(posedge clk) begin
    adj_low_real <= adj_low_sum_real[ADJ_LOW+1:1];
    adj_low_imaginary <= adj_low_sum_imaginary[ADJ_LOW+1:1];
    adj_term_high_real <= triple_real[OPERAND-1:ADJ_LOW] ^ {ADJ_HIGH{op[8].negate}};
    adj_term_high_imaginary <= triple_imaginary[OPERAND-1:ADJ_LOW] ^ {ADJ_HIGH{op[8].negate}};
    if (op[8].kind == TRIPLE_SECOND) begin
      adj_acc_low_real <= adj_low_sum_real[ADJ_LOW:1];
      adj_acc_low_imaginary <= adj_low_sum_imaginary[ADJ_LOW:1];
    end
  end

  assign adj_high_sum_real = {op[9].first ? '0 : adj_acc_high_real, 1'b1}
                           + {adj_term_high_real, adj_low_real[ADJ_LOW]};
  assign adj_high_sum_imaginary = {op[9].first ? '0 : adj_acc_high_imaginary, 1'b1}
                                + {adj_term_high_imaginary, adj_low_imaginary[ADJ_LOW]};
  assign adj_sum_real = {adj_high_sum_real[ADJ_HIGH:1], adj_low_real[ADJ_LOW-1:0]};
  assign adj_sum_imaginary = {adj_high_sum_imaginary[ADJ_HIGH:1], adj_low_imaginary[ADJ_LOW-1:0]};

  always_ff @(posedge clk) begin
    if (op[9].kind == TRIPLE_SECOND) begin
      adj_acc_high_real <= adj_high_sum_real[ADJ_HIGH:1];
      adj_acc_high_imaginary <= adj_high_sum_imaginary[ADJ_HIGH:1];
      for (int entry = 0; entry < 10; entry++) begin
        if (op[9].last && op[9].index == 4'(entry)) begin
          adj_real[entry] <= adj_sum_real;
          adj_imaginary[entry] <= adj_sum_imaginary;
        end
      end
    end
  end

  // DIAGONALS AND EXPONENTS
  // The OR of the diagonals is kept as they arrive, in order 0 to 3.
  logic [SUM-3:0]    diagonal [4];
  logic [SUM-3:0]    diagonal_or;
  logic signed [6:0] exponent_next;
  logic signed [6:0] exponent;

  always_ff @(posedge clk) begin
    if (op[7].kind == DIAG) begin
      for (int field = 0; field < 4; field++) begin
        if (op[7].index[1:0] == 2'(field)) begin
          diagonal[field] <= acc_real[SUM-3:0];
        end
      end
      diagonal_or <= (op[7].index[1:0] == 2'd0 ? '0 : diagonal_or) | acc_real[SUM-3:0];
    end
  end

  // Bit length of the largest diagonal, less 15
  always_comb begin
    exponent_next = -7'sd15;
    for (int bit_index = 0; bit_index < SUM - 2; bit_index++) begin
      if (diagonal_or[bit_index]) begin
        exponent_next = 7'(bit_index - 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op[7].latch) begin
      exponent <= exponent_next;
    end
  end

  // NORMALIZE
  // rnd(v, e) is ((v >> (e - 1)) + 1) >> 1: shift, then round, then write
  logic signed [SUM-1:0] norm_real;
  logic signed [SUM-1:0] norm_imaginary;
  logic signed [6:0]     norm_exponent;
  logic                  norm_valid;
  logic [3:0]            norm_field;
  logic                  norm_phase;
  logic signed [18:0]    shifted_real;
  logic signed [18:0]    shifted_imaginary;
  logic                  shifted_round;
  logic                  shifted_valid;
  logic [3:0]            shifted_field;
  logic                  shifted_phase;
  logic signed [18:0]    rounded_real;
  logic signed [18:0]    rounded_imaginary;
  logic                  rounded_valid;
  logic [3:0]            rounded_field;
  logic                  rounded_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
      shifted_valid <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      norm_valid <= op[7].kind == OUT || op[7].push;
      shifted_valid <= norm_valid;
      rounded_valid <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    norm_exponent <= exponent;
    if (op[7].kind == OUT) begin
      norm_real <= acc_real;
      norm_imaginary <= acc_imaginary;
      norm_field <= op[7].index;
      norm_phase <= op[7].phase;
    end else begin
      for (int field = 0; field < 4; field++) begin
        if (op[7].push_index == 2'(field)) begin
          norm_real <= SUM'(diagonal[field]);
        end
      end
      norm_imaginary <= '0;
      norm_field <= {2'b00, op[7].push_index};
      norm_phase <= op[7].push_phase;
    end
  end

  function automatic logic signed [18:0] shift(input logic signed [SUM-1:0] value, input logic signed [6:0] amount);
    logic signed [SUM-1:0] result;
    if (amount > 7'sd0) begin
      result = value >>> 6'(amount - 7'sd1);
    end else begin
      result = value <<< 6'(-amount);
    end
    return result[18:0];
  endfunction

  always_ff @(posedge clk) begin
    shifted_real <= shift(norm_real, norm_exponent);
    shifted_imaginary <= shift(norm_imaginary, norm_exponent);
    shifted_round <= norm_exponent > 7'sd0;
    shifted_field <= norm_field;
    shifted_phase <= norm_phase;
  end

  // Normalized entries fit 17 bits, so the top two bits are dropped
  always_ff @(posedge clk) begin
    rounded_real <= shifted_round ? (shifted_real + 19'sd1) >>> 1 : shifted_real;
    rounded_imaginary <= shifted_round ? (shifted_imaginary + 19'sd1) >>> 1 : shifted_imaginary;
    rounded_field <= shifted_field;
    rounded_phase <= shifted_phase;
  end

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
      log_valid <= op[7].kind == DIAG_R;
      length_valid <= log_valid;
      input_valid <= length_valid;
      term_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    log_value <= acc_real[33:0];
    log_first <= op[7].index == 4'd0;
    log_last <= op[7].last;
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
    if (rounded_valid) begin
      // Constant bit positions only, so that every tool reads the bank writes alike
      for (int half = 0; half < 2; half++) begin
        for (int field = 0; field < 4; field++) begin
          if (rounded_phase == 1'(half) && rounded_field == 4'(field)) begin
            base[268*half + 16*field +: 16] <= rounded_real[15:0];
          end
        end
        for (int field = 4; field < 10; field++) begin
          if (rounded_phase == 1'(half) && rounded_field == 4'(field)) begin
            base[268*half + 64 + 34*(field-4) +: 34] <= {rounded_imaginary[16:0], rounded_real[16:0]};
          end
        end
      end
    end
    if (op[8].latch && !op[8].latch_phase) begin
      base[542:536] <= zero ? 7'd0 : 7'(exponent + 7'(2 * scale));
    end
    if (op[8].latch && op[8].latch_phase) begin
      base[550:543] <= zero ? 8'd0 : 8'(exponent + 8'(6 * scale) + 8'sd64);
    end
    if (sum_done) begin
      base[566:551] <= sum_zero ? 16'd0 : {length_sum + {6'd0, fraction_sum[9:8]}, fraction_sum[7:0]};
    end
  end

endmodule
