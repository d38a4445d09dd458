set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the test controls low
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set chain_inputs [get_ports {est_in_valid est_in_data[*] est_in_tag[*] est_out_ready rpt_in_valid rpt_in_data[*] rpt_out_ready}]
set chain_outputs [get_ports {est_out_valid est_out_data[*] est_out_tag[*] est_in_ready rpt_out_valid rpt_out_data[*] rpt_in_ready}]

# The Liberty views are written with ::views_no_driver set, because write_timing_model would count the clock port's driver into every arc
if {![info exists ::views_no_driver] || !$::views_no_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_load 4 $chain_outputs

source /opt/signoff/sdc.tcl

# CORE_CLK CHAIN PORTS
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 470 $chain_inputs
set_input_delay {*}$core_outside -min 0 $chain_inputs
set_output_delay {*}$core_outside -max 470 $chain_outputs
set_output_delay {*}$core_outside -min 0 $chain_outputs

# CORE_CLK TEST PORTS
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 470.5 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 470.5 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs

# APB_CLK PORTS
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# APB_CLK SCAN CHAIN
set_input_delay {*}$apb_outside -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
set_input_delay {*}$core_outside -max 470.5 [get_ports {core_rst_n chain_rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n chain_rst_n}]
set_input_delay {*}$apb_outside -max 2500 [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]

# Resets arrive with no relation to either clock and pass two-flop synchronizers, so only their spread is bounded, to one period of their clock
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n chain_rst_n}]
# No hold check on the asynchronous core resets, since their release is resynchronized
set_false_path -hold -from [get_ports {core_rst_n chain_rst_n}]
# The APB reset is bounded like the core resets, to one apb_clk period
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
# No hold check on the asynchronous APB reset, since its release is resynchronized
set_false_path -hold -from [get_ports apb_rst_n]

# CLOCK CROSSINGS
# The clocks are asynchronous and every crossing ends in a synchronizer or in a handshake register that is stable when read. Bounding each path to one core_clk period keeps the bits of a crossing word within one sampling cycle.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Same bound from the APB side
set_max_delay 941 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold across asynchronous clocks has no meaning, so crossings keep only the bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Same for the other direction
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
