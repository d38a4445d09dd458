source flow/settings.tcl
source flow/procs.tcl
source scripts/views/parasitics.tcl
source scripts/views/early_view.tcl
source scripts/views/constraints.tcl

# INPUTS
foreach name {VIEWS_DB VIEWS_SPEF VIEWS_CORNER VIEWS_LIBERTY VIEWS_LIBERTY_EARLY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
set ::clock_tree_built [expr {[info exists ::env(VIEWS_CLOCK_TREE)] ? $::env(VIEWS_CLOCK_TREE) : 1}]

# ONE CORNER
# Only this corner's Liberty is loaded, because with several corners in a session every view gets the slow clock-to-output
load_stage $::env(VIEWS_DB) $corner
read_view_constraints $mode

# PARASITICS
# The SPEF is read after the constraints, with nothing timed in between. Read before them, the SPEF kept the constraints'
# output loads in the model's internal delays, so the model counted them twice.
read_spef $::env(VIEWS_SPEF)
check_parasitics [expr {!$::clock_tree_built}]

# TIMING MODEL
# write_timing_model sets the derates aside, so the views carry none and the top derates the block as a cell
set library [file rootname [file tail $::env(VIEWS_LIBERTY)]]
write_timing_model -library_name $library -cell_name $design $::env(VIEWS_LIBERTY)
puts "views: $mode timing model at $corner of $::env(VIEWS_DB) in $::env(VIEWS_LIBERTY)"

# EARLY VIEW
# write_timing_model takes the port loads away and back, and a load set after the SPEF is timed wrongly until the SPEF
# is read again (ports up to 1.8 ps early). Timed before the model instead, the ports' loads went into the model twice.
read_spef $::env(VIEWS_SPEF)
unset_timing_derate
set arrivals [dict merge [clock_to_output_times] [combinational_times $::env(VIEWS_LIBERTY)]]
write_early_view $::env(VIEWS_LIBERTY) $::env(VIEWS_LIBERTY_EARLY) ${library}_early $arrivals
