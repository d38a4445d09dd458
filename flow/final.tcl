source flow/settings.tcl
source flow/procs.tcl

load_stage $build_dir/6_3_route_repair.odb SS
set report_dir $build_dir/reports
file mkdir $report_dir

# FLAVOUR SWAPS OF THE ELECTRICAL REPAIR
# Each line names a cell and the SLVT master that takes its place, with the same layout
set handle [open $build_dir/reports/route_repair_swaps.txt]
foreach line [split [read $handle] \n] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [[ord::get_db_block] findInst $name]
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "flavour swap of the electrical repair names no cell or master: $line"
  }
  $inst swapMaster $twin
  puts "electrical repair swap: $name to $master"
}
close $handle

# FILLER
# Every free site of every row gets a decap or a filler of its neighbours' flavour
filler_placement [fill_masters]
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

# NAMES
# Verilog cannot hold a net and an instance of one name. Run 09's tree gave each SRAM's clock buffer the name of the
# net that it drives, so such a net is renamed; the tree now names them apart.
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "net $name renamed ${name}_net, apart from the instance of that name"
  }
}

# DATABASE AND PARASITICS
# The flavour swaps of the next stage move no wire, so this extraction serves the final database too
write_db $build_dir/7_filled.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_filled.spef
