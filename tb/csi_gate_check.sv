// Schedule check bound to every clock gate cell: test enable, enable after reset, and the fixed schedules.
module csi_gate_check (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  localparam string MACRO_NAMES [6] = '{"u_chbuf0", "u_chbuf1", "u_rbuf0", "u_rbuf1", "u_score0", "u_score1"};
  localparam int QR_STEPS = 96;
  localparam int LANE_TAIL = 14;         // the last chain's scores leave 13 cycles after the subband
  localparam int QUIET_AFTER_RESET = 16;

  localparam int KIND_READ = 0;
  localparam int KIND_QR = 1;
  localparam int KIND_LANE = 2;
  localparam int KIND_UNIT = 3;

  string name;
  int kind;
  int macro;
  int gate;
  int lane_subband;
  string lane_holds;

  function automatic bit contains(string text, string part);
    for (int position = 0; position + part.len() <= text.len(); position++)
      if (text.substr(position, position + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Gates of the RTL: six read gates, the QR, one gate a lane, the ingress write side and the wideband unit
  string unit_names [$];

  initial begin
    name = $sformatf("%m");
    macro = -1;
    gate = -1;
    kind = KIND_UNIT;
    wait (csi_schedule::lanes != 0);
    lane_subband = csi_schedule::subband_cycles();
    if (csi_schedule::interlock_holds())
      lane_holds = " with holds at report boundaries";
    else
      lane_holds = "";
    unit_names.push_back("u_qr");
    for (int lane = 0; lane < csi_schedule::lanes; lane++)
      unit_names.push_back($sformatf("g_lane[%0d]", lane));
    unit_names.push_back("u_ingress");
    unit_names.push_back("u_wideband");
    if (contains(name, "u_read_gate")) begin
      kind = KIND_READ;
      for (int index = 0; index < 6; index++)
        if (contains(name, MACRO_NAMES[index]))
          macro = index;
      gate = macro;
    end else begin
      foreach (unit_names[index])
        if (contains(name, unit_names[index]))
          gate = 6 + index;
      if (contains(name, "u_qr"))
        kind = KIND_QR;
      else if (contains(name, "u_lane"))
        kind = KIND_LANE;
    end
    if (gate < 0)
      $error("clock gate check in %s: not a gate of the design", name);
    else
      csi_schedule::gates_checked[gate] = 1'b1;
  end

  // Each checker prints its first failure only, so that one stuck signal does not hide the others
  localparam int PRINT_LIMIT = 1;
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    csi_schedule::errors++;
    if (failures <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s: %s", csi_schedule::cycle, name, message);
  endtask

  int since_reset;
  int open_run;
  bit run_reset;

  initial begin
    since_reset = 0;
    open_run = 0;
    run_reset = 1'b0;
  end

  // A lane's gate is open for whole subbands and then its last scores. With four lanes the interlock may also
  // hold the start of a report's second subband. A hold longer than the tail closes the gate, so a report
  // boundary adds at most the tail to a run, and the n - 1 starts after the first in a run of n subbands meet
  // at most one boundary in 18.
  function automatic bit whole_lane_run(int cycles);
    int subbands;
    int held;
    subbands = (cycles - LANE_TAIL) / lane_subband;
    held = (cycles - LANE_TAIL) % lane_subband;
    if (subbands < 1)
      return 1'b0;
    if (!csi_schedule::interlock_holds())
      return held == 0;
    return held <= LANE_TAIL * ((subbands - 1 + 17) / 18);
  endfunction

  // ENA and SE are sampled at the edge that the cell's latch passes them to
  always @(posedge CLK) begin
    if (csi_schedule::engine_reset)
      since_reset = 0;
    else if (since_reset < 1000)
      since_reset++;

    if (csi_schedule::checking) begin
      // Test enable is test_mode and nothing else
      if (SE !== csi_schedule::test_mode)
        fail($sformatf("test enable %b with test_mode %b", SE, csi_schedule::test_mode));

      // A read gate opens exactly in the cycle after its macro reads
      if (kind == KIND_READ && macro >= 0 && ENA !== csi_schedule::macro_read[macro])
        fail($sformatf("enable %b after a macro cycle with read %b", ENA, csi_schedule::macro_read[macro]));

      // After an engine reset the engine holds nothing and takes no own word before its configuration
      // arrives, so every unit's gate stays closed for a while
      if (kind != KIND_READ && since_reset >= 1 && since_reset <= QUIET_AFTER_RESET && ENA)
        fail($sformatf("open %0d cycles after the engine reset", since_reset));

      if (kind != KIND_READ && csi_schedule::engine_quiet && ENA)
        fail("open with every report out and nothing left to compute");

      // The QR runs whole subbands of 96 steps, and a lane whole subbands and then its last scores
      if (kind == KIND_QR || kind == KIND_LANE) begin
        if (ENA) begin
          open_run++;
          if (since_reset == 0)
            run_reset = 1'b1;
        end else if (open_run > 0) begin
          if (!run_reset && kind == KIND_QR && open_run % QR_STEPS != 0)
            fail($sformatf("open for %0d cycles, not a whole number of %0d-step subbands", open_run, QR_STEPS));
          if (!run_reset && kind == KIND_LANE && !whole_lane_run(open_run))
            fail($sformatf("open for %0d cycles, not whole %0d-cycle subbands and %0d cycles of scores%s",
                           open_run, lane_subband, LANE_TAIL, lane_holds));
          open_run = 0;
          run_reset = 1'b0;
        end
      end
    end
  end

endmodule
