`verilator_config

// Bits dropped on purpose: the low bits under a rounding point and the high bits of a value known to fit
lint_off -rule UNUSEDSIGNAL -file "*csi_pivot_log2.sv" -match "*'shifted'[34:12]*"
lint_off -rule UNUSEDSIGNAL -file "*csi_pivot_log2.sv" -match "*'rounded'[11]*"
lint_off -rule UNUSEDSIGNAL -file "*csi_pivot_log2.sv" -match "*'normalized'[21,13:0]*"
