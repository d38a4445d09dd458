set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# With its test enable held high, the timer stops core_clk at each clock gate, so the gated clock is defined again at the gate outputs
create_generated_clock -name core_gated_clk -source [get_ports core_clk] -divide_by 1 [get_pins */GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Test mode opens the clock gates and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Shift selects the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# The Liberty views are written with ::views_no_driver set, because write_timing_model would count the clock port's driver into every arc
if {![info exists ::views_no_driver] || !$::views_no_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK PORTS
set core_inputs [get_ports {est_in_valid est_in_data[*] est_in_tag[*] est_out_ready rpt_in_valid rpt_in_data[*] rpt_out_ready
  core_rst_n chain_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {est_out_valid est_out_data[*] est_out_tag[*] est_in_ready rpt_out_valid rpt_out_data[*] rpt_in_ready
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB_CLK PORTS
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_rst_n scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 3000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
# In shift test_mode takes each reset pin around its synchronizer, so the pins reach the synchronous reset logic of every resettable flop, the enable of every clock gate and, for apb_rst_n, apb_pready. The tester holds the reset pins steady while it shifts, so these paths never switch within a shift and are bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n chain_rst_n apb_rst_n}]

# No hold check on the reset pins in shift, since the tester holds them steady while it shifts
set_false_path -hold -from [get_ports {core_rst_n chain_rst_n apb_rst_n}]

# CLOCK CROSSINGS
# The tester drives the two clocks independently and no chain crosses between them, so paths from one clock to the other are bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {core_clk core_gated_clk}] -to [get_clocks apb_clk]

# Same bound from the APB side
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks {core_clk core_gated_clk}]

# Hold across independent clocks has no meaning, so crossings keep only the bound
set_false_path -hold -from [get_clocks {core_clk core_gated_clk}] -to [get_clocks apb_clk]

# No hold check from the APB side either, for the same reason
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks {core_clk core_gated_clk}]
