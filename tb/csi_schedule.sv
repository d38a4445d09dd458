// State that the bench shares with the schedule checks in the SRAM models and on the clock gates.
package csi_schedule;

  localparam int MAX_LANES = 4;
  localparam int MAX_GATES = 9 + MAX_LANES;

  // Written by the bench, since a model cannot name the bench's modules
  bit checking;
  bit engine_quiet;
  bit engine_reset = 1'b1;
  bit test_mode;
  longint cycle;
  int lanes = 0;                         // set from +lanes before the first clock edge

  // Written by the checks
  int errors;
  bit [5:0] macro_read;                  // read of each macro in its last cycle
  bit [5:0] macros_checked;
  bit [MAX_GATES-1:0] gates_checked;

  // SCHEDULE FIGURES
  // Every lane scores 8 / lanes beams in two phases, one chain of 24 cycles each
  function automatic int subband_cycles();
    return 2 * 24 * (8 / lanes);
  endfunction

  // At a report boundary the formatter interlock holds the report's second subband until the formatter has
  // read the previous report's words. A subband of two lanes outlasts those reads, so the specification has
  // the lanes start exactly a subband apart there, and allows a hold with four lanes.
  function automatic bit interlock_holds();
    return lanes > 2;
  endfunction

  // Six read gates, the QR, one gate a lane, the ingress write side and the wideband unit
  function automatic int gate_count();
    return 9 + lanes;
  endfunction

  function automatic bit all_gates_checked();
    for (int gate = 0; gate < gate_count(); gate++)
      if (!gates_checked[gate])
        return 1'b0;
    return 1'b1;
  endfunction

  // One digit a gate, the last gate first
  function automatic string gate_record();
    string text;
    text = "";
    for (int gate = gate_count() - 1; gate >= 0; gate--)
      text = {text, gates_checked[gate] ? "1" : "0"};
    return text;
  endfunction

endpackage
