  // ROOT OPERATIONS
  // A value that enters the inverse square root is a root operation, whose root sum arrives eight cycles
  // later. The unit keeps no valid bit of its root pipeline, so the miter counts the stages here. No root
  // operation is in flight when the QR's clock gate closes, so the count runs on the free clock.
  logic [7:0] root_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      root_stage <= 8'd0;
    end else begin
      root_stage <= {root_stage[6:0], original.control.root_value_valid};
    end
  end

  // SQUARE ROOT PIPELINE
  // The mutated copy loads result_mantissa in every cycle, so its root pipeline matches the original's
  // only in the stage that holds a root operation. These three invariants say so and are proved with
  // the outputs.
  assign helper_obligation =
      (!root_stage[5] || original.u_rsqrt.result_mantissa == mutant.u_rsqrt.result_mantissa)
      && (!root_stage[6]
          || {original.u_rsqrt.root_save, original.u_rsqrt.root_carry, original.u_rsqrt.root_bottom,
              original.u_rsqrt.root_bottom_carry}
             == {mutant.u_rsqrt.root_save, mutant.u_rsqrt.root_carry, mutant.u_rsqrt.root_bottom,
                 mutant.u_rsqrt.root_bottom_carry})
      && (!root_stage[7] || original.u_rsqrt.root_sum == mutant.u_rsqrt.root_sum);

  // READ TIME OF THE ROOT
  // The vector step reads root_next in the cycle that a root sum arrives. The miter assumes this of the
  // original unit, and a run of its own proves it.
  assign helper_assumption = original.control_early.step.operation != original.OP_VECTOR || root_stage[7];
