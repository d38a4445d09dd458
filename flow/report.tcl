source flow/settings.tcl
source flow/procs.tcl

# One corner and one mode a session, on the extracted layout
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
load_stage $build_dir/final.odb $corner
set ::clock_tree_built 1
# SPEF first, so that the port budgets count from the register nearest the extracted mean arrival, as in the ECO
read_spef $build_dir/final.spef
read_constraints [dict get [list func $sdc_func shift $sdc_shift] $mode]
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which left the gated registers
# with the latency of the gate output alone and showed hold misses of 139 ps that sign-off does not see (run 09).
# Here test_mode stays free in shift, so core_clk passes the gates with their own delay and the test bypasses are
# timed on both inputs, which covers every path of shift mode.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
read_spef $build_dir/final.spef
set report_dir $build_dir/reports
file mkdir $report_dir
set name [expr {$mode eq "func" ? "final_$corner" : "final_${mode}_$corner"}]

set summary [timing_summary "$mode at $corner, extracted"]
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
