source flow/settings.tcl
source flow/procs.tcl

load_stage $build_dir/4_1_global.odb SS
read_constraints $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CHECKS AFTER GLOBAL PLACEMENT
check_macros
global_connect
check_supplies
estimate_parasitics -placement
check_constrained

# PLACED TIMING BEFORE REPAIR
lassign [cell_area] std_area macro_area
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "global placement: cell area %.1f um2, utilization %.1f%%, setup WNS %.1f ps, TNS %.1f ps at SS in func" \
  $std_area [expr {100 * ($std_area + $macro_area) / $core_area}] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
