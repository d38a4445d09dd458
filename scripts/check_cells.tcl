# LIMITS
# SLVT at most 32% of cells, the specification's limit (Riverside-CSI requirements, Targets)
set max_slvt_share 0.32
set flavours {L LVT R RVT SL SLVT}

# Fillers, decaps and taps carry no logic, so they stay out of the count. Taps count as cell area and the
# others as free area.
set fill_cells {FILLER* DECAP*}
set tap_cells {TAPCELL*}

# INPUTS
# CHECK_DB is the final database, CHECK_PATCH a Tcl edit of it that serves the bad cases
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  error "check_cells: CHECK_DB is not set to a readable database"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_cells: no design in $::env(CHECK_DB)"
}
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  source $::env(CHECK_PATCH)
}

# COUNT AND AREA
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach {suffix flavour} $flavours {
  dict set counts $flavour 0
}
set counted 0
set taps 0
set fills 0
set fill_area 0.0
set std_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[matches_any $name $fill_cells]} {
    incr fills
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  if {[matches_any $name $tap_cells]} {
    incr taps
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    error "check_cells: cell $name of [$inst getName] has no ASAP7 threshold suffix"
  }
  dict incr counts [dict get $flavours $suffix]
  incr counted
}
if {$counted == 0} {
  error "check_cells: no standard cells found in $::env(CHECK_DB)"
}

puts "cells: $counted counted, $taps taps and $fills fillers and decaps left out, $macros macros"
foreach {suffix flavour} $flavours {
  set count [dict get $counts $flavour]
  puts [format "  %-4s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $counted}]]
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  error "check_cells: the database has no core area"
}
puts [format "utilization: %.1f%% (%.1f um2 standard cells, %.1f um2 macros, %.1f um2 core; %.1f um2 fillers and decaps left out)" \
  [expr {100 * ($std_area + $macro_area) / $core_area}] $std_area $macro_area $core_area $fill_area]

# VERDICT
set slvt_share [expr {double([dict get $counts SLVT]) / $counted}]
if {$slvt_share > $max_slvt_share} {
  error [format "check_cells: FAIL, SLVT share %.1f%% is above %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}
puts [format "check_cells: PASS, SLVT share %.1f%% within %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
