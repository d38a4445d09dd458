proc stop {message} {
  puts "abutment timing: cannot run: $message"
  exit 1
}

# INPUTS
# ABUTMENT_SPEF is the macro's extracted SPEF, or empty for a development run on pin loads alone.
# ABUTMENT_CLOCKS is propagated, or ideal for a netlist without a clock tree.
foreach name {ABUTMENT_CORNER ABUTMENT_NETLIST ABUTMENT_TOP ABUTMENT_TOP_SPEF ABUTMENT_SETTINGS ABUTMENT_CLOCKS ABUTMENT_SPEF} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(ABUTMENT_CORNER)
set clocks $::env(ABUTMENT_CLOCKS)
set spef $::env(ABUTMENT_SPEF)
if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
if {$clocks ni {propagated ideal}} {
  stop "clocks $clocks are neither propagated nor ideal"
}
foreach file [list $::env(ABUTMENT_NETLIST) $::env(ABUTMENT_TOP) $::env(ABUTMENT_TOP_SPEF) $::env(ABUTMENT_SETTINGS)] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}
if {$spef ne "" && ![file readable $spef]} {
  stop "no SPEF $spef"
}
source flow/settings.tcl
source $::env(ABUTMENT_SETTINGS)

# LIBRARIES AND NETLISTS
suppress_msg 1212
if {[catch {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $::env(ABUTMENT_NETLIST)
  read_verilog $::env(ABUTMENT_TOP)
  link_design -no_black_boxes ${design}_pair
} message]} {
  stop $message
}
puts "abutment $corner: netlist $::env(ABUTMENT_NETLIST), two copies u_west and u_east, $clocks clocks"

# PARASITICS
# The top's own SPEF goes first: it joins each copy's port network to its neighbour's at the seam. A SPEF that names
# anything the netlist lacks, or leaves a driver or load without parasitics, stops the run.
if {$spef eq ""} {
  puts "abutment $corner: DEVELOPMENT RUN without parasitics, pin loads only"
} else {
  sta::redirect_string_begin
  set failed [catch {
    read_spef $::env(ABUTMENT_TOP_SPEF)
    read_spef -path u_west $spef
    read_spef -path u_east $spef
  } message]
  set warnings [sta::redirect_string_end]
  if {$failed} {
    stop "read_spef: $message"
  }
  set unmatched [regexp -all -inline -line {^Warning.*$} $warnings]
  if {[llength $unmatched]} {
    puts [join [lrange $unmatched 0 9] \n]
    stop "[llength $unmatched] warnings while reading $spef"
  }
  sta::redirect_string_begin
  set failed [catch {report_parasitic_annotation -report_unannotated} message]
  set annotation [sta::redirect_string_end]
  if {$failed} {
    stop "report_parasitic_annotation: $message"
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "no parasitic annotation summary: [string range $annotation 0 200]"
  }
  # A driver whose pin has no net (a clock tree's dummy load, say) has nothing to annotate
  set section [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation] 1]
  set missing {}
  foreach name [split [string trim $section] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_nets -quiet -of_objects $pin] ni {{} NULL}} {
      lappend missing $name
    }
    if {[llength $missing] > 20} break
  }
  if {[llength $missing] || $partial} {
    puts [join [lrange [split $annotation \n] 0 30] \n]
    stop "[llength $missing] drivers of nets without parasitics ([lrange $missing 0 4]), $partial with loads outside their network"
  }
  if {$unannotated} {
    puts "abutment $corner: $unannotated drivers without parasitics drive no net"
  }
  puts "abutment $corner: parasitics of $spef on both copies, joined at the seam, every driver and load annotated"
}

# CONSTRAINTS
# Outside ports of the pair get the drivers, loads and mode of the functional constraints but no port delays, so no
# path to or from them is timed. Only seam paths are judged.
create_clock -name core_clk -period $period(core_clk) [get_ports core_clk]
create_clock -name apb_clk -period $period(apb_clk) [get_ports {west_apb_clk east_apb_clk}]
foreach clock {core_clk apb_clk} {
  set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
  set_clock_uncertainty -hold $hold_uncertainty($clock) [get_clocks $clock]
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set_case_analysis 0 [get_ports {west_test_mode east_test_mode}]
set_case_analysis 0 [get_ports {west_scan_en east_scan_en}]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports {west_est_in_ready west_rpt_out_valid west_rpt_out_data[*] east_est_out_valid east_est_out_data[*] east_est_out_tag[*] east_rpt_in_ready}]

# CLOCK ENTRY
# core_clk must reach both copies on one net with no cell between, so that they see one arrival
set failures {}
set clock_pins [lsort [lmap pin [get_pins -of_objects [get_nets core_clk]] {get_full_name $pin}]]
if {$clock_pins ne {u_east/core_clk u_west/core_clk}} {
  lappend failures "core_clk reaches [join $clock_pins {, }] on its net, not u_west/core_clk and u_east/core_clk alone"
}

# SEAM PATHS
# The worst setup and hold path through each seam bit, taken at the receiving copy's pin
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set results {}
foreach {net driver driver_port receiver receiver_port} $seam_nets {
  set direction [expr {$driver eq "u_west" ? "west to east" : "east to west"}]
  set pins [lmap pin [get_pins $receiver/*] {
    set name [get_full_name $pin]
    if {![regexp "^$receiver/${receiver_port}(\\\[\\d+\\\])?\$" $name]} continue
    set pin
  }]
  if {![llength $pins]} {
    lappend failures "no pin $receiver/$receiver_port on the seam net $net"
    continue
  }
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend failures "$check $direction: no timed path through $pin_name"
        continue
      }
      set end [lindex $ends 0]
      set path [$end path]
      set start [get_full_name [[$path start_path] pin]]
      set endpoint [get_full_name [$path pin]]
      if {[$end check_role] ne $check || ![string match $driver/* $start] || ![string match $receiver/* $endpoint]} {
        lappend failures "$check $direction: the path through $pin_name runs from $start to $endpoint ([$end check_role]), not between registers of $driver and $receiver"
        continue
      }
      lappend results [list $direction $check $net $pin_name [$end slack] $start $endpoint $pin]
    }
  }
}

# SUMMARY
puts ""
puts [format "%-12s %-14s %-6s %5s %12s" seam direction check bits "worst (ps)"]
foreach {net driver driver_port receiver receiver_port} $seam_nets {
  foreach check {setup hold} {
    set slacks [lmap result $results {
      lassign $result direction result_check result_net
      if {$result_net ne $net || $result_check ne $check} continue
      lindex $result 4
    }]
    if {![llength $slacks]} continue
    set direction [expr {$driver eq "u_west" ? "west to east" : "east to west"}]
    puts [format "%-12s %-14s %-6s %5d %12s" $net $direction $check [llength $slacks] [picoseconds [tcl::mathfunc::min {*}$slacks]]]
  }
}

foreach direction {{west to east} {east to west}} {
  foreach {check delay} {setup max hold min} {
    set group [lmap result $results {
      if {[lindex $result 0] ne $direction || [lindex $result 1] ne $check} continue
      set result
    }]
    if {![llength $group]} {
      lappend failures "$check $direction: no seam path found"
      continue
    }
    set worst [lindex [lsort -real -index 4 $group] 0]
    lassign $worst - - net pin slack start endpoint pin_object
    set failing [lmap result $group {
      if {[lindex $result 4] >= 0} continue
      lindex $result 3
    }]
    set line "$corner $check $direction: worst slack [picoseconds $slack] ps over [llength $group] seam bits, $start to $endpoint through $pin"
    puts ""
    puts $line
    report_checks -through $pin_object -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
    if {[llength $failing]} {
      lappend failures "$line; [llength $failing] bits below 0: [join [lrange $failing 0 7] {, }]"
    }
  }
}

# VERDICT
set run [expr {$spef eq "" ? "DEVELOPMENT RUN without parasitics, $clocks clocks" : "$clocks clocks, parasitics from $spef"}]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "abutment timing $corner: FAIL, [llength $failures] misses ($run)"
  exit 1
}
puts "abutment timing $corner: PASS, every seam path has slack >= 0 ($run)"
exit 0
