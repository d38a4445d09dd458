include = ["signoff/riverside_csi.limits.toml", "signoff/coverage.toml", "signoff/logic.toml"]
design = "design.json"
patience = 4

# Another build folder is judged with -D flow_build=FOLDER
[vars]
flow_build = "build/flow"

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
# The main bench may not reach inside the design. This one runs it with checks bound to every clock gate
# cell, which see gate enables that no port shows.
[[extra_bench]]
top = "riverside_csi_schedule_tb"
files = ["tb/riverside_csi_tb.sv", "tb/csi_gate_check.sv", "tb/riverside_csi_schedule_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=core_reset +seed=3", "+test=chain_reset +seed=4", "+test=fast_reports +seed=9",
  "+test=masks +seed=11"]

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
model = ["tb/csi_schedule.sv", "tb/csi_sram_models.sv", "tb/csi_sram_check.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/csi_schedule.sv", "tb/csi_sram_models.sv", "tb/csi_sram_check.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis; the RTL only declares the ports"

# POWER
[power]
workload = "test=workload"
