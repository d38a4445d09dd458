# NETS ACROSS THE ROUTER'S WINDOWS
# The detailed router works in windows of 7 by 7 gcells, shifted by 0, 2 and 5 gcells in its first three passes,
# and on a routed block it takes each pin that a window's existing wires touch as a pin of that window. A pin with
# M2 shapes (the SE bar of SDFH, for one) can cross a window edge, with the wire reaching it in one window and its
# access points all in the next. The router then stops with DRT-1231 (pin without access point) in that window, on
# nets that were not touched, about 20 minutes into each run of this block. Such nets lose their wires before
# routing and are routed again from their guides. The wires come from a DEF of the routed block, and the access
# point is the preferred one.
#
# window_guard_nets returns a dictionary with the number of nets whose M2 pins cross a window edge (crossing) and the
# names of those wired there away from the access point (at_risk).
proc window_edges {grid} {
  set edges {}
  for {set index 0} {$index < [llength $grid]} {incr index} {
    if {$index % 7 in {0 2 5}} {
      lappend edges [lindex $grid $index]
    }
  }
  return $edges
}

# Number of edges at or below the value, by bisection
proc window_of {value edges} {
  set low 0
  set high [llength $edges]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $edges $middle] <= $value} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  return $low
}

proc window_guard_nets {block def_file} {
  set gcell_grid [$block getGCellGrid]
  set x_edges [window_edges [$gcell_grid getGridX]]
  set y_edges [window_edges [$gcell_grid getGridY]]
  set crossing {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] inst_x inst_y
    set height [[$inst getMaster] getHeight]
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
      set access [lindex [$iterm getPrefAccessPoints] 0]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "M2"} continue
          set y1 [$shape yMin]
          set y2 [$shape yMax]
          if {[$inst getOrient] eq "MX"} {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
          } elseif {[$inst getOrient] ne "R0"} {
            error "[$inst getName] has orientation [$inst getOrient], which the window check does not handle"
          }
          set box [list [expr {$inst_x + [$shape xMin]}] [expr {$inst_y + $y1}] [expr {$inst_x + [$shape xMax]}] [expr {$inst_y + $y2}]]
          lassign $box x1 y1 x2 y2
          if {[window_of $x1 $x_edges] == [window_of $x2 $x_edges] && [window_of $y1 $y_edges] == [window_of $y2 $y_edges]} continue
          set access_window ""
          if {$access ne "NULL" && $access ne ""} {
            lassign [$access getPoint] access_x access_y
            set access_window [list [window_of [expr {$inst_x + $access_x}] $x_edges] [window_of [expr {$inst_y + $access_y}] $y_edges]]
          }
          dict lappend crossing [$pin_net getName] [list $box $access_window]
        }
      }
    }
  }

  # Wire shapes on M2 and the vias at M1 and M2, widened by half a wire, of the nets with such pins
  set at_risk {}
  set handle [open $def_file]
  set section ""
  set def_net ""
  while {[gets $handle line] >= 0} {
    if {[string match "NETS *" $line]} {
      set section nets
      continue
    }
    if {$section ne "nets"} continue
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set def_net [expr {[dict exists $crossing $name] ? $name : ""}]
      continue
    }
    if {$def_net eq "" || [dict exists $at_risk $def_net]} continue
    if {![regexp {(?:ROUTED|NEW) (M\d) \( (\d+) (\d+)(?: \d+)? \)(.*)} $line -> layer wire_x wire_y rest]} continue
    set touch ""
    if {[regexp {^\s*\( (\S+) (\S+)(?: \d+)? \)} $rest -> end_x end_y]} {
      if {$layer eq "M2"} {
        set end_x [expr {$end_x eq "*" ? $wire_x : $end_x}]
        set end_y [expr {$end_y eq "*" ? $wire_y : $end_y}]
        set touch [list [expr {min($wire_x, $end_x) - 9}] [expr {min($wire_y, $end_y) - 9}] [expr {max($wire_x, $end_x) + 9}] [expr {max($wire_y, $end_y) + 9}]]
      }
    } elseif {$layer in {M1 M2}} {
      set touch [list [expr {$wire_x - 50}] [expr {$wire_y - 50}] [expr {$wire_x + 50}] [expr {$wire_y + 50}]]
    }
    if {$touch eq ""} continue
    lassign $touch tx1 ty1 tx2 ty2
    foreach pin [dict get $crossing $def_net] {
      lassign $pin box access_window
      lassign $box x1 y1 x2 y2
      lassign [list [expr {max($x1, $tx1)}] [expr {max($y1, $ty1)}] [expr {min($x2, $tx2)}] [expr {min($y2, $ty2)}]] ix1 iy1 ix2 iy2
      if {$ix1 > $ix2 || $iy1 > $iy2} continue
      foreach window_x [lsort -unique [list [window_of $ix1 $x_edges] [window_of $ix2 $x_edges]]] {
        foreach window_y [lsort -unique [list [window_of $iy1 $y_edges] [window_of $iy2 $y_edges]]] {
          if {[list $window_x $window_y] ne $access_window} {
            dict set at_risk $def_net 1
          }
        }
      }
    }
  }
  close $handle
  if {![info exists section] || $section ne "nets"} {
    error "no NETS section read from $def_file"
  }
  return [dict create crossing [dict size $crossing] at_risk [dict keys $at_risk]]
}
