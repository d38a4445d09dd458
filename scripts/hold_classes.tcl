# INPUTS
# HOLD_DB is a database after hold repair, HOLD_SPEF its extracted parasitics (empty: estimated from placement)
if {![info exists ::env(HOLD_DB)] || ![file readable $::env(HOLD_DB)]} {
  error "hold_classes: HOLD_DB is not set to a readable database"
}
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
  error "hold_classes: SPEF $spef is not readable"
}

source flow/settings.tcl
source flow/procs.tcl
load_stage_corners $::env(HOLD_DB) {SS FF}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD BUFFERS
# repair_timing -hold names every buffer that it inserts hold<N>, and the later stages keep the name when they
# resize or swap the flavour
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set master [$inst getMaster]
  set cell [get_lib_cells -quiet */[$master getName]]
  if {[llength $cell] == 0 || ![get_property [lindex $cell 0] is_buffer]} {
    error "hold_classes: [$inst getName] ([$master getName]) is named as a hold buffer but is no buffer"
  }
  dict set hold_buffers [$inst getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[dict size $hold_buffers] == 0} {
  error "hold_classes: no hold buffers in $::env(HOLD_DB)"
}
puts "hold buffers: [dict size $hold_buffers] instances named hold*"

# TIMING
# The SPEF comes before the constraints, whose port budgets count from the register nearest the mean clock arrival,
# and again after them, so that the output loads are timed
set ::clock_tree_built 1
if {$spef ne ""} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  read_constraints $sdc_func
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
} else {
  read_constraints $sdc_func
  set_clock_wire_rc
  estimate_parasitics -placement
}
# Hold repair runs with the test mode holds added, so the shift and capture paths are timed here as it saw them
free_test_holds

# CLASSES
set class_names {
  1 "scan shift"
  2 "SRAM inputs"
  3 "chain ports"
  4 "register to register"
  5 "other"
}

proc pin_kind {pin} {
  global block
  if {[get_property $pin is_port]} {
    return [list port [regsub {\[.*} [get_full_name $pin] {}]]
  }
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return [list sram [regsub {\[.*} [get_property $pin lib_pin_name] {}]]
  }
  return [list register [get_property $pin lib_pin_name]]
}

proc path_class {start end} {
  lassign [pin_kind $start] start_kind start_name
  lassign [pin_kind $end] end_kind end_name
  set label [format "%s > %s" [expr {$start_kind eq "port" ? $start_name : $start_kind}] \
    [expr {$end_kind eq "sram" ? "SRAM $end_name" : $end_name}]]
  if {$start_kind eq "port" && [regexp {^(est|rpt)_} $start_name]} {
    return [list 3 $label]
  }
  if {$end_kind eq "port" && [regexp {^(est|rpt)_} $end_name]} {
    return [list 3 $label]
  }
  if {$end_kind eq "sram"} {
    return [list 2 $label]
  }
  if {$end_kind eq "register" && $end_name eq "SI" && $start_kind eq "register"} {
    return [list 1 $label]
  }
  if {$end_kind eq "register" && $end_name eq "D" && $start_kind in {register sram}} {
    return [list 4 $label]
  }
  return [list 5 $label]
}

# A buffer on paths of several classes goes to the one with the least hold slack through it, the lower class
# number on a tie, since that path is the one that it was inserted for. Its delay is its own A to Y delay there.
proc take_path {end} {
  global hold_buffers assigned classes_seen
  set endpoint [get_property $end endpoint]
  lassign [path_class [get_property $end startpoint] $endpoint] class label
  set slack [get_property $end slack]
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port]} {
      set name [get_full_name [$pin instance]]
      if {[dict exists $hold_buffers $name] && [get_property $pin direction] eq "output" && $previous eq "$name/A"} {
        dict set classes_seen $name $class 1
        set delay [expr {$arrival - $previous_arrival}]
        if {![dict exists $assigned $name] || $slack < [lindex [dict get $assigned $name] 0] ||
            ($slack == [lindex [dict get $assigned $name] 0] && $class < [lindex [dict get $assigned $name] 1])} {
          dict set assigned $name [list $slack $class $label $delay [get_full_name $endpoint]]
        }
      }
    }
    set previous [get_full_name $pin]
    set previous_arrival $arrival
  }
}

# PATHS
# The least-slack hold path of every endpoint under the limit, at SS and FF. A buffer that lies on none of them is
# traced on its own.
set slack_limit 60
set assigned {}
set classes_seen {}
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit]
foreach end $ends {
  take_path $end
}
puts "hold paths under $slack_limit ps: [llength $ends], through [dict size $assigned] hold buffers"

set traced 0
foreach name [dict keys $hold_buffers] {
  if {[dict exists $assigned $name]} continue
  set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    take_path $end
  }
  incr traced
}
puts "traced alone: $traced hold buffers"

set unclassified {}
foreach name [dict keys $hold_buffers] {
  if {![dict exists $assigned $name]} {
    lappend unclassified $name
  }
}
if {[llength $unclassified]} {
  error "hold_classes: [llength $unclassified] hold buffers lie on no timed hold path: [lrange $unclassified 0 9]"
}

# TABLE
dict for {class name} $class_names {
  dict set counts $class 0
  dict set delays $class 0.0
  dict set areas $class 0.0
  dict set slacks $class {}
  dict set endpoints $class {}
}
set labels {}
dict for {name entry} $assigned {
  lassign $entry slack class label delay endpoint
  dict incr counts $class
  dict set endpoints $class $endpoint 1
  dict set delays $class [expr {[dict get $delays $class] + $delay}]
  dict set areas $class [expr {[dict get $areas $class] + [dict get $hold_buffers $name]}]
  dict lappend slacks $class $slack
  dict incr labels "$class $label"
}

set total [dict size $hold_buffers]
puts [format "%-22s %8s %7s %9s %12s %10s %10s" class buffers share endpoints "delay (ps)" "area (um2)" "slack min"]
dict for {class name} $class_names {
  set count [dict get $counts $class]
  set least [expr {$count ? [format %.1f [tcl::mathfunc::min {*}[dict get $slacks $class]]] : "-"}]
  puts [format "%d %-20s %8d %6.1f%% %9d %12.1f %10.2f %10s" $class $name $count [expr {100.0 * $count / $total}] \
    [dict size [dict get $endpoints $class]] [dict get $delays $class] [dict get $areas $class] $least]
}
set total_delay 0.0
set total_area 0.0
dict for {class name} $class_names {
  set total_delay [expr {$total_delay + [dict get $delays $class]}]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts [format "  %-20s %8d %6.1f%% %9s %12.1f %10.2f" total $total 100.0 "" $total_delay $total_area]

set several 0
dict for {name seen} $classes_seen {
  if {[dict size $seen] > 1} {
    incr several
  }
}
puts "on paths of several classes: $several buffers, each counted once by its least-slack path"

# START AND END PINS
puts "buffers by start and end pin (ten largest of each class):"
dict for {class name} $class_names {
  set rows {}
  dict for {key count} $labels {
    if {[lindex $key 0] == $class} {
      lappend rows [list [lrange $key 1 end] $count]
    }
  }
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 9] {
    puts [format "  %d %-32s %6d" $class [join [lindex $row 0]] [lindex $row 1]]
  }
}
