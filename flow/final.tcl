source flow/settings.tcl
source flow/procs.tcl

load_stage $build_dir/6_2_route.odb SS
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# FILLER
# Every free site of every row gets a decap or a filler
set masters {}
foreach name $fill_cells {
  lappend masters ${name}_ASAP7_75t_$vt_main
}
filler_placement $masters
global_connect
check_placement -verbose

# CHECKS
if {![grt::have_routes]} {
  error "the database holds no global route"
}
if {![design_is_routed]} {
  error "nets are left unrouted"
}
set antenna_count [check_antennas -report_file $report_dir/final_antennas.txt]
if {$antenna_count > 0} {
  error "$antenna_count antenna violations"
}
check_supplies

# DATABASE AND PARASITICS
# The flavour swaps of the next stage move no wire, so this extraction serves the final database too
write_db $build_dir/7_filled.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_filled.spef
