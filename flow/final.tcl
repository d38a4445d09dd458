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

# DATABASE, DEF AND NETLIST
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

# EXTRACTION
# The platform gives one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
