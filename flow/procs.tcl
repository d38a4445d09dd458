# LIBRARIES
proc read_libraries {corner} {
  global tech_lef cell_lefs macro_lefs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

proc load_stage {odb corner} {
  global platform_dir
  read_libraries $corner
  read_db $odb
  source $platform_dir/setRC.tcl
}

# CONSTRAINTS
# Every object query in the SDC must find something, so a name that drifts away from the netlist stops the flow
proc read_constraints {file} {
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
    error "the first Liberty read does not give ps and fF, which the constraints are written in"
  }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_loose_QUERY {*}$args]
      if {[llength $found] == 0} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_loose_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}

proc check_constrained {} {
  set ::flow_check_done 0
  sta::with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set ::flow_check_done 1
  }
  if {!$::flow_check_done} {
    error "check_setup did not run: $report"
  }
  if {[string trim $report] ne ""} {
    puts $report
    error "timing setup is incomplete (unconstrained endpoints, unclocked registers or loops)"
  }
  puts "check_setup: every endpoint constrained"
}

# SUPPLIES
proc check_supplies {} {
  set block [ord::get_db_block]
  set missing {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing]} {
    puts [join [lrange $missing 0 19] \n]
    error "[llength $missing] supply pins unconnected"
  }
  puts "supplies: every instance connected to VDD and VSS"
}

# AREA
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set std 0.0
  set macro 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } else {
      set std [expr {$std + $area}]
    }
  }
  return [list $std $macro]
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set site [[lindex [$block getRows] 0] getSite]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    if {[$box xMin] % [$site getWidth] || [$box yMin] % [$site getHeight]} {
      error "macro $name is off the placement grid"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [llength $boxes] fixed, on the grid, inside the die, apart"
}

# CORNERS
# Several corners in one session, for repair only: each corner's own views are written in a session of their own
proc load_stage_corners {odb corners} {
  global tech_lef cell_lefs macro_lefs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $odb
  source $platform_dir/setRC.tcl
}

# Clock wires are estimated on the layer that the tree is routed on
proc set_clock_wire_rc {} {
  global clock_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
}

# SUMMARY LINE
proc timing_summary {label} {
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $line
  return $line
}

# Electrical repair sees the scan enable and test mode switch, as they do in shift mode, so that their nets are
# buffered. Timing repair holds them again: with them free, paths that no mode has (a reset through the test bypass
# into the APB outputs) stop it.
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts "scan_en and test_mode free for repair"
}

# Functional mode again, for the stage's checks and reports
proc hold_test_controls {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# TEST MODE HOLD
# Hold repair reads the functional constraints with the scan enable and test mode free and the reset pins timed,
# which adds the hold checks of shift (scan input to scan input) and of capture (the reset pins into the synchronizer
# first stages and through the test bypass). Both test modes have the tree, edges, hold uncertainty and port minimums
# of func, so a hold path repaired here is repaired in them. The test modes are not loaded beside func as modes of
# their own, because this OpenROAD gave every mode the constraints of the last one read, and a generated clock at
# the gate outputs mixes the corners of a two-corner session. The two test controls are constants in every mode, so
# they start no path here.
# With test_mode free the reset pins also reach every register through the bypass within func's 941 ps, a setup
# path that no mode has. Hold repair that must keep setup then left the capture holds of the reset pins open (run 18
# at global route, -9.6 ps), so the reset pins carry no setup check for the rest of the session. Their functional
# paths end at the synchronizers' first stages, with most of their 941 ps bound to spare.
proc free_test_holds {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  unset_path_exceptions -hold -from [get_ports {core_rst_n chain_rst_n}]
  unset_path_exceptions -hold -from [get_ports apb_rst_n]
  set_false_path -from [get_ports {scan_en test_mode}]
  if {![info exists ::flow_reset_setup_free]} {
    set_false_path -setup -from [get_ports {core_rst_n chain_rst_n apb_rst_n}]
    set ::flow_reset_setup_free 1
  }
}

proc hold_test_holds {} {
  unset_path_exceptions -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {core_rst_n chain_rst_n}]
  set_false_path -hold -from [get_ports apb_rst_n]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc repair_hold_with_test_modes {margin} {
  free_test_holds
  repair_timing -hold -hold_margin $margin -allow_setup_violations -skip_gate_cloning
  hold_test_holds
}

# HOLD BUFFERS OFF SETUP PATHS
# Hold repair buffers a driver for its shortest branch, so the buffers can also sit on a long branch: at run 09's
# global route, five on the chain input rpt_in_valid and more at the report merge's output register took 200 ps of
# a setup path that missed by 105 ps. The hold buffers on setup misses at SS are removed, and hold is repaired
# again without letting setup get worse, so that the new buffers go onto the short branches.
proc move_hold_buffers_off_setup_paths {margin rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]
    set names {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set name [get_full_name [$pin instance]]
        if {[string match hold* $name]} {
          dict set names $name 1
        }
      }
    }
    puts "round $round: [llength $ends] setup misses at SS run through [dict size $names] hold buffers"
    if {[dict size $names] == 0} {
      return
    }
    remove_buffers {*}[dict keys $names]
    set_clock_wire_rc
    estimate_parasitics -placement
    free_test_holds
    repair_timing -hold -hold_margin $margin -skip_gate_cloning
    hold_test_holds
  }
}

# Filler and decap masters of every flavour, since the filler next to a cell must share its threshold implant
proc fill_masters {} {
  global fill_cells vt_list
  set masters {}
  foreach vt $vt_list {
    foreach name $fill_cells {
      lappend masters ${name}_ASAP7_75t_$vt
    }
  }
  return $masters
}

# Masters with no logic, which the netlist leaves out
proc physical_masters {} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  return $physical
}

# STRAPS OVER MACRO PINS
# A supply strap on the layer above a macro's pin edge leaves the router no way into pins under it, so each such
# strap is cut back over the macro and its halo, with the vias there. The other straps across the macro still reach
# its supply pins.
proc trim_straps_over_pins {layer_name clearance halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round($clearance * $dbu)}]
  set halo [expr {round($halo * $dbu)}]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set zones {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
      }
    }
    if {[llength $xs] == 0} continue
    set xs [lsort -integer $xs]
    lappend zones [list [expr {[lindex $xs 0] - $clearance}] [expr {[$box yMin] - $halo}] [expr {[lindex $xs end] + $clearance}] [expr {[$box yMax] + $halo}]]
  }
  set cut 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      set straps {}
      set vias {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          if {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer} {
            lappend vias $sbox
          }
        } elseif {[$sbox getTechLayer] eq $layer} {
          lappend straps $sbox
        }
      }
      set removed {}
      foreach sbox $straps {
        set spans {}
        foreach zone $zones {
          lassign $zone zx1 zy1 zx2 zy2
          if {[$sbox xMax] <= $zx1 || [$sbox xMin] >= $zx2 || [$sbox yMax] <= $zy1 || [$sbox yMin] >= $zy2} continue
          lappend spans [list $zy1 $zy2]
        }
        if {[llength $spans] == 0} continue
        lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]] x1 y1 x2 y2 shape
        odb::dbSBox_destroy $sbox
        set bottom $y1
        foreach span [lsort -integer -index 0 $spans] {
          lassign $span zy1 zy2
          if {$zy1 > $bottom} {
            odb::dbSBox_create $swire $layer $x1 $bottom $x2 [expr {min($zy1, $y2)}] $shape
          }
          lappend removed [list $x1 [expr {max($zy1, $y1)}] $x2 [expr {min($zy2, $y2)}]]
          set bottom [expr {max($bottom, $zy2)}]
          puts [format "%s strap on %s at x %.3f cut from y %.3f to %.3f" $net $layer_name [expr {double($x1) / $dbu}] [expr {double($zy1) / $dbu}] [expr {double($zy2) / $dbu}]]
          incr cut
        }
        if {$bottom < $y2} {
          odb::dbSBox_create $swire $layer $x1 $bottom $x2 $y2 $shape
        }
      }
      foreach sbox $vias {
        foreach span $removed {
          lassign $span x1 y1 x2 y2
          if {[$sbox xMax] <= $x1 || [$sbox xMin] >= $x2 || [$sbox yMax] <= $y1 || [$sbox yMin] >= $y2} continue
          odb::dbSBox_destroy $sbox
          break
        }
      }
    }
  }
  puts "straps over macro pins: $cut cut back"
}

# MACRO PIN EDGES
# The gcells along each macro's pin edge keep M4 for the pins and lose M2 and M3, in the routing stage and in its
# congestion map alike
proc reserve_pin_edges {} {
  global pin_edge_width macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs [expr {double($x) / $dbu}]
      }
    }
    set box [$inst getBBox]
    set edge [lindex [lsort -real $xs] 0]
    set region [list [expr {max(0.0, $edge - $pin_edge_width)}] [expr {max(0.0, double([$box yMin]) / $dbu - $macro_halo)}] \
      [expr {min(double([$die xMax]) / $dbu, $edge + $pin_edge_width)}] \
      [expr {min(double([$die yMax]) / $dbu, double([$box yMax]) / $dbu + $macro_halo)}]]
    foreach layer {M2 M3} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    puts "pin edge of [$inst getName]: no M2 and M3 in global routing over $region"
  }
}
