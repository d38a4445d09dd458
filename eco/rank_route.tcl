source flow/settings.tcl
source flow/procs.tcl

# DETAILED ROUTE OF THE TOUCHED NETS
# The edit stage left every untouched net with its wires and every touched net with guides only. This session has not
# extracted, and the database is written before any extraction.
load_stage $::env(ECO_BUILD)/8_1_edit.odb SS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report_dir $build_dir/reports
file mkdir $report_dir
if {![grt::have_routes]} {
  error "the edited database holds no global route"
}

set route_args [list -output_drc $report_dir/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set round 0
while {[check_antennas] && $round < $antenna_iterations} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $report_dir/antennas.txt
set violations [detailed_route_num_drvs]
set handle [open $report_dir/route_summary.txt w]
puts $handle "routing violations after the ECO's detailed routing: $violations"
close $handle
if {$violations > 0} {
  write_db $build_dir/6_2_route_failed.odb
  error "$violations routing violations left after detailed routing"
}

write_db $build_dir/6_2_route.odb
