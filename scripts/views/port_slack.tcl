source flow/settings.tcl
source flow/procs.tcl
source scripts/views/parasitics.tcl

# INPUTS
# VIEWS_SDC names the standalone constraints of the mode; without it the project's own are read, as sign-off reads them
foreach name {VIEWS_DB VIEWS_SPEF VIEWS_CORNER VIEWS_MODE VIEWS_SLACK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
if {$mode ni {func shift capture}} {
  error "mode $mode is none of func, shift and capture"
}
set sdc [expr {[info exists ::env(VIEWS_SDC)] && $::env(VIEWS_SDC) ne "" ? $::env(VIEWS_SDC) : [set sdc_$mode]}]

# DESIGN AS SIGNED OFF
# The extracted parasitics before the constraints, so that the project's budgets count from the register nearest the
# extracted mean arrival
load_stage $::env(VIEWS_DB) $corner
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_constraints $sdc
check_parasitics 0

# PORT SLACK
# The worst setup and hold slack of the paths through each port, from an input or to an output
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc slack_ps {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return -
  }
  return [format %.3f $value]
}

# A port that reaches no cell, or that the mode holds constant, has no path, though the timer gives it a slack against
# a required time of zero
proc timed {port} {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    return 0
  }
  set net [get_nets -quiet [get_full_name $port]]
  if {![llength $net]} {
    return 0
  }
  if {[get_property $port direction] eq "input"} {
    return [expr {[llength [sta::net_load_pins $net]] > 0}]
  }
  return [expr {[llength [sta::net_driver_pins $net]] > 0}]
}

set rows {}
set timed 0
set untimed 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {![timed $port]} {
    incr untimed
    lappend rows [list $name [get_property $port direction] - -]
    continue
  }
  set setup [slack_ps $port max]
  set hold [slack_ps $port min]
  if {$setup ne "-" || $hold ne "-"} {
    incr timed
  }
  lappend rows [list $name [get_property $port direction] $setup $hold]
}
if {!$timed} {
  error "no port path is timed in $mode at $corner"
}

# REPORT
set handle [open $::env(VIEWS_SLACK) w]
puts $handle [join {port direction setup_ps hold_ps} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
puts "views: port slack in $mode at $corner with $sdc, $timed of [llength $rows] ports timed ($untimed constant or unconnected),\
  in $::env(VIEWS_SLACK)"
