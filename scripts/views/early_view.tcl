# LIBERTY TEXT
# Index of the brace that closes the group opened at or after start
proc liberty_group_end {text start} {
  set open [string first "\{" $text $start]
  if {$open < 0} {
    error "Liberty group at $start has no body"
  }
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "Liberty group at $start is not closed"
}

proc liberty_numbers {list} {
  return [lmap value [split $list ,] {string trim $value}]
}

# Clock-to-output and combinational tables of a model: {kind pin related edge data first last index values capacitance},
# kind clock_to_output or combinational, related the clock or the input, edge the clock's (any for an input), first and
# last delimiting the table's values string in the text
proc output_tables {text} {
  set tables {}
  set position 0
  while {[regexp -indices -start $position {\mpin\("([^"]+)"\)\s*\{} $text match name]} {
    set pin [string range $text {*}$name]
    set pin_end [liberty_group_end $text [lindex $match 0]]
    set capacitance 0.0
    set body [string range $text [lindex $match 1] $pin_end]
    regexp {\n\s*capacitance : ([-0-9.eE]+);} $body -> capacitance
    set timing_position [lindex $match 1]
    while {[regexp -indices -start $timing_position {\mtiming\(\)\s*\{} $text timing] && [lindex $timing 0] < $pin_end} {
      set timing_end [liberty_group_end $text [lindex $timing 0]]
      set group [string range $text [lindex $timing 0] $timing_end]
      set timing_position $timing_end
      if {[regexp {timing_type : (rising|falling)_edge;} $group -> edge]} {
        set kind clock_to_output
        set edge [dict get {rising rise falling fall} $edge]
      } elseif {[regexp {timing_type : combinational;} $group]} {
        set kind combinational
        set edge any
      } else {
        continue
      }
      if {![regexp {related_pin : "([^"]+)";} $group -> related]} {
        error "pin $pin has a $kind arc without a related pin"
      }
      foreach data {rise fall} {
        set table [string first "cell_$data\(" $text [lindex $timing 0]]
        if {$table < 0 || $table > $timing_end} {
          error "pin $pin has no cell_$data table from $related"
        }
        set table_end [liberty_group_end $text $table]
        if {![regexp -indices -start $table {index_1\("([^"]*)"\)} $text -> index] || [lindex $index 0] > $table_end
            || ![regexp -indices -start $table {values\("([^"]*)"\)} $text -> values] || [lindex $values 0] > $table_end} {
          error "pin $pin: the cell_$data table from $related is not a table over the load"
        }
        set axis [liberty_numbers [string range $text {*}$index]]
        set numbers [liberty_numbers [string range $text {*}$values]]
        if {[llength $axis] != [llength $numbers] || [llength $axis] < 2} {
          error "pin $pin: the cell_$data table from $related has [llength $numbers] values on [llength $axis] loads"
        }
        lappend tables [list $kind $pin $related $edge $data {*}$values $axis $numbers $capacitance]
      }
    }
    set position $pin_end
  }
  return $tables
}

# Linear between the two nearest loads, and beyond the ends from the outer two, as a timer reads the table
proc table_at {axis values load} {
  set last [expr {[llength $axis] - 2}]
  set index 0
  while {$index < $last && $load > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $axis $index $index+1] low high
  lassign [lrange $values $index $index+1] first second
  return [expr {$first + ($load - $low) / ($high - $low) * ($second - $first)}]
}

# Inputs other than the clock ports
proc data_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  return $inputs
}

# ARRIVALS AT THE PORTS
# {{port clock edge data} {min ps max ps load fF}}: the earliest and latest arrival at each output from each clock edge
proc clock_to_output_times {} {
  # Only without the credit for a shared clock path, which the budgets' reference registers bring, are the worst setup
  # and hold paths to a port the latest and earliest arrivals
  set crpr $::sta_crpr_enabled
  set ::sta_crpr_enabled 0

  # In the test modes the reset bypass reaches an output from its reset pin. The inputs are disabled here, so that
  # each output's arrivals come from its registers, as in the model's clock-to-output arcs. A false path from them
  # would do the same, but unset_path_exceptions would then also take the constraints' own exceptions from them.
  set inputs [data_inputs]
  set_disable_timing $inputs

  set times {}
  foreach clock [all_clocks] {
    set clock [get_name $clock]
    lassign [[sta::find_clock $clock] waveform] rise fall
    foreach edge {rise fall} {
      set edge_time [expr {$edge eq "rise" ? $rise : $fall}]
      foreach data {rise fall} {
        foreach end [find_timing_paths -${edge}_from [get_clocks $clock] -${data}_to [all_outputs] -path_delay min_max \
          -group_path_count 100000 -endpoint_path_count 1] {
          set start [[[$end path] start_path] pin]
          set port [get_full_name [$end pin]]
          if {[get_property $start is_port]} {
            error "the path from [get_full_name $start] to $port is combinational, but paths from inputs were set aside"
          }
          set key [list $port $clock $edge $data]
          dict set times $key [$end min_max] [sta::time_sta_ui [expr {[$end data_arrival_time] - $edge_time}]]
          dict set times $key load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
        }
      }
    }
  }
  unset_disable_timing $inputs
  set ::sta_crpr_enabled $crpr
  return $times
}

# {{port input any data} {min ps max ps load fF}}: the shortest and longest delay from an input to an output, over both
# input transitions, for each combinational arc of the model. A mode with no hold check on the input gives no min.
proc combinational_times {model} {
  set handle [open $model]
  set text [read $handle]
  close $handle
  set times {}
  foreach table [output_tables $text] {
    lassign $table kind port input edge data
    if {$kind ne "combinational"} continue
    set key [list $port $input any $data]
    foreach end [find_timing_paths -from [get_ports $input] -${data}_to [get_ports $port] -path_delay min_max \
      -group_path_count 100 -endpoint_path_count 10] {
      set side [$end min_max]
      set delay [sta::time_sta_ui [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]]
      if {[dict exists $times $key $side]} {
        set delay [expr {$side eq "min" ? min($delay, [dict get $times $key min]) : max($delay, [dict get $times $key max])}]
      }
      dict set times $key $side $delay
    }
    dict set times $key load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
  }
  return $times
}

# EARLY VIEW
# write_timing_model gives each clock-to-output and combinational arc only its latest delay, so a top that times hold
# with the model takes the slowest path behind a port for the fastest. The early view is a copy of the model in which
# each such table is moved by the earliest less the latest delay, both timed under the model's conditions (no derates,
# the constraints' loads outside the ports). A combinational arc without a hold path in the mode keeps its late table.
# Setup, hold and clock tree arcs stay as they are.
proc write_early_view {late early library times} {
  set handle [open $late]
  set text [read $handle]
  close $handle
  if {![regsub {\mlibrary \([^)]*\)} $text "library ($library)" text]} {
    error "$late has no library group"
  }
  set tables [output_tables $text]
  if {![llength [lsearch -all -index 0 $tables clock_to_output]]} {
    error "$late has no clock-to-output arc"
  }

  # Later edits first, so that the earlier positions hold
  set worst_mismatch 0.0
  set widest {0.0 -}
  set kept {}
  foreach table [lsort -integer -decreasing -index 5 $tables] {
    lassign $table kind pin related edge data first last axis values capacitance
    set key [list $pin $related $edge $data]
    set arc [expr {$kind eq "combinational" ? "$related to $pin ($data)" : "$related $edge to $pin ($data)"}]
    if {![dict exists $times $key max]} {
      error "no late path from $arc"
    }
    set latest [dict get $times $key max]
    if {[dict exists $times $key min]} {
      set earliest [dict get $times $key min]
    } elseif {$kind eq "combinational"} {
      set earliest $latest
      lappend kept $arc
    } else {
      error "no early path from $arc"
    }
    set model [table_at $axis $values [expr {$capacitance + [dict get $times $key load]}]]
    # The late table must be what this session times, or the shift would move another arrival. Reading the table
    # between its load points alone is off by up to 1.0 ps at the test modes' 10 fF loads.
    set mismatch [expr {abs($model - $latest)}]
    if {$mismatch > 2.0} {
      error [format "the model gives %.1f ps from %s, this session %.1f ps" $model $arc $latest]
    }
    set worst_mismatch [expr {max($worst_mismatch, $mismatch)}]
    set shift [expr {$earliest - $latest}]
    if {$shift < [lindex $widest 0]} {
      set widest [list $shift $arc]
    }
    set shifted [join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]
    set text [string replace $text $first $last $shifted]
    dict unset times $key
  }
  if {[dict size $times]} {
    error "the model has no arc for [join [lrange [dict keys $times] 0 4] {, }]"
  }

  set handle [open $early w]
  puts -nonewline $handle $text
  close $handle
  puts [format "views: early view of %d tables in %s, up to %.1f ps earlier (%s), late tables within %.2f ps of this session" \
    [llength $tables] $early [expr {-[lindex $widest 0]}] [lindex $widest 1] $worst_mismatch]
  if {[llength $kept]} {
    puts "views: no hold path in this mode, so kept late: [join $kept {, }]"
  }
}
