`verilator_config

// Bits dropped on purpose: the low bits under a rounding point and the high bits of a value known to fit
lint_off -rule UNUSEDSIGNAL -file "*csi_r_bcast_base.sv" -match "*'value'[14:0]*"
lint_off -rule UNUSEDSIGNAL -file "*csi_r_bcast_base.sv" -match "*'result'[45:19]*"
lint_off -rule UNUSEDSIGNAL -file "*csi_r_bcast_base.sv" -match "*'rounded_real'[18:17]*"
lint_off -rule UNUSEDSIGNAL -file "*csi_r_bcast_base.sv" -match "*'rounded_imaginary'[18:17]*"
lint_off -rule UNUSEDSIGNAL -file "*csi_r_bcast_base.sv" -match "*'log_input'[33,25:0]*"
