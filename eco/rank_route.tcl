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

# The first two rounds of the ECO on the release 1.1 block each stopped on the scan enable pin of a flop on an
# untouched scan enable net, 17 and 20 minutes in. Every net that reaches a scan enable pin is therefore routed again.
# The nets hold a constant in every mode, so their new wires move no timing.
set scan_enable_nets {}
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [[[$iterm getInst] getMaster] findMTerm SI] ne "NULL"} {
      dict set scan_enable_nets [$net getName] $net
      break
    }
  }
}
dict for {name net} $scan_enable_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: wires of [dict size $scan_enable_nets] scan enable nets removed"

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
