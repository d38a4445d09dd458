source flow/settings.tcl
source flow/procs.tcl

load_stage_corners $build_dir/5_cts.odb {SS FF}
set ::clock_tree_built 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Wires estimated before the constraints, as in the repair stage after the tree
set_clock_wire_rc
estimate_parasitics -placement
read_constraints $sdc_func
set report_dir $build_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE
# An overflow left after the congestion iterations stops the stage
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
# MACRO PIN EDGES
# The global router counts a gcell that straddles a macro's pin edge as partly free and runs wires up it along
# the macro's obstruction, where detailed routing finds no room (run 08). Those gcells keep M4 for the pins and
# lose M2 and M3.
reserve_pin_edges

# Pin access first, so that the guides reach the access points of the macro pins
pin_access
global_route -congestion_iterations $congestion_iterations -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
set routed [timing_summary "global route, SS and FF"]

# REPAIR ON ROUTED WIRES
free_test_controls
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
hold_test_controls
repair_timing -setup -repair_tns 100 -skip_gate_cloning
repair_hold_with_test_modes $global_route_hold_margin
global_route -start_incremental
move_hold_buffers_off_setup_paths $global_route_hold_margin $hold_move_rounds
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
set repaired [timing_summary "global route after repair, SS and FF"]

# ANTENNAS
# The kit's LEF gives no antenna rules, so this normally finds nothing; it stays so that a kit update is repaired
repair_antennas -iterations $antenna_iterations
check_placement -verbose

set handle [open $report_dir/global_route_summary.txt w]
puts $handle $routed
puts $handle $repaired
foreach corner {SS FF} {
  puts $handle [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
close $handle
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $report_dir/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $report_dir/global_route_hold.txt

write_db $build_dir/6_1_global_route.odb
