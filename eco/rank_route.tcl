source flow/settings.tcl
source flow/procs.tcl

# DETAILED ROUTE OF THE TOUCHED NETS
# The edit stage left every untouched net with its wires and every touched net with guides only. This session has not
# extracted, and the database is written before any extraction.
load_stage $::env(ECO_BUILD)/8_1_edit.odb SS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report_dir $build_dir/reports
file mkdir $report_dir
if {![grt::have_routes]} {
  error "the edited database holds no global route"
}

# PINS WITHOUT ACCESS
# The router can stop on a pin of an untouched net that has no access point (DRT-1231) once the nets around it are
# routed again. Each such pin found by an earlier round of this stage is listed, and its net loses its wires too.
set unrouted_list $report_dir/route_unroute.txt
if {[file exists $unrouted_list]} {
  set handle [open $unrouted_list]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    set split [string last / $line]
    set inst [[ord::get_db_block] findInst [string range $line 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for the listed pin $line"
    }
    set net [[$inst findITerm [string range $line [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: wires of [$net getName] removed for the pin $line"
  }
  close $handle
}

# NETS ACROSS THE ROUTER'S WINDOWS
# The first rounds of this stage on the release 1.1 block stopped on DRT-1231 at pins of untouched nets: two scan
# enable pins, then two scan inputs of the score buffer's write data registers. Every such pin was on a net that the
# window check (eco/window_guard.tcl) finds at risk, so those nets lose their wires before routing, as in the
# one-net trial. The wires come from the release 1.1 DEF, which the untouched nets share with this database.
source eco/window_guard.tcl
set guard [window_guard_nets [ord::get_db_block] $::env(ECO_BASE)/final.def]
set guarded 0
set handle [open $report_dir/route_window_nets.txt w]
foreach name [lsort [dict get $guard at_risk]] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "the window check names $name, which the edited block lacks"
  }
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  puts $handle $name
  incr guarded
}
close $handle
puts "eco: [dict get $guard crossing] nets have M2 pins across a window edge; $guarded untouched nets at risk lose their wires"

set route_args [list -output_drc $report_dir/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set round 0
while {[check_antennas] && $round < $antenna_iterations} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $report_dir/antennas.txt
set violations [detailed_route_num_drvs]
set handle [open $report_dir/route_summary.txt w]
puts $handle "routing violations after the ECO's detailed routing: $violations"
close $handle
if {$violations > 0} {
  write_db $build_dir/6_2_route_failed.odb
  error "$violations routing violations left after detailed routing"
}

write_db $build_dir/6_2_route.odb
