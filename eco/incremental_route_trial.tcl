source flow/settings.tcl
source flow/procs.tcl

set trial_dir $::env(ECO_TRIAL_DIR)
file mkdir $trial_dir
set step [expr {[info exists ::env(ECO_TRIAL_STEP)] ? $::env(ECO_TRIAL_STEP) : "route"}]

# STEP TIMES AND MEMORY
# Each step's wall time and the session's peak resident memory so far, so that the step that sets the peak shows
set step_handle [open $trial_dir/${step}_steps.txt w]
set step_start [clock milliseconds]
proc end_step {label} {
  global step_handle step_start
  set peak 0
  set handle [open /proc/self/status]
  foreach line [split [read $handle] \n] {
    regexp {^VmHWM:\s+(\d+) kB} $line -> peak
  }
  close $handle
  set line [format "step %-24s %8.1f s, peak %6.2f GB" $label [expr {([clock milliseconds] - $step_start) / 1000.0}] \
    [expr {$peak / 1048576.0}]]
  puts $line
  puts $step_handle $line
  flush $step_handle
  set step_start [clock milliseconds]
}

# EXTRACTION
# A session of its own on the written database, as in the fill stage, so that the routing session never extracts
if {$step eq "extract"} {
  load_stage $trial_dir/final.odb SS
  end_step load
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $trial_dir/final.spef
  end_step extract
  close $step_handle
  exit
}

load_stage $build_dir/final.odb SS
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics on both sides of the constraints, as in the flow's reports
read_spef $build_dir/final.spef
read_constraints $sdc_func
read_spef $build_dir/final.spef
end_step load

# PLACEMENT AND WIRES BEFORE
proc placement_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $record
}

# The router's encoding of each net's wire, opcode and data, so that a wire the router rewrote shows as changed
proc wire_record {} {
  set record {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set codes {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
      lappend codes [$wire getOpcode $index] [$wire getData $index]
    }
    dict set record [$net getName] [join $codes ,]
  }
  return $record
}

set placement_before [placement_record]
set wires_before [wire_record]
puts "[dict size $placement_before] instances and [dict size $wires_before] routed nets recorded"
end_step record

# FREE SITES
# Rows by height, and the spans that cells, macros with their halos and hard blockages take in each. Filler and
# decap cells leave their sites free.
set fill_set {}
foreach master [fill_masters] {
  dict set fill_set $master 1
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc occupy {x1 y1 x2 y2} {
  global taken row_height row_origin
  for {set y [expr {$y1 - ($y1 - $row_origin) % $row_height}]} {$y < $y2} {incr y $row_height} {
    dict lappend taken $y [list $x1 $x2]
  }
}

set taken {}
set fills_by_row {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $fill_set [[$inst getMaster] getName]]} {
    dict lappend fills_by_row [$box yMin] $inst
    continue
  }
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign [list [expr {$x1 - [$halo xMin]}] [expr {$y1 - [$halo yMin]}] [expr {$x2 + [$halo xMax]}] [expr {$y2 + [$halo yMax]}]] x1 y1 x2 y2
  }
  occupy $x1 $y1 $x2 $y2
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Orientation of the row segment that holds the span from x1 to x2 at height y with nothing placed on it, or an
# empty string
proc free_span {x1 x2 y} {
  global row_spans taken
  if {![dict exists $row_spans $y]} {
    return ""
  }
  set orient ""
  foreach span [dict get $row_spans $y] {
    lassign $span row_x1 row_x2 row_orient
    if {$x1 >= $row_x1 && $x2 <= $row_x2} {
      set orient $row_orient
    }
  }
  if {$orient eq "" || ![dict exists $taken $y]} {
    return $orient
  }
  foreach span [dict get $taken $y] {
    lassign $span taken_x1 taken_x2
    if {$x1 < $taken_x2 && $taken_x1 < $x2} {
      return ""
    }
  }
  return $orient
}

# NET CHOICE
# The first register by name whose data input is an ordinary two-pin signal net, driven by a placed logic cell with
# free sites for the buffer beside it, flush on one side, and with trial_setup_floor of setup slack at SS, so that
# the buffer's delay stays off the critical paths. A two-pin net on D touches no scan input, scan enable, clock or
# port.
set trial_setup_floor 100
lassign $buffer_cell buffer_name buffer_input buffer_output
set buffer_master [[ord::get_db] findMaster $buffer_name]
set buffer_width [$buffer_master getWidth]
set chosen ""
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [all_registers -cells -edge_triggered]] {
  set register [sta::sta_to_db_inst $cell]
  if {[[$register getMaster] isBlock]} continue
  set data [$register findITerm D]
  if {$data eq "NULL"} continue
  set net [$data getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
  set driver_term ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_term $iterm
    }
  }
  if {$driver_term eq ""} continue
  set driver [$driver_term getInst]
  set driver_master [$driver getMaster]
  if {[$driver_master isBlock] || [$driver getPlacementStatus] ne "PLACED" || [string match TIE* [$driver_master getName]]} continue
  set box [$driver getBBox]
  if {[$box yMax] - [$box yMin] != $row_height} continue
  set y [$box yMin]
  set x [$box xMax]
  set orient [free_span $x [expr {$x + $buffer_width}] $y]
  if {$orient eq ""} {
    set x [expr {[$box xMin] - $buffer_width}]
    set orient [free_span $x [$box xMin] $y]
  }
  if {$orient eq ""} continue
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack < $trial_setup_floor} continue
  set chosen [list $register $data $net $driver_term $x $y $orient $slack]
  break
}
if {$chosen eq ""} {
  error "no register data net fits the trial"
}
lassign $chosen register data net driver_term x y orient slack
set net_name [$net getName]
set driver [$driver_term getInst]
set choice [format "net %s from %s/%s (%s) to %s/D (%s), setup slack at SS %.1f ps, buffer at (%.3f, %.3f) um %s" \
  $net_name [$driver getName] [[$driver_term getMTerm] getName] [[$driver getMaster] getName] [$register getName] \
  [[$register getMaster] getName] $slack [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
puts "trial: $choice"
end_step choice

# NETS ACROSS THE ROUTER'S WINDOWS
# The nets at risk of DRT-1231 lose their wires before routing (eco/window_guard.tcl)
source eco/window_guard.tcl
set guard [window_guard_nets $block $build_dir/final.def]
set crossing_count [dict get $guard crossing]
set at_risk {}
foreach name [dict get $guard at_risk] {
  dict set at_risk $name 1
}
set handle [open $trial_dir/window_nets.txt w]
puts $handle [join [dict keys $at_risk] \n]
close $handle
puts "trial: $crossing_count nets have M2 pins across a window edge, [dict size $at_risk] of them have wires there away from the access point"
end_step window_check

# ROUTING SETTINGS OF THE FLOW
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
reserve_pin_edges
global_route -start_incremental
end_step global_route_start

# BUFFER
# Only the filler and decap cells under the buffer go. The register's input moves to a new net from the buffer.
set removed {}
foreach fill [expr {[dict exists $fills_by_row $y] ? [dict get $fills_by_row $y] : {}}] {
  set box [$fill getBBox]
  if {[$box xMin] < $x + $buffer_width && $x < [$box xMax]} {
    lappend removed [$fill getName]
    odb::dbInst_destroy $fill
  }
}
set buffer [odb::dbInst_create $block $buffer_master eco_trial_buffer]
$buffer setOrient $orient
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set new_net [odb::dbNet_create $block eco_trial_net]
$data disconnect
[$buffer findITerm $buffer_input] connect $net
[$buffer findITerm $buffer_output] connect $new_net
$data connect $new_net
global_connect
puts "trial: fill removed under the buffer: [join $removed {, }]"

# LEGALIZATION
# Every other cell is locked, so that only the buffer may move, and gets its own status back after
set statuses {}
foreach inst [$block getInsts] {
  if {$inst eq $buffer} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
if {[$buffer getLocation] ne [list $x $y]} {
  error "legalization moved the buffer from ($x, $y) to ([join [$buffer getLocation] {, }])"
}
end_step buffer

# CHECK: NO CELL MOVED
# Every instance of the base database but the removed fill keeps its place, orientation and master
proc check_unmoved {label} {
  global placement_before removed
  set now [placement_record]
  set moved {}
  dict for {name before} $placement_before {
    if {$name in $removed} continue
    if {![dict exists $now $name]} {
      lappend moved "$name removed"
    } elseif {[dict get $now $name] ne $before} {
      lappend moved "$name from $before to [dict get $now $name]"
    }
  }
  if {[llength $moved]} {
    puts [join [lrange $moved 0 19] \n]
    error "$label: [llength $moved] pre-existing instances moved or changed"
  }
  puts "$label: [expr {[dict size $placement_before] - [llength $removed]}] pre-existing instances unmoved"
}

# A deliberate move of the register by one site, for the check's bad case
if {[info exists ::env(ECO_TRIAL_MOVE_CELL)] && $::env(ECO_TRIAL_MOVE_CELL) eq "1"} {
  lassign [$register getLocation] register_x register_y
  $register setLocation [expr {$register_x + $site_width}] $register_y
  puts "trial: [$register getName] moved by one site on purpose"
}
check_unmoved "after legalization"

# INCREMENTAL GLOBAL ROUTE
set touched [list $net $new_net]
foreach name [dict keys $at_risk] {
  lappend touched [$block findNet $name]
}
foreach touched_net $touched {
  set wire [$touched_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $trial_dir/congestion.rpt
end_step global_route_end

# DETAILED ROUTE
# As in the flow's routing stage. A pin without an access point (DRT-1231) that the window check missed stops the
# router, so that pin's net loses its wires and the route runs once more. The second run starts with about 8 GB
# more in use than the first, which took one such run to 36.7 GB, so there is only one.
set route_args [list -output_drc $trial_dir/route_drc.rpt -verbose 1]
set attempts 2
set iterations {}
set retried {}
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set failed [catch {tee -variable route_log [list detailed_route {*}$route_args]} message]
  set iteration ""
  foreach line [split $route_log \n] {
    if {[regexp {Start (\d+)\w* (.*)iteration} $line -> number kind]} {
      set iteration "$number [string trim $kind]"
    } elseif {[regexp {Number of violations = (\d+)} $line -> count] && $iteration ne ""} {
      lappend iterations "attempt $attempt, iteration $iteration: $count"
    }
  }
  end_step detailed_route_$attempt
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0 || $attempt == $attempts} {
    error "detailed route attempt $attempt failed: $message"
  }
  foreach {line pin_name} $pins {
    set stuck_term [$block findITerm $pin_name]
    if {$stuck_term eq "NULL" || [$stuck_term getNet] eq "NULL"} {
      error "detailed route attempt $attempt failed on $pin_name, which names no connected pin"
    }
    set stuck [$stuck_term getNet]
    lappend retried [$stuck getName]
    set wire [$stuck getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "trial: $pin_name has no access point, [$stuck getName] loses its wires"
  }
}

# ANTENNAS
set round 0
while {[check_antennas] && $round < $antenna_iterations} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
set antennas [check_antennas -report_file $trial_dir/antennas.txt]
set violations [detailed_route_num_drvs]
end_step antennas

# FILL
filler_placement [fill_masters]
global_connect
check_placement -verbose
check_unmoved "after routing and fill"
end_step fill

# NETS REROUTED
set wires_after [wire_record]
set rerouted {}
dict for {name codes} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $codes} {
    lappend rerouted $name
  }
}
end_step compare

# DATABASE
# Written before any extraction, which drops the router's patches from the wires
write_db $trial_dir/final.odb
end_step write

set handle [open $trial_dir/summary.txt w]
puts $handle "trial: $choice"
puts $handle "fill removed under the buffer: [join $removed {, }]"
puts $handle "nets touched: [$net getName], [$new_net getName]"
puts $handle "nets with M2 pins across a window edge: $crossing_count, wired there away from the access point and so routed again: [dict size $at_risk]"
puts $handle "nets that lost their wires after DRT-1231: [llength $retried] [join $retried {, }]"
puts $handle "router violations by iteration:"
puts $handle [join $iterations \n]
puts $handle "router violations at the end: $violations"
puts $handle "antenna violations: $antennas"
puts $handle "nets whose wires changed: [llength $rerouted] ([join [lrange $rerouted 0 49] {, }])"
close $handle
close $step_handle
puts "trial: router violations at the end $violations, nets whose wires changed [llength $rerouted]"
if {$violations > 0} {
  error "$violations routing violations left after the incremental route"
}
