# LIMITS
# Insertion delay and skew over every sink at SS, SRAM clock pins included (Riverside-CSI plan, Clocks and
# modes). The sign-off limits hold neither, and its clock figures leave out the SRAM clock pins (design review R14).
set max_insertion 350.0
set max_skew 80.0
set checked_clocks {core_clk apb_clk}
set sram_clock_pins {u_*.u_macro/clk}

# INPUTS
# CHECK_DB is a database with a built clock tree, CHECK_SPEF its extracted parasitics (empty: estimated from
# placement) and CHECK_PATCH a Tcl edit of the database that serves the bad cases
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  error "check_clock: CHECK_DB is not set to a readable database"
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
  error "check_clock: SPEF $spef is not readable"
}
set patch [expr {[info exists ::env(CHECK_PATCH)] ? $::env(CHECK_PATCH) : ""}]

source flow/settings.tcl
source flow/procs.tcl
load_stage $::env(CHECK_DB) SS
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $sdc_func

if {$patch ne ""} {
  source $patch
}

# PROPAGATION
foreach name $checked_clocks {
  if {![get_property [get_clocks $name] is_propagated]} {
    error "check_clock: clock $name is not propagated, so its arrivals are ideal"
  }
}

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
  puts "parasitics: $spef"
} else {
  set_clock_wire_rc
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, clock wires on $clock_wire_layer"
}

# SINKS
# Register clock pins come from the timer's own register search. It passes buffers and clock gates, whose CLK
# pins are no sinks, to the registers behind them.
set sinks {}
foreach name $checked_clocks {
  foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
    set pin_name [get_full_name $pin]
    if {[dict exists $sinks $pin_name]} {
      error "check_clock: $pin_name is clocked by both [lindex [dict get $sinks $pin_name] 0] and $name"
    }
    dict set sinks $pin_name [list $name $pin]
  }
}

set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr sram_count
  }
}
set srams [get_pins -quiet $sram_clock_pins]
if {[llength $srams] != $sram_count} {
  error "check_clock: $sram_clock_pins matches [llength $srams] pins, but the design has $sram_count macros"
}
foreach pin $srams {
  set pin_name [get_full_name $pin]
  set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $pin_clocks] != 1 || [lindex $pin_clocks 0] ni $checked_clocks} {
    error "check_clock: SRAM clock pin $pin_name is reached by clocks {$pin_clocks}, not by exactly one checked clock"
  }
  dict set sinks $pin_name [list [lindex $pin_clocks 0] $pin]
}

set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $sinks [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "check_clock: [llength $unclocked] register clock pins are reached by no checked clock: [lrange $unclocked 0 9]"
}

# ARRIVALS
# Late arrivals of the rising edge at SS with the constraints' derates. The clock port's arrival must be the
# edge time, so an arrival less the edge time is the insertion delay from the port. The port's driver is part
# of it.
proc no_arrival {value} {
  return [expr {![string is double -strict $value] || abs($value) > 1e6}]
}

set failures {}
foreach name $checked_clocks {
  set clock [get_clocks $name]
  set edge [sta::time_sta_ui [lindex [sta::Clock_waveform $clock] 0]]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "check_clock: $name has [llength $sources] source pins, not one port"
  }
  foreach min_max {max min} {
    set arrival [get_property [lindex $sources 0] arrival_${min_max}_rise]
    if {[no_arrival $arrival] || abs($arrival - $edge) > 0.01} {
      error "check_clock: $name arrives at its port at $arrival ps, not at its edge $edge ps"
    }
  }
  set count 0
  set sram_lines {}
  set latest -1e9
  set earliest 1e9
  set earliest_early 1e9
  set latest_register -1e9
  dict for {pin_name sink} $sinks {
    lassign $sink sink_clock pin
    if {$sink_clock ne $name} continue
    incr count
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set late_fall [get_property $pin arrival_max_fall]
    if {[no_arrival $late] || [no_arrival $early] || [no_arrival $late_fall]} {
      error "check_clock: sink $pin_name of $name has no clock arrival"
    }
    set pin_clocks [lmap other [get_property $pin clocks] {get_name $other}]
    if {$pin_clocks ne $name} {
      error "check_clock: sink $pin_name of $name is reached by clocks {$pin_clocks}"
    }
    # A rising arrival later than the falling one came through an inversion from the falling clock edge
    if {$late >= $late_fall} {
      error "check_clock: sink $pin_name of $name is reached through an inverted clock"
    }
    set insertion [expr {$late - $edge}]
    if {$insertion > $latest} {
      set latest $insertion
      set latest_pin $pin_name
    }
    if {$insertion < $earliest} {
      set earliest $insertion
      set earliest_pin $pin_name
    }
    if {$early - $edge < $earliest_early} {
      set earliest_early [expr {$early - $edge}]
      set earliest_early_pin $pin_name
    }
    if {[string match $sram_clock_pins $pin_name]} {
      lappend sram_lines [format "  SRAM %-24s %7.1f ps" $pin_name $insertion]
    } elseif {$insertion > $latest_register} {
      set latest_register $insertion
      set latest_register_pin $pin_name
    }
  }
  if {$count == 0} {
    error "check_clock: no sinks found for $name"
  }
  # Skew is the spread of late arrivals, so both ends carry the same derate
  set skew [expr {$latest - $earliest}]
  dict set figures $name [list $latest $latest_pin $earliest_early $earliest_early_pin]

  puts "$name: $count sinks ([llength $sram_lines] SRAM clock pins), late arrivals at SS"
  puts [format "  insertion min %7.1f ps at %s" $earliest $earliest_pin]
  puts [format "  insertion max %7.1f ps at %s (limit %.0f)" $latest $latest_pin $max_insertion]
  puts [format "  skew          %7.1f ps (limit %.0f)" $skew $max_skew]
  puts [format "  earliest early arrival %.1f ps at %s, so %.1f ps apart with derates" \
    $earliest_early $earliest_early_pin [expr {$latest - $earliest_early}]]
  puts [format "  latest register %.1f ps at %s" $latest_register $latest_register_pin]
  foreach line $sram_lines {
    puts $line
  }

  if {$latest > $max_insertion} {
    lappend failures [format "%s insertion %.1f ps at %s is above %.0f ps" $name $latest $latest_pin $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s skew %.1f ps (%s to %s) is above %.0f ps" $name $skew $earliest_pin $latest_pin $max_skew]
  }
}

# TIMER'S OWN REPORTS
# The latency report searches the same register clock pins, so its latest late and earliest early arrival must
# be ours. The skew report's source and target latencies must be the arrivals at the pins that it names.
proc timer_report {args} {
  set handle [file tempfile path]
  close $handle
  {*}$args > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  file delete $path
  return $text
}

proc agree {what expected reported} {
  if {abs($expected - $reported) > 0.01} {
    error "check_clock: $what: this check reads $expected ps, the timer's report $reported ps"
  }
}

foreach name $checked_clocks {
  set report [timer_report report_clock_latency -clocks $name -digits 3]
  set number {(-?[0-9.]+)}
  set pattern "rise -> rise\n\\s+min\\s+max\n\\s*$number\\s+$number source latency\n\\s*$number\\s+network latency (\\S+)\n\\s*$number\\s+network latency (\\S+)\n"
  if {![regexp $pattern $report -> source_min source_max network_min min_pin network_max max_pin]} {
    error "check_clock: report_clock_latency for $name has no rise to rise section:\n$report"
  }
  lassign [dict get $figures $name] latest latest_pin earliest_early earliest_early_pin
  agree "$name latest insertion" $latest [expr {$source_max + $network_max}]
  agree "$name earliest early insertion" $earliest_early [expr {$source_min + $network_min}]
  puts "report_clock_latency agrees for $name: $network_max ps at $max_pin, $network_min ps early at $min_pin"
}

set report [timer_report report_clock_skew -digits 3]
foreach name $checked_clocks {
  set pattern "Clock $name\n\\s*(-?\[0-9.\]+) source latency (\\S+) (\\^|v)\n\\s*(-?\[0-9.\]+) target latency (\\S+) (\\^|v)\n"
  if {![regexp $pattern $report -> source source_pin source_edge target target_pin target_edge]} {
    error "check_clock: report_clock_skew has no latencies for $name:\n$report"
  }
  foreach {pin_name value edge min_max} [list $source_pin $source $source_edge max $target_pin [expr {-$target}] $target_edge min] {
    # A clock gate's CLK pin can end a gating check here, though it is no sink
    if {[dict exists $sinks $pin_name]} {
      set pin [lindex [dict get $sinks $pin_name] 1]
    } else {
      set pin [get_pins $pin_name]
    }
    set transition [expr {$edge eq "^" ? "rise" : "fall"}]
    agree "$name arrival at $pin_name" [get_property $pin arrival_${min_max}_$transition] $value
  }
  puts "report_clock_skew agrees for $name at $source_pin and $target_pin"
}

# VERDICT
if {[llength $failures]} {
  error "check_clock: FAIL\n[join $failures \n]"
}
puts "check_clock: PASS, insertion and skew within [format %.0f $max_insertion] and [format %.0f $max_skew] ps on every clock"
