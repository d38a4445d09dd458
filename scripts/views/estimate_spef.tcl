source flow/settings.tcl
source flow/procs.tcl

# INPUTS
foreach name {VIEWS_DB VIEWS_SPEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set ::clock_tree_built [expr {[info exists ::env(VIEWS_CLOCK_TREE)] ? $::env(VIEWS_CLOCK_TREE) : 1}]
load_stage $::env(VIEWS_DB) SS
read_constraints $sdc_func

# PLACEMENT PARASITICS
# Wire estimates stand in for the extracted SPEF until the routed database exists. Clock nets are estimated only once
# the clocks are propagated.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement -spef_file $::env(VIEWS_SPEF_OUT)
puts "views: placement parasitics of $::env(VIEWS_DB) in $::env(VIEWS_SPEF_OUT)"
