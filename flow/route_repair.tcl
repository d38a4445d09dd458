source flow/settings.tcl
source flow/procs.tcl

load_stage $build_dir/6_2_route.odb SS
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
proc extract_and_read {spef} {
  global rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
}
extract_and_read $build_dir/6_2_route.spef

# The constraints set no fanout limit and the kit's Liberty gives none, so slew and capacitance are counted
proc electrical_misses {} {
  report_worst_slack -max -digits 1
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set before [electrical_misses]
puts "electrical misses at SS on the routed block (slew, capacitance): $before"

# FLAVOUR SWAPS
# The driver of each net with a miss first goes to its SLVT twin, which shares its layout, so that no wire moves.
# Rerouting the block for the three slew misses of one run took it to a million routing violations.
proc electrical_violators {} {
  sta::with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators -digits 1
  }
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      error "unread line of the electrical report: $line"
    }
  }
  return $pins
}

set swapped 0
set swaps {}
if {[tcl::mathop::+ {*}$before] > 0} {
  set drivers {}
  foreach name [electrical_violators] {
    set net [get_nets -of_objects [get_pins $name]]
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} continue
    replace_cell [get_cells $name] [get_lib_cells */${stem}SL]
    puts "electrical repair: $name from $master to ${stem}SL"
    lappend swaps "$name ${stem}SL"
    incr swapped
  }
  set before [electrical_misses]
  puts "electrical misses at SS after $swapped flavour swaps (slew, capacitance): $before"
}

# REPAIR AND REROUTE
# Each cell is recorded with its master and place. After repair only new and resized cells may move in legalization,
# and every net on a new, resized or moved cell loses its wires, so the incremental global and detailed routes
# connect it again. Other wires stay as they are.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set changed 0
if {[tcl::mathop::+ {*}$before] > 0} {
  global_route -start_incremental
  free_test_controls
  repair_design
  hold_test_controls
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      dict set touched $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} {
      dict set touched $name 1
    }
  }
  set nets {}
  foreach name [dict keys $touched] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_route_repair.rpt
  set changed [dict size $touched]
  puts "electrical repair: $changed cells new, resized or moved, [dict size $nets] nets rerouted"
  detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    write_db $build_dir/6_3_repair_failed.odb
    error "$violations routing violations left after the electrical repair"
  }
  write_db $build_dir/6_3_route_repair.odb
  extract_and_read $build_dir/6_3_route_repair.spef
}
set after [electrical_misses]

set handle [open $report_dir/route_repair_summary.txt w]
puts $handle "drivers swapped to SLVT: $swapped"
puts $handle "electrical misses at SS before repair (slew, capacitance): $before"
puts $handle "cells new, resized or moved: $changed"
puts $handle "electrical misses at SS after repair: $after"
close $handle
puts "electrical misses at SS after repair: $after"

# DATABASE
# Extraction drops the router's patches from the wires (the M2 end-caps at via stacks among them), so the database
# is written before it: after the reroute above, or as the routed database itself when nothing changed
if {$changed == 0} {
  file copy -force $build_dir/6_2_route.odb $build_dir/6_3_route_repair.odb
  file mtime $build_dir/6_3_route_repair.odb [clock seconds]
}

# The flavour swaps go to the fill stage as a list, since this session's database has lost its patches. After a
# reroute the database holds them already.
set handle [open $report_dir/route_repair_swaps.txt w]
if {$changed == 0} {
  puts -nonewline $handle [join $swaps \n]
}
close $handle
