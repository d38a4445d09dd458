// The top-level testbench with schedule checks bound to every clock gate cell.
`timescale 1ns/1ps

module riverside_csi_schedule_tb;

  riverside_csi_tb bench ();

  // CHECKS
  // The main bench may not reach inside the design, so the gate checks are bound here. The SRAM checks
  // sit in the macro models and run in both benches.
  bind ICGx1_ASAP7_75t_R csi_gate_check u_gate_check (
    .CLK (CLK),
    .ENA (ENA),
    .SE  (SE)
  );

  initial begin
    wait (bench.checking);
    if (!csi_schedule::all_gates_checked())
      bench.fail($sformatf("schedule checks on clock gates %s, expected all", csi_schedule::gate_record()));
  end

endmodule
