source flow/settings.tcl
source flow/procs.tcl

load_stage $build_dir/4_1_global.odb SS
read_constraints $sdc_func
free_test_controls
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set report_dir $build_dir/reports
file mkdir $report_dir

# PORT BUFFERS
# Every switching port gets a buffer of its own beside its pin. buffer_ports leaves out the clocks, whose tree gives
# them a root buffer at the pin.
buffer_ports -inputs -outputs
detailed_placement

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block, whose nets broke the slew limit by 0.7 ns on the
# routed block (run 09). Each tied pin gets a tie cell of its own beside it.
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell pin
  repair_tie_fanout -separation 1.0 [get_lib_pins */${cell}/$pin]
}
detailed_placement

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

hold_test_controls

# SETUP REPAIR AT SS
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# CHECKS
global_connect
check_placement -verbose
check_macros
check_supplies
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement
check_constrained

# REPORTS
lassign [cell_area] std_area macro_area
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macros 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } else {
    incr cells
  }
}
set summary [list \
  [format "cells %d and %d macros" $cells $macros] \
  [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" $std_area $macro_area [expr {100 * ($std_area + $macro_area) / $core_area}]] \
  [format "setup WNS %.1f ps, TNS %.1f ps at SS in func" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
set handle [open $report_dir/place_summary.txt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/place_paths.txt
sta::with_output_to_variable usage {
  report_cell_usage -verbose
}
set handle [open $report_dir/place_cells.txt w]
puts $handle $usage
close $handle

write_db $build_dir/4_place.odb
source flow/picture.tcl
