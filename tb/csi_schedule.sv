// State that the bench shares with the schedule checks in the SRAM models and on the clock gates.
package csi_schedule;

  // Written by the bench, since a model cannot name the bench's modules
  bit checking;
  bit engine_quiet;
  bit engine_reset = 1'b1;
  bit test_mode;
  longint cycle;

  // Written by the checks
  int errors;
  bit [5:0] macro_read;                  // read of each macro in its last cycle
  bit [5:0] macros_checked;
  bit [10:0] gates_checked;

endpackage
