source flow/settings.tcl

# INPUTS
foreach name {VIEWS_DB VIEWS_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keep [expr {round($keepout_size * $dbu)}]
set keep_box [list [expr {[$die xMax] - $keep}] [expr {[$die yMax] - $keep}] [$die xMax] [$die yMax]]

proc inside_keepout {x1 y1 x2 y2} {
  global keep_box
  lassign $keep_box kx1 ky1 kx2 ky2
  return [expr {$x2 > $kx1 && $x1 < $kx2 && $y2 > $ky1 && $y1 < $ky2}]
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# KEEP-OUT
# The bloated abstract obstructs every occupied layer over the whole outline, so the top could not use the north-east
# keep-out. Its obstructions are cut back there on each layer that the layout leaves empty in the keep-out: routing
# layers under a routing obstruction that no supply wire or pin crosses, and the cell layers, since no cell sits there.
set routing_kept {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lassign $keep_box kx1 ky1 kx2 ky2
  if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
    dict set routing_kept [[$box getTechLayer] getName] 1
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || ![inside_keepout [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} continue
      dict unset routing_kept [[$sbox getTechLayer] getName]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        dict unset routing_kept [[$box getTechLayer] getName]
      }
    }
  }
}
set cells_clear 1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    set cells_clear 0
    break
  }
}
proc kept_clear {name} {
  global routing_kept cells_clear
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "the abstract names an unknown layer $name"
  }
  if {[$layer getType] eq "ROUTING"} {
    return [dict exists $routing_kept $name]
  }
  return [expr {$cells_clear && [$layer getType] in {IMPLANT MASTERSLICE}}]
}

proc microns {value} {
  global dbu
  set text [format %.3f [expr {double($value) / $dbu}]]
  return [regsub {\.?0+$} $text ""]
}

set handle [open $::env(VIEWS_LEF)]
set lines [split [read $handle] \n]
close $handle
set output {}
set section ""
set layer ""
set cut {}
lassign [lmap value $keep_box {microns $value}] kx1 ky1 kx2 ky2
set note [list \
  "  # The north-east keep-out (x $kx1 to $kx2 um, y $ky1 to $ky2 um) holds no cell and no metal of the macro on M1" \
  "  # to [lindex $signal_layers 1]. The M8 and M9 supply straps that cross it are the chip's grid at its pitch and stay, so" \
  "  # the monitor placed there may take its supply from them."]
foreach line $lines {
  set trimmed [string trim $line]
  if {$trimmed eq "OBS"} {
    lappend output {*}$note
    set section obstructions
  } elseif {$section eq "obstructions" && $trimmed eq "END"} {
    set section ""
  } elseif {$section eq "obstructions" && [regexp {^LAYER (\S+) ;$} $trimmed -> layer]} {
  } elseif {$section eq "obstructions" && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $trimmed -> x1 y1 x2 y2]} {
    if {$layer eq ""} {
      error "obstruction without a layer: $line"
    }
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
    if {[kept_clear $layer] && [inside_keepout $x1 $y1 $x2 $y2]} {
      lassign $keep_box kx1 ky1 kx2 ky2
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      set pieces [list \
        [list $x1 $y1 $x2 [expr {min($y2, $ky1)}]] \
        [list $x1 [expr {max($y1, $ky2)}] $x2 $y2] \
        [list $x1 [expr {max($y1, $ky1)}] [expr {min($x2, $kx1)}] [expr {min($y2, $ky2)}]] \
        [list [expr {max($x1, $kx2)}] [expr {max($y1, $ky1)}] $x2 [expr {min($y2, $ky2)}]]]
      foreach piece $pieces {
        lassign $piece px1 py1 px2 py2
        if {$px2 <= $px1 || $py2 <= $py1} continue
        lappend output "${indent}RECT  [microns $px1] [microns $py1] [microns $px2] [microns $py2] ;"
      }
      dict set cut $layer 1
      continue
    }
  } elseif {$section eq "obstructions"} {
    error "unexpected obstruction statement: $line"
  }
  lappend output $line
}
if {![dict size $cut]} {
  error "the abstract leaves no layer free in the north-east keep-out"
}
set handle [open $::env(VIEWS_LEF) w]
puts -nonewline $handle [join $output \n]
close $handle
puts "views: LEF abstract of $::env(VIEWS_DB) in $::env(VIEWS_LEF), the keep-out free on [join [dict keys $cut] {, }]"
