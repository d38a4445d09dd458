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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis; the RTL only declares the ports"

# POWER
[power]
workload = "test=workload"
