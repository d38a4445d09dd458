source flow/settings.tcl
source flow/procs.tcl

# Repair at SS and FF together, with propagated clocks and port budgets from the built tree
load_stage_corners $build_dir/5_1_cts.odb {SS FF}
set ::clock_tree_built 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_clock_wire_rc

# Wires are estimated before the constraints are read, whose port budgets count from the register nearest the mean
# clock arrival, so that the register is picked from arrivals with wires as in sign-off
estimate_parasitics -placement
read_constraints $sdc_func
set report_dir $build_dir/reports
file mkdir $report_dir

estimate_parasitics -placement
set before [timing_summary "after the tree, SS and FF"]

# SETUP, THEN HOLD WITH A MARGIN
free_test_controls
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
hold_test_controls
repair_timing -setup -repair_tns 100 -skip_gate_cloning
detailed_placement
estimate_parasitics -placement
repair_hold_with_test_modes $hold_margin
detailed_placement
estimate_parasitics -placement
move_hold_buffers_off_setup_paths $hold_margin $hold_move_rounds
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set after [timing_summary "after repair, SS and FF"]
set handle [open $report_dir/cts_repair_summary.txt w]
puts $handle $before
puts $handle $after
foreach corner {SS FF} {
  puts $handle [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
close $handle
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $report_dir/cts_repair_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $report_dir/cts_repair_hold.txt

write_db $build_dir/5_cts.odb
