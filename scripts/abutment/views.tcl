source flow/settings.tcl
source flow/procs.tcl

# INPUTS
# Development views from a database before routing: ABUTMENT_DB in, ABUTMENT_VIEWS as the output folder
foreach name {ABUTMENT_DB ABUTMENT_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set views $::env(ABUTMENT_VIEWS)
if {![file readable $::env(ABUTMENT_DB)]} {
  error "no database at $::env(ABUTMENT_DB)"
}
file mkdir $views

# Clocks count as propagated, so that their nets get wire estimates too
set clock_tree_built 1
load_stage $::env(ABUTMENT_DB) SS
read_constraints $sdc_func

# NETLIST AND LAYOUT
write_verilog -remove_cells [list $tap_master] $views/riverside_csi.v
write_def $views/riverside_csi.def

# PLACEMENT PARASITICS
# Wire estimates from placement stand in for the extracted SPEF until the routed design exists
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement -spef_file $views/riverside_csi.spef
puts "views: netlist, DEF and placement parasitics of $::env(ABUTMENT_DB) in $views"
