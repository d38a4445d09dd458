`verilator_config

// The APB decode ignores the byte bits of the address
lint_off -rule UNUSEDSIGNAL -file "*rtl/csi_regs.sv" -match "*'apb_paddr'[1:0]*"

// Scan chains are stitched by the flow, so the RTL leaves the scan inputs open
lint_off -rule UNUSEDSIGNAL -file "*rtl/riverside_csi.sv" -match "*'scan_*"
