  // SQUARE ROOT PIPELINE
  // The mutated copy loads result_mantissa in every cycle, so its root pipeline matches the original's
  // only in the stage that holds a root operation. These three invariants say so and are proved with
  // the outputs.
  assign helper_obligation =
      (!original.u_rsqrt.result_root || original.u_rsqrt.result_mantissa == mutant.u_rsqrt.result_mantissa)
      && (!original.u_rsqrt.root_product_valid
          || {original.u_rsqrt.root_save, original.u_rsqrt.root_carry, original.u_rsqrt.root_bottom,
              original.u_rsqrt.root_bottom_carry}
             == {mutant.u_rsqrt.root_save, mutant.u_rsqrt.root_carry, mutant.u_rsqrt.root_bottom,
                 mutant.u_rsqrt.root_bottom_carry})
      && (!original.u_rsqrt.root_sum_valid || original.u_rsqrt.root_sum == mutant.u_rsqrt.root_sum);

  // READ TIME OF THE ROOT
  // The vector step reads root_next and root_scaled_next in the cycle that a root sum arrives. The
  // miter assumes this of the original unit, and a run of its own proves it.
  assign helper_assumption = original.control_early.step.operation != original.OP_VECTOR
                             || original.u_rsqrt.root_sum_valid;
