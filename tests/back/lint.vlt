`verilator_config

// Bits dropped on purpose: the low bits under a rounding point and the high bits of a value known to fit
lint_off -rule UNUSEDSIGNAL -file "*csi_r_bcast_base.sv" -match "*'result'[55:23]*"
lint_off -rule UNUSEDSIGNAL -file "*csi_r_bcast.sv" -match "*'rounded'[16:15]*"
lint_off -rule UNUSEDSIGNAL -file "*csi_r_bcast_base.sv" -match "*'rounded_real'[22:21]*"
lint_off -rule UNUSEDSIGNAL -file "*csi_r_bcast_base.sv" -match "*'rounded_imaginary'[22:21]*"
lint_off -rule UNUSEDSIGNAL -file "*csi_r_bcast_base.sv" -match "*'log_input'[33,25:0]*"

// The low bit of an add that takes a carry in
lint_off -rule UNUSEDSIGNAL -file "*csi_r_bcast_base.sv" -match "*_sum_real'[0]*"
lint_off -rule UNUSEDSIGNAL -file "*csi_r_bcast_base.sv" -match "*_sum_imaginary'[0]*"

// Rows that the carry-save levels leave at zero
lint_off -rule UNUSEDSIGNAL -file "*csi_r_bcast_base.sv" -match "*'reduced_*'[1063:336]*"
lint_off -rule UNUSEDSIGNAL -file "*csi_r_bcast_base.sv" -match "*'total_*'[1063:112]*"
