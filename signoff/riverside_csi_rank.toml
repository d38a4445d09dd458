include = ["signoff/riverside_csi.limits.toml", "signoff/coverage.toml", "signoff/logic.toml"]
name = "riverside_csi_rank"
design = "build/eco/src/design_root.json"
patience = 4

# The base build and the ECO build are judged with -D flow_build=FOLDER -D eco_build=FOLDER
[vars]
flow_build = "build/flow"
eco_build = "build/eco/flow"
eco_stage = "final"
source = "build/eco/src"

[files]
synth = "$source/build/flow/1_synth.v"
odb = "$eco_build/$eco_stage.odb"
gds = "$eco_build/final.gds"

# FROZEN LAYOUT
# The ECO starts from the release 1.1 block and keeps its ports, pin shapes and order, outline and the place of every
# start cell. The clock tree, netlist and logic are not kept: the new registers add clock sinks and scan links, and the
# next state of the argmax pair, best_replace and the APB read data changes.
[frozen]
start = "$flow_build/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO GOALS
[[goal]]
figure = "cells_moved"
max = 0

# The patched synthesis adds 133 cells to the five changed units, 50 of them registers. The ECO cannot map those
# cones afresh, so it copies the next-state cones of the parallel registers (179 cells) and adds the patch logic (365
# cells), 594 cells, and the edit stage's repair buffers the new logic (23 cells in run 25). The bound leaves about
# 80 more for antenna diodes and hold buffers.
[[goal]]
figure = "cells_added"
max = 700

# Every existing net that joins a new cell loses its wires (271 that existed in release 1.1, in run 25's edit stage).
# The route also takes the wires off the untouched nets that the window check finds at risk of a pin without access
# point (DRT-1231), 2,757 of them, and routes them again from their guides (eco/rank_route.tcl). The bound is the sum
# of both, 3,028, and about 70 more for nets of antenna repair.
[[goal]]
figure = "nets_rerouted"
max = 3100

# MASK CROSSING
[[crossing]]
scheme = "qualified"
from = ["u_regs.transfer_record"]
to = ["u_regs.config_rank_allow"]
reason = "the rank mask is part of the transfer register, loaded only while no request is open, and the core captures it with the offsets on the first cycle of the synchronized request"

# SCHEDULE CHECKS
[[extra_bench]]
top = "riverside_csi_schedule_tb"
files = ["$source/tb/riverside_csi_tb.sv", "$source/tb/csi_gate_check.sv", "$source/tb/riverside_csi_schedule_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +data=$source/tests/cases/bench/", "+test=core_reset +seed=3 +data=$source/tests/cases/bench/",
  "+test=chain_reset +seed=4 +data=$source/tests/cases/bench/", "+test=fast_reports +seed=9 +data=$source/tests/cases/bench/",
  "+test=masks +seed=11 +data=$source/tests/cases/bench/"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["$source/tb/csi_schedule.sv", "$source/tb/csi_sram_models.sv", "$source/tb/csi_sram_check.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["$source/tb/csi_schedule.sv", "$source/tb/csi_sram_models.sv", "$source/tb/csi_sram_check.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis; the RTL only declares the ports"

# POWER
[power]
workload = "+test=workload +data=$source/tests/cases/bench/"
