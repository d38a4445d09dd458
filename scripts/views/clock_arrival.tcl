source flow/settings.tcl
source flow/procs.tcl
source scripts/views/parasitics.tcl

# INPUTS
foreach name {VIEWS_DB VIEWS_SPEF VIEWS_CORNER VIEWS_MODE VIEWS_ARRIVAL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
if {$mode ni {func shift capture}} {
  error "mode $mode is none of func, shift and capture"
}
set sdc [set sdc_$mode]
if {[info exists ::env(VIEWS_CLOCK_TREE)] && !$::env(VIEWS_CLOCK_TREE)} {
  error "the port budgets count from registers only once the clock tree is built"
}

# DESIGN AS SIGNED OFF
# One corner, the extracted parasitics, then the project's constraints with the tree built, as sign-off reads them
load_stage $::env(VIEWS_DB) $corner
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_constraints $sdc
check_parasitics 0

# REGISTER ARRIVALS
# Every clock that the constraints take a port budget from, with the mean arrival over its registers and each register's
# arrival at its rising edge, measured by the same procedures that the constraints call
if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
  error "$sdc takes no port budget from a register"
}
set chosen {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  if {[dict exists $chosen $clock]} {
    error "the constraints take $clock's budgets from two registers"
  }
  dict set chosen $clock $pin
}
set rows {}
foreach clock [lsort [dict keys $chosen]] {
  set chosen_pin [dict get $chosen $clock]
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "$clock has no mean arrival at $corner alone: $means"
  }
  set mean [sta::time_sta_ui [lindex $means 1]]
  set count 0
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set arrival [sta::time_sta_ui [lindex [dict get $rising $name] 1]]
    set label [get_full_name $pin]
    lappend rows [list $clock $label [format %.3f $arrival] [format %.3f $mean] [expr {$label eq $chosen_pin}]]
    incr count
  }
  puts [format "views: %s at %s in %s, %d registers, mean arrival %.1f ps, constraints count from %s" $clock $corner $mode \
    $count $mean $chosen_pin]
}

# REPORT
set handle [open $::env(VIEWS_ARRIVAL) w]
puts $handle [join {clock pin arrival_ps mean_ps chosen} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
puts "views: [llength $rows] register arrivals of $mode at $corner in $::env(VIEWS_ARRIVAL)"
