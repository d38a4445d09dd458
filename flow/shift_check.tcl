source flow/settings.tcl
source flow/procs.tcl

# SHIFT MODE
# The shift constraints must read cleanly and constrain every endpoint of the placed netlist too
load_stage $build_dir/4_place.odb SS
read_constraints $sdc_shift
estimate_parasitics -placement
check_constrained

set summary [format "shift mode at SS: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (placement, ideal clocks)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary
set handle [open $build_dir/reports/shift_summary.txt w]
puts $handle $summary
close $handle
