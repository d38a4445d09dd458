# Riverside-CSI four-lane macro: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the estimate of 50,000 placed cells, which is for four lanes

[limits]
ir_drop_pct = 2.0               # static drop per rail

[routing]
top_layer = "M7"                # signal routing on M1 to M7
top_supply_layer = "M9"         # power grid on M8 and M9

[power]
macro_mw.fakeram_256x64 = 3.0   # estimate for each 256x64 buffer
macro_mw.fakeram7_256x34 = 2.0  # estimate for each 256x34 buffer

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift and capture at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
# Chain ports of abutted instances share one core_clk cycle, 470 ps on each side of the seam.
[[timing.port]]
name = ["est_*", "rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# GOALS
# Four scoring lanes take one subband per 96 cycles, so an 18-subband report takes about 1,800 cycles.
[[goal]]
figure = "bench_report_cycles"  # FIGURE report_cycles: sustained cycles per 18-subband report
max = 1800

# Outline: 15 strap pitches of 10.8 um, 162.0 x 243.0 um, the narrowest within 54% utilization with four lanes.
[[goal]]
figure = "die_area_um2"
min = 39365.5
max = 39366.5
