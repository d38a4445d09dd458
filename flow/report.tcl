source flow/settings.tcl
source flow/procs.tcl

# One corner and one mode a session, on the extracted layout or on the global route
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
load_stage $build_dir/$stage.odb $corner
set ::clock_tree_built 1

# Parasitics first, so that the port budgets count from the register nearest the extracted mean arrival, as in the ECO
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
} else {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_clock_wire_rc
  estimate_parasitics -global_routing
}
read_constraints [dict get [list func $sdc_func shift $sdc_shift capture $sdc_capture] $mode]

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which left the gated registers
# with the latency of the gate output alone and showed hold misses of 139 ps that sign-off does not see (run 09).
# Here test_mode stays free in the test modes, so core_clk passes the gates with their own delay and the test bypasses
# are timed on both inputs, which covers every path of shift and capture.
if {$mode ne "func"} {
  unset_case_analysis [get_ports test_mode]
}
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
}
set report_dir $build_dir/reports
file mkdir $report_dir
set prefix [expr {$stage eq "final" ? "final" : "global_route"}]
set name [expr {$mode eq "func" ? "${prefix}_$corner" : "${prefix}_${mode}_$corner"}]

set label [expr {$stage eq "final" ? "extracted" : "global route"}]
set summary [timing_summary "$mode at $corner, $label"]
sta::with_output_to_variable skew {
  report_clock_skew -digits 1
}
set handle [open $report_dir/$name.txt w]
puts $handle $summary
puts $handle $skew
close $handle
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_dir/$name.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_dir/$name.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/$name.txt
