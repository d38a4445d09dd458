set block [ord::get_db_block]

# Clock port reached from a clock pin through clock gates and buffers, remembered by net
set clock_ports {}
proc clock_port {net} {
  global clock_ports
  if {[dict exists $clock_ports $net]} {
    return [dict get $clock_ports $net]
  }
  set port ""
  set current $net
  while {$current ne "NULL"} {
    if {[llength [$current getBTerms]]} {
      set port [[lindex [$current getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set current [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
      set current [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set clock_ports $net $port
  return $port
}

# Flops and ports in the fan-in of a net, through buffers, inverters and at most one other gate
proc fanin_sources {net {depth 1}} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ASYNC)} $cell]} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      lappend found {*}[fanin_sources [[$inst findITerm A] getNet] $depth]
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[fanin_sources [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {core_clk apb_clk}} {
    error "scan flop [$inst getName] is clocked from '$port', not from core_clk or apb_clk"
  }
  dict set domain_of $inst $port
  lappend flops $inst
}

# A synchronizer's first stage samples the other clock's flops or an input port, and must not end a chain
set first_stages {}
foreach inst $flops {
  foreach source [fanin_sources [[$inst findITerm D] getNet]] {
    lassign $source kind object
    if {$kind eq "port" && $object ni {core_clk apb_clk}} {
      dict set first_stages $inst 1
    } elseif {$kind eq "flop" && [clock_port [[$object findITerm CLK] getNet]] ne [dict get $domain_of $inst]} {
      dict set first_stages $inst 1
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes a net that no longer has loads, with its driver, and so on up the driver's inputs
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# CHAINS BY LOCATION
# Each core_clk chain takes one vertical stripe of flops, up its west half and back down its east half, so that both
# ends lie near the scan pins on the south edge. The apb_clk flops form the last chain.
set core_flops {}
set apb_flops {}
foreach inst $flops {
  lassign [centre $inst] x y
  if {[dict get $domain_of $inst] eq "core_clk"} {
    lappend core_flops [list $x $y $inst]
  } else {
    lappend apb_flops [list $x $y $inst]
  }
}
if {[llength $core_flops] < $core_chains || [llength $apb_flops] < $apb_chains} {
  error "too few scan flops for the chains: [llength $core_flops] on core_clk, [llength $apb_flops] on apb_clk"
}

proc snake {entries} {
  set sorted [lsort -integer -index 0 $entries]
  set half [expr {[llength $sorted] / 2}]
  set up [lsort -integer -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $sorted $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 2}]
}

set chains {}
set sorted [lsort -integer -index 0 $core_flops]
set count [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list core_clk [snake [lrange $sorted $first $last]]]
}
lappend chains [list apb_clk [snake $apb_flops]]

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
set stitched {}
set index 0
foreach entry $chains {
  lassign $entry clock members
  set last [lindex $members end]
  if {[dict exists $first_stages $last]} {
    for {set position [expr {[llength $members] - 2}]} {$position >= 0} {incr position -1} {
      if {![dict exists $first_stages [lindex $members $position]]} break
    }
    if {$position < 0} {
      error "chain $index holds only synchronizer first stages"
    }
    set moved [lindex $members $position]
    set members [concat [lreplace $members $position $position] [list $moved]]
  }

  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The tie cell and buffer that held the port low in synthesis go with its old net
  set old [$output getNet]
  $output disconnect
  remove_dead_driver $old
  $output connect $previous

  lappend stitched [list $index $clock $members]
  incr index
}

set handle [open $build_dir/scan_chains.txt w]
foreach entry $stitched {
  lassign $entry index clock members
  puts $handle "chain $index clock $clock length [llength $members] from scan_in\[$index\] to scan_out\[$index\]"
  foreach inst $members {
    puts $handle "  [$inst getName]"
  }
  puts [format "scan chain %d: %-8s %5d flops" $index $clock [llength $members]]
}
close $handle
puts "scan: [dict size $first_stages] flops that sample a port or the other clock kept off chain ends"
