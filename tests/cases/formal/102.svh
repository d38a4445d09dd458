  // The mutated pivot unit keeps multiplying after a chain's last product, so its lane's gate stays open
  // and the whole lane keeps loading while the original lane's gate is closed. The copies then differ in
  // registers that nothing reads until they are loaded again. The invariants below say which registers
  // agree and when, and the assumption says that the original lane is drained whenever its gate is closed.
  `define SAME(name) (original.name == mutant.name)

  // HISTORY OF THE ORIGINAL
  logic original_open;
  logic open_before;
  logic open_twice;
  logic products_since_reset;
  logic partial_live;
  logic determinant_live;

  assign original_open = rst || test_mode || original.gate_enable;

  always_ff @(posedge clk) begin
    open_before <= original_open;
    open_twice <= open_before;
    products_since_reset <= !rst && (products_since_reset || original.u_pivot.read_valid);
    partial_live <= !rst && original.u_pivot.digit_valid;
    determinant_live <= !rst && partial_live && (original.u_pivot.partial_clear || determinant_live);
  end

  // GRAM ENTRIES
  logic gram_agree;

  assign gram_agree =
      (!open_before || `SAME(u_gram.real_used) && `SAME(u_gram.real_negative) && `SAME(u_gram.imag_used)
                       && `SAME(u_gram.imag_negative) && `SAME(u_gram.turn_odd))
      && (!original.u_gram.entry_valid
          || `SAME(u_gram.entry_real) && `SAME(u_gram.entry_imag) && `SAME(u_gram.entry_carry)
             && `SAME(u_gram.entry_odd) && `SAME(u_gram.entry_extra) && `SAME(u_gram.entry_doubled)
             && `SAME(u_gram.entry_step))
      && (!original.u_gram.x_valid
          || `SAME(u_gram.x_lower) && `SAME(u_gram.x_real_upper) && `SAME(u_gram.x_imag_upper)
             && `SAME(u_gram.x_odd) && `SAME(u_gram.x_extra) && `SAME(u_gram.x_doubled) && `SAME(u_gram.x_step))
      && (!original.u_gram.half_valid
          || `SAME(u_gram.half_x) && `SAME(u_gram.five_lower) && `SAME(u_gram.sixty_five_lower)
             && `SAME(u_gram.half_odd) && `SAME(u_gram.half_extra) && `SAME(u_gram.half_doubled)
             && `SAME(u_gram.half_step))
      && (!original.u_gram.five_valid
          || `SAME(u_gram.five) && `SAME(u_gram.sixty_five) && `SAME(u_gram.five_x) && `SAME(u_gram.five_odd)
             && `SAME(u_gram.five_extra) && `SAME(u_gram.five_doubled) && `SAME(u_gram.five_step))
      && (!original.u_gram.split_valid
          || `SAME(u_gram.split_upper) && `SAME(u_gram.split_sixty_five) && `SAME(u_gram.split_carry)
             && `SAME(u_gram.split_doubled) && `SAME(u_gram.split_step))
      && (!original.u_gram.value_valid
          || `SAME(u_gram.value_lower) && `SAME(u_gram.value_upper) && `SAME(u_gram.value_sixty_five)
             && `SAME(u_gram.value_doubled) && `SAME(u_gram.value_step))
      && (original.u_gram.term_add == 8'd0 && original.u_gram.term_subtract == 8'd0 || `SAME(u_gram.term))
      && `SAME(u_gram.sum_low) && `SAME(u_gram.sum_middle) && `SAME(u_gram.sum_high) && `SAME(u_gram.low_carry)
      && `SAME(u_gram.middle_carry);

  // DETERMINANTS
  // The mutated copy's flag never falls, so the copies' multipliers agree only while the original's is high.
  logic pivot_agree;

  assign pivot_agree =
      (!original.u_pivot.read_valid
       || `SAME(u_pivot.read_first) && `SAME(u_pivot.read_second) && `SAME(u_pivot.read_square))
      && (!original.u_pivot.multiplying
          || mutant.u_pivot.multiplying && `SAME(u_pivot.digit) && `SAME(u_pivot.first_operand)
             && `SAME(u_pivot.second_operand) && `SAME(u_pivot.product_negative)
             && `SAME(u_pivot.product_first))
      && (!original.u_pivot.half_valid
          || mutant.u_pivot.half_valid && `SAME(u_pivot.half_sum) && `SAME(u_pivot.half_carry)
             && `SAME(u_pivot.half_digit) && `SAME(u_pivot.half_negative) && `SAME(u_pivot.half_clear))
      && (!original.u_pivot.digit_valid
          || mutant.u_pivot.digit_valid && `SAME(u_pivot.digit_lower) && `SAME(u_pivot.digit_lower_carry)
             && `SAME(u_pivot.digit_sum) && `SAME(u_pivot.digit_carry) && `SAME(u_pivot.digit_negative)
             && `SAME(u_pivot.digit_place) && `SAME(u_pivot.digit_clear))
      && (!partial_live
          || `SAME(u_pivot.partial) && `SAME(u_pivot.partial_carry) && `SAME(u_pivot.partial_clear))
      && (!determinant_live
          || `SAME(u_pivot.determinant_lower) && `SAME(u_pivot.determinant_middle)
             && `SAME(u_pivot.determinant_upper) && `SAME(u_pivot.lower_carry) && `SAME(u_pivot.middle_carry))
      && (!(mutant.u_pivot.half_valid || mutant.u_pivot.digit_valid) || mutant.u_pivot.multiplying)
      && (!mutant.u_pivot.multiplying || products_since_reset);

  // LOG2 AND SCORES
  logic score_agree;

  assign score_agree =
      (!open_before || `SAME(u_pivot.rank4_lower))
      && (!(open_before && open_twice) || `SAME(u_pivot.chain_rank4))
      && (!original.u_pivot.gather_valid
          || `SAME(u_pivot.gather_value) && `SAME(u_pivot.gather_pending) && `SAME(u_pivot.gather_kind)
             && `SAME(u_pivot.gather_field))
      && (!original.u_pivot.input_valid
          || `SAME(u_pivot.input_value) && `SAME(u_pivot.input_kind) && `SAME(u_pivot.input_field))
      && (!original.u_pivot.stage1_valid
          || `SAME(u_pivot.stage1_value) && `SAME(u_pivot.stage1_positive) && `SAME(u_pivot.stage1_leading)
             && `SAME(u_pivot.stage1_kind) && `SAME(u_pivot.stage1_field))
      && (!original.u_pivot.stage2_valid
          || `SAME(u_pivot.stage2_fraction) && `SAME(u_pivot.stage2_characteristic)
             && `SAME(u_pivot.stage2_positive) && `SAME(u_pivot.stage2_field))
      && (!original.u_pivot.stage3_valid
          || `SAME(u_pivot.stage3_log) && `SAME(u_pivot.stage3_positive) && `SAME(u_pivot.stage3_offset)
             && `SAME(u_pivot.stage3_upper) && `SAME(u_pivot.stage3_upper_carry) && `SAME(u_pivot.stage3_field));

  assign helper_obligation = gram_agree && pivot_agree && score_agree;

  // DRAINED WHILE CLOSED
  // While the original lane's gate is closed, a clock edge would change nothing in it that is read later.
  // The sums of the Gram entries are cleared or hold no pending carry, which holds only once a chain
  // has run since the reset, and the mutated copy's gate is open only then.
  logic gram_quiet;
  logic sums_settled;
  logic pivot_quiet;

  assign gram_quiet = !original.u_gram.entry_valid && !original.u_gram.x_valid && !original.u_gram.half_valid
      && !original.u_gram.five_valid && !original.u_gram.split_valid && !original.u_gram.value_valid
      && original.u_gram.term_add == 8'd0 && original.u_gram.term_subtract == 8'd0;
  assign sums_settled = original.u_gram.term_clear == 8'b0011_1111
      && original.u_gram.low_carry == 8'd0 && original.u_gram.middle_carry == 8'd0
      && original.u_gram.sum_low[0] == 8'd0 && original.u_gram.sum_middle[0] == 7'd0
      && original.u_gram.sum_high[0] == 7'd0
      && original.u_gram.sum_low[1] == 8'd0 && original.u_gram.sum_middle[1] == 7'd0
      && original.u_gram.sum_high[1] == 7'd0
      && original.u_gram.sum_low[2] == 8'd0 && original.u_gram.sum_middle[2] == 7'd0
      && original.u_gram.sum_high[2] == 7'd0
      && original.u_gram.sum_low[3] == 8'd0 && original.u_gram.sum_middle[3] == 7'd0
      && original.u_gram.sum_high[3] == 7'd0
      && original.u_gram.sum_low[4] == 8'd0 && original.u_gram.sum_middle[4] == 7'd0
      && original.u_gram.sum_high[4] == 7'd0
      && original.u_gram.sum_low[5] == 8'd0 && original.u_gram.sum_middle[5] == 7'd0
      && original.u_gram.sum_high[5] == 7'd0;
  assign pivot_quiet = !original.pivot_start && original.pivot_capture == 3'd0
      && original.u_pivot.read_select == 6'd0 && original.u_pivot.log_select == 5'd0 && !partial_live;

  // SCHEDULE OF THE ORIGINAL
  // The Gram step and its one-hot slot move together, entries are issued and determinants read only in
  // cycles that follow an open one, and a chain's rank 4 score leaves two open cycles after it settles.
  assign helper_assumption =
      original.u_gram.slot == 24'(1) << original.step
      && (!original.u_gram.issue || open_before)
      && (!(original.u_pivot.log_select[2] || original.u_pivot.log_select[4]) || determinant_live)
      && (!original.u_pivot.stage3_valid || open_before && open_twice)
      && (original_open || gram_quiet && pivot_quiet && (!products_since_reset || sums_settled));

  `undef SAME
