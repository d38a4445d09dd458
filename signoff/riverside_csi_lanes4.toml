include = ["signoff/riverside_csi_lanes4.limits.toml", "signoff/coverage_lanes4.toml", "signoff/logic.toml"]
name = "riverside_csi_lanes4"
design = "build/lanes4/src/design_root.json"
patience = 4

# Another build folder is judged with -D flow_build=FOLDER
[vars]
flow_build = "build/lanes4/flow"
source = "build/lanes4/src"

[files]
synth = "$flow_build/1_synth.v"
odb = "$flow_build/final.odb"
gds = "$flow_build/final.gds"

# MASK CROSSING
[[crossing]]
scheme = "qualified"
from = ["u_regs.transfer_record"]
to = ["u_regs.config_rank_allow"]
reason = "the rank mask is part of the transfer register, loaded only while no request is open, and the core captures it with the offsets on the first cycle of the synchronized request"

# SCHEDULE CHECKS
# The bench cannot read the lane count from the design, so every run names it
[[extra_bench]]
top = "riverside_csi_schedule_tb"
files = ["$source/tb/riverside_csi_tb.sv", "$source/tb/csi_gate_check.sv", "$source/tb/riverside_csi_schedule_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +data=$source/tests/cases/bench/ +lanes=4",
  "+test=core_reset +seed=3 +data=$source/tests/cases/bench/ +lanes=4",
  "+test=chain_reset +seed=4 +data=$source/tests/cases/bench/ +lanes=4",
  "+test=fast_reports +seed=9 +data=$source/tests/cases/bench/ +lanes=4",
  "+test=masks +seed=11 +data=$source/tests/cases/bench/ +lanes=4"]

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
workload = "+test=workload +data=$source/tests/cases/bench/ +lanes=4"
