source flow/settings.tcl
source flow/procs.tcl

# PATHS THROUGH NEW CELLS
# One corner a session: the worst setup and hold paths that pass through or end at a cell of the ECO, in func with
# the extracted parasitics of the named stage
set corner $::env(CORNER)
set stage $::env(STAGE)
load_stage $build_dir/$stage.odb $corner
set ::clock_tree_built 1
read_spef $build_dir/$stage.spef
read_constraints $sdc_func
read_spef $build_dir/$stage.spef

set new_cells {}
set handle [open $build_dir/reports/new_cells.txt]
foreach line [split [read $handle] \n] {
  if {$line ne ""} {
    lappend new_cells [lindex $line 1]
  }
}
close $handle
if {[llength $new_cells] == 0} {
  error "no new cells listed"
}
set pins [get_pins -of_objects [get_cells $new_cells]]

set report $build_dir/reports/eco_paths_${stage}_$corner.txt
set summary [open $report w]
foreach {delay label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $label path through the new cells"
  }
  set path [lindex $paths 0]
  puts $summary [format "%s at %s, %s, through new cells: worst slack %.1f ps to %s" $label $corner $stage \
    [sta::time_sta_ui [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}
close $summary
report_checks -path_delay max -through $pins -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -through $pins -format full_clock_expanded -digits 1 >> $report
puts [exec head -n 2 $report]
