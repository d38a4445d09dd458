  // READ WORD
  // The mutated buffer loads its read word in every cycle, so the copies hold different words between
  // reads. The QR takes a word of buffer 0 only at steps 3 to 10 of a subband (the capture, and the norm's
  // load at step 3), three cycles after its read at steps 0 to 7. That read reaches the macro in the next
  // cycle and opens the original's read gate in the one after, so both copies load the word from the
  // macro in the cycle before it is taken. Before the reset the original's state is arbitrary, so the
  // schedule holds from the first compared cycle on.
  logic reading;
  logic [6:0] step;

  assign reading = compare && original.u_qr.busy && !original.u_qr.buffer_select;
  assign step = original.u_qr.step;

  assign helper_obligation =
      (!(compare && original.u_qr.control_early.step.capture_valid)
       || original.u_qr.busy && step >= 7'd2 && step <= 7'd9)
      && (!(compare && original.u_qr.control_early.step.norm_load)
          || original.u_qr.busy && step >= 7'd2 && step <= 7'd5)
      && (!(compare && original.u_qr.control.capture_valid)
          || original.u_qr.busy && step >= 7'd3 && step <= 7'd10)
      && (!(compare && original.u_qr.control.norm_load)
          || original.u_qr.busy && step >= 7'd3 && step <= 7'd6)
      && (!(reading && step >= 7'd1 && step <= 7'd8)
          || original.u_chbuf0.macro_request && !original.u_chbuf0.macro_write)
      && (!(reading && step >= 7'd2 && step <= 7'd9) || original.u_chbuf0.read_done)
      && (!(reading && step >= 7'd3 && step <= 7'd10)
          || original.u_chbuf0.read_data == mutant.u_chbuf0.read_data);
  assign helper_assumption = 1'b1;
