# FINDINGS
set failures {}
set passed 0

proc fail {message} {
  global failures
  lappend failures $message
}

proc pass {message} {
  global passed
  incr passed
  puts "ok: $message"
}

proc stop {message} {
  puts "check_lef: cannot run: $message"
  exit 1
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# INPUTS
# VIEWS_LEF is the abstract to check and VIEWS_DB the database that it was written from, which holds the floorplan
foreach name {VIEWS_DB VIEWS_LEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name is not set to a readable file"
  }
}
source flow/settings.tcl
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $::env(VIEWS_DB)
  read_lef -library $::env(VIEWS_LEF)
} message]} {
  stop $message
}
set block [ord::get_db_block]
set library [[ord::get_db] findLib [file rootname [file tail $::env(VIEWS_LEF)]]]
if {$block eq "NULL" || $library eq "NULL"} {
  stop "no design in $::env(VIEWS_DB) or no library from $::env(VIEWS_LEF)"
}
set master [$library findMaster $design]
if {$master eq "NULL"} {
  stop "$::env(VIEWS_LEF) has no macro $design"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set keep [expr {round($keepout_size * $dbu)}]
set keep_x1 [expr {$width - $keep}]
set keep_y1 [expr {$height - $keep}]

proc in_keepout {x1 y1 x2 y2} {
  global keep_x1 keep_y1 width height
  return [expr {$x2 > $keep_x1 && $y2 > $keep_y1 && $x1 < $width && $y1 < $height}]
}

# Layers that the keep-out leaves to the top: the cell layers, the signal routing layers and the vias between them
set top_signal_level [[[[ord::get_db] getTech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
proc kept_clear {layer} {
  global top_signal_level
  switch -- [$layer getType] {
    ROUTING {
      return [expr {[$layer getRoutingLevel] <= $top_signal_level}]
    }
    CUT {
      set upper [$layer getUpperLayer]
      return [expr {$upper ne "NULL" && [$upper getRoutingLevel] <= $top_signal_level}]
    }
  }
  return [expr {[$layer getType] in {IMPLANT MASTERSLICE}}]
}

# OUTLINE
set origin [$master getOrigin]
if {[$master getType] ne "BLOCK"} {
  fail "macro $design is of class [$master getType], not BLOCK"
} elseif {[$die xMin] != 0 || [$die yMin] != 0 || [lindex $origin 0] != 0 || [lindex $origin 1] != 0} {
  fail "die or macro does not start at the origin"
} elseif {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "macro is [microns [$master getWidth]] x [microns [$master getHeight]] um, the die [microns $width] x [microns $height] um"
} else {
  pass "outline [microns $width] x [microns $height] um, equal to the die"
}

# PINS AGAINST THE LAYOUT
proc expected_side {name} {
  if {[regexp {^(est_in_|rpt_out_)} $name]} {
    return west
  }
  if {[regexp {^(est_out_|rpt_in_)} $name]} {
    return east
  }
  if {[regexp {^(apb_|scan_in|scan_out)} $name] || $name in {core_clk core_rst_n chain_rst_n test_mode scan_en}} {
    return south
  }
  return unknown
}
set layout {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set layout [$bterm getName] [list [$bterm getIoType] $boxes]
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [list [$mterm getSigType] $boxes]
  } else {
    dict set pins $name [list [$mterm getIoType] $boxes]
  }
}
set missing {}
foreach name [dict keys $layout] {
  if {![dict exists $pins $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $pins] {
  if {![dict exists $layout $name]} {
    lappend extra $name
  }
}
if {[llength $missing] || [llength $extra]} {
  fail "LEF pins differ from the layout's ports: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
}
set differing {}
dict for {name entry} $pins {
  if {![dict exists $layout $name]} continue
  lassign $entry direction boxes
  set shapes [lmap box $boxes {lreplace $box 0 0 [[lindex $box 0] getName]}]
  if {$direction ne [lindex [dict get $layout $name] 0] || $shapes ne [lindex [dict get $layout $name] 1]} {
    lappend differing $name
  }
}
if {[llength $differing]} {
  fail "[llength $differing] LEF pins differ from the layout's in direction, layer or shape: [lrange $differing 0 9]"
} elseif {![llength $missing] && ![llength $extra]} {
  pass "[dict size $pins] signal pins equal the layout's in direction, layer and shape"
}

# PIN EDGES
set places {}
set misplaced {}
dict for {name entry} $pins {
  set boxes [lindex $entry 1]
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes, not one"
    continue
  }
  lassign [lindex $boxes 0] layer x1 y1 x2 y2
  set sides {}
  if {$x1 == 0} { lappend sides west }
  if {$x2 == $width} { lappend sides east }
  if {$y1 == 0} { lappend sides south }
  if {$y2 == $height} { lappend sides north }
  dict set places $name [list $sides [$layer getName] $x1 $y1 $x2 $y2]
  if {"north" in $sides} {
    fail "pin $name is on the north edge"
  } elseif {$sides ne [expected_side $name]} {
    lappend misplaced "$name ([join $sides ,] for [expected_side $name])"
  }
  if {[in_keepout $x1 $y1 $x2 $y2]} {
    fail "pin $name lies in the keep-out"
  }
}
if {[llength $misplaced]} {
  fail "pins off their edge: [lrange $misplaced 0 9]"
} elseif {[dict size $places] == [dict size $pins]} {
  set layers {}
  dict for {name place} $places {
    dict set layers [lindex $place 0] [lindex $place 1] 1
  }
  set edges [lmap side {west east south} {
    expr {[dict exists $layers $side] ? "$side on [join [dict keys [dict get $layers $side]] ,]" : "none $side"}
  }]
  pass "every pin on its edge ([join $edges {, }]), none north, none in the keep-out"
}

# CHAIN PINS FACE EACH OTHER
set pairs 0
set unpaired {}
dict for {name place} $places {
  if {[regexp {^(est_out_|rpt_in_)(.*)$} $name -> prefix rest]} {
    set partner [dict get {est_out_ est_in_ rpt_in_ rpt_out_} $prefix]$rest
    if {![dict exists $places $partner]} {
      lappend unpaired $name
    }
    continue
  }
  if {![regexp {^(est_in_|rpt_out_)(.*)$} $name -> prefix rest]} continue
  set partner [dict get {est_in_ est_out_ rpt_out_ rpt_in_} $prefix]$rest
  if {![dict exists $places $partner]} {
    lappend unpaired $name
    continue
  }
  lassign $place - layer x1 y1 x2 y2
  lassign [dict get $places $partner] - partner_layer px1 py1 px2 py2
  if {$layer ne $partner_layer || $y1 != $py1 || $y2 != $py2 || $x2 - $x1 != $px2 - $px1 || $px1 != $width - $x2} {
    fail "$name and $partner do not face each other: $layer y [microns $y1]-[microns $y2] against $partner_layer y [microns $py1]-[microns $py2]"
  } else {
    incr pairs
  }
}
if {[llength $unpaired]} {
  fail "chain pins without a partner on the other edge: [lrange $unpaired 0 9]"
} elseif {$pairs == 0} {
  fail "no chain pin pairs"
} elseif {![string match "*face each other*" $failures]} {
  pass "$pairs west and east chain pins at identical offsets, layers and widths"
}

# SUPPLIES
# The horizontal straps reach both side edges, so that abutted copies join, and the vertical ones the north and south
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name] || [lindex [dict get $supplies $name] 0] ne $type} {
    fail "no $type pin $name"
    continue
  }
  set across 0
  set upright 0
  foreach box [lindex [dict get $supplies $name] 1] {
    lassign $box layer x1 y1 x2 y2
    if {$x1 == 0 && $x2 == $width} { incr across }
    if {$y1 == 0 && $y2 == $height} { incr upright }
  }
  if {!$across || !$upright} {
    fail "$name has $across shapes across the width and $upright across the height"
  } else {
    pass "$name has $across shapes across the width and $upright across the height"
  }
}

# OBSTRUCTIONS
# Each routing layer up to the supply straps is obstructed over the whole outline but the keep-out, and no layer that
# the keep-out leaves free is obstructed inside it
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Whether rectangles cover a region, on the grid of their own edges
proc covers {rects region} {
  lassign $region rx1 ry1 rx2 ry2
  set xs [list $rx1 $rx2]
  set ys [list $ry1 $ry2]
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    lappend xs [expr {max($rx1, min($rx2, $x1))}] [expr {max($rx1, min($rx2, $x2))}]
    lappend ys [expr {max($ry1, min($ry2, $y1))}] [expr {max($ry1, min($ry2, $y2))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set hit 0
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        return 0
      }
    }
  }
  return 1
}

set outside_keepout [list [list 0 0 $width $keep_y1] [list 0 $keep_y1 $keep_x1 $height]]
set top_level [[[[ord::get_db] getTech] findLayer $top_supply_layer] getRoutingLevel]
set obstruction_ok 1
foreach layer [[[ord::get_db] getTech] getLayers] {
  set name [$layer getName]
  set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    foreach region $outside_keepout {
      if {![covers $rects $region]} {
        fail "$name is not obstructed over the whole outline outside the keep-out"
        set obstruction_ok 0
        break
      }
    }
  }
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
      fail "$name has an obstruction beyond the outline"
      set obstruction_ok 0
    }
  }
}
if {$obstruction_ok} {
  pass "M1 to $top_supply_layer obstructed outside the keep-out"
}

# KEEP-OUT
# No shape of the abstract on the cell layers, M1 to the top signal layer or the vias between them lies in the
# keep-out. The supply straps above it cross the keep-out and stay, since they are the chip's grid.
set clear_layers {}
set crossing {}
set keepout_ok 1
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[kept_clear $layer]} {
    lappend clear_layers [$layer getName]
  }
}
dict for {name rects} $obstructions {
  if {$name ni $clear_layers} continue
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {[in_keepout $x1 $y1 $x2 $y2]} {
      fail "$name is obstructed in the north-east keep-out ([microns $x1] [microns $y1] [microns $x2] [microns $y2])"
      set keepout_ok 0
    }
  }
}
dict for {name entry} $supplies {
  foreach box [lindex $entry 1] {
    lassign $box layer x1 y1 x2 y2
    if {![in_keepout $x1 $y1 $x2 $y2]} continue
    if {[kept_clear $layer]} {
      fail "$name has a [$layer getName] shape in the north-east keep-out ([microns $x1] [microns $y1] [microns $x2] [microns $y2])"
      set keepout_ok 0
    } elseif {($x1 <= $keep_x1 && $x2 >= $width) || ($y1 <= $keep_y1 && $y2 >= $height)} {
      dict lappend crossing "$name [$layer getName]" 1
    }
  }
}
if {$keepout_ok} {
  set straps [lmap key [lsort [dict keys $crossing]] {format "%s %d" $key [llength [dict get $crossing $key]]}]
  pass "the [microns $keep] um keep-out holds no shape on [join $clear_layers {, }], and the straps crossing it are\
    [expr {[llength $straps] ? [join $straps {, }] : "none"}]"
}

# VERDICT
if {[llength $failures]} {
  foreach message $failures {
    puts "FAIL: $message"
  }
  puts "check_lef: [llength $failures] misses, $passed checks passed"
  exit 1
}
puts "check_lef: PASS, $passed checks"
exit 0
