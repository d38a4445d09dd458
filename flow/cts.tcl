source flow/settings.tcl
source flow/procs.tcl

load_stage $build_dir/4_place.odb SS
read_constraints $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_clock_wire_rc
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS OFF
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the registers that
# feed and read them, so their clock pins join the register tree after it is built
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {[$net getName] ne "core_clk"} {
    error "SRAM [$inst getName] is clocked by [$net getName], not core_clk"
  }
  lappend sram_pins $iterm
  $iterm disconnect
}

# CLOCK GATES SPLIT BY REGION
# A gate with thousands of registers spread over the block would start a deep subtree far from most of them, late
# for its registers and early for its own enable. Each large gate is split into copies with the same clock, enable
# and test inputs, one for each region of at most clock_gate_fanout registers, found by halving the registers along
# the longer side until each part is small enough. Each copy sits at the median of its registers' clock pins.
proc split_by_region {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_region [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_region [lrange $sorted $half end] $limit]]
}

proc median_point {pins} {
  set xs [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 2}]]
  set middle [expr {[llength $pins] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_master [expr {$clock_gate_cell eq "" ? "" : [[ord::get_db] findMaster $clock_gate_cell]}]
foreach inst $gates {
  if {$gate_master ne ""} {
    $inst swapMaster $gate_master
  }
  set gated [[$inst findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm $x $y]
  }
  set parts [split_by_region $pins $clock_gate_fanout]
  set name [$inst getName]
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] ${name}_part$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_part$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach pin $part {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [median_point $part] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  puts [format "clock gate %s: %d registers in %d parts" $name [llength $pins] [llength $parts]]
}
global_connect

detailed_placement

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[expr {$clock_balance_levels ? {-balance_levels} : {}}]

# REGISTERS ON BRANCH NETS
# The tree builder can hang a register on a branch net beside the leaf buffers that the net drives. In run 40 it
# hung u_chbuf1's macro_address[7] 64.7 um from its driver, with 61.3 ps of clock slew at TT against the
# specification's 60 ps. A register farther from its driver than a leaf cluster's diameter moves to the leaf net of
# the nearest leaf buffer on the same branch, one level later, where that buffer is nearer to it than the driver.
proc clock_leaf_net {buffer} {
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} {
      return $net
    }
  }
  return ""
}

set branch_moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match BUF* $master]} {
      lappend buffers $inst
    } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $buffers] == 0} continue
  lassign [$driver getLocation] dx dy
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] rx ry
    set distance [expr {double(abs($rx - $dx) + abs($ry - $dy)) / $dbu}]
    if {$distance <= $clock_cluster_diameter} continue
    set best ""
    foreach buffer $buffers {
      if {[clock_leaf_net $buffer] eq ""} continue
      lassign [$buffer getLocation] bx by
      set gap [expr {abs($rx - $bx) + abs($ry - $by)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $buffer
        set best_gap $gap
      }
    }
    if {$best eq "" || double($best_gap) / $dbu >= $distance} {
      puts [format "register %s: %.1f um from %s on branch %s, no leaf buffer nearer" [[$iterm getInst] getName] \
        $distance [$driver getName] [$net getName]]
      continue
    }
    lappend branch_moves [list $iterm $net [clock_leaf_net $best]]
    puts [format "register %s: %.1f um from %s on branch %s, moves to the leaf net %s of %s, %.1f um away" \
      [[$iterm getInst] getName] $distance [$driver getName] [$net getName] [[clock_leaf_net $best] getName] \
      [$best getName] [expr {double($best_gap) / $dbu}]]
  }
}

foreach move $branch_moves {
  lassign $move iterm from to
  $iterm disconnect
  $iterm connect $to
}
puts "registers moved off branch nets: [llength $branch_moves]"

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside the tree buffer that drives the ungated leaf nearest to its pin, and
# that buffer is fed from the level above, so that the SRAM buffer and its wire to the pin take the place of the
# last tree level and the leaf. Hung at the leaf's level beside its pin, an SRAM was the latest sink of the block
# (u_score1, 357.2 ps at SS in run 09), and beside the leaf's driver still 368 ps at the tree stage.
proc ungated_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $cell]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "[$net getName] is driven by [$inst getName], not by a tree buffer"
      }
      return $inst
    }
  }
  error "the tree net [$net getName] has no driver"
}

set leaves {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match BUF* $cell]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} {
      incr registers
    }
  }
  if {$registers == 0} continue
  if {[ungated_root $net] ne "core_clk"} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $inst $x $y]
}
if {[llength $leaves] == 0} {
  error "no leaf buffer of the ungated core_clk tree found"
}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set sram [[$iterm getInst] getName]
  set driver [net_driver [[$best findITerm A] getNet]]
  set feed [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] clock_buffer_$sram]
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clock_sram_$sram]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$driver getLocation] dx dy
  $buffer setLocation [expr {$dx + $dbu}] $dy
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clock from a buffer beside %s, the driver of leaf %s, %.1f um from the pin" $sram [$driver getName] \
    [$best getName] [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]]
}
global_connect

# ROOT BUFFERS AT THE CLOCK PINS
# Each port drives one buffer beside its pin, so the port's own load is small. The tree builder takes the port's net as
# the clock net and builds nothing behind a buffer there, so the buffer comes after the tree.
foreach port {core_clk apb_clk} {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -net $port -buffer_cell $clock_root_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
    -buffer_name clock_root_$port -net_name ${port}_root
}

detailed_placement

source flow/scan_by_leaf.tcl
check_placement -verbose

# TIMING FROM THE BUILT TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $sdc_func
estimate_parasitics -placement

# EARLY GATE COPIES DELAYED
# The tree builder balances the gated branches coarsely, and a few gate copies in the lanes reach their first
# register 60 to 80 ps before the latest sink, which alone sets the spread. Each copy whose earliest register
# arrives more than clock_balance_gap before the latest sink at SS gets one buffer ahead of its clock pin. This is
# done before hold repair, since after it the data pins behind those copies have too little hold slack to move
# their clock.
proc gate_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      return $driver
    }
    if {![string match BUF* $cell]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set latest -1e9
set gate_first {}
foreach pin [concat [all_registers -clock [get_clocks core_clk] -clock_pins] [get_pins u_*.u_macro/clk]] {
  set arrival [get_property $pin arrival_max_rise]
  set latest [expr {max($latest, $arrival)}]
  set gate [gate_of $pin]
  if {$gate eq ""} continue
  set name [$gate getName]
  if {![dict exists $gate_first $name] || $arrival < [lindex [dict get $gate_first $name] 1]} {
    dict set gate_first $name [list $gate $arrival]
  }
}
set delayed 0
dict for {name first} $gate_first {
  lassign $first gate arrival
  if {$latest - $arrival <= $clock_balance_gap} continue
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  insert_buffer -net [[$clock_pin getNet] getName] -load_pins [list $name/CLK] -buffer_cell $clock_balance_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_balance_$delayed \
    -net_name clock_balance_$delayed
  puts [format "gate %s: first register at %.1f ps, latest sink at %.1f ps, one %s ahead" $name $arrival $latest \
    $clock_balance_buffer]
  incr delayed
}
puts "early gate copies delayed: $delayed"
if {$delayed > 0} {
  detailed_placement
  estimate_parasitics -placement
}
report_cts -out_file $report_dir/cts.txt
sta::with_output_to_variable skew {
  report_clock_skew -digits 1
}
sta::with_output_to_variable latency {
  report_clock_latency -digits 1
}
set handle [open $report_dir/cts_clock.txt w]
puts $handle $skew
puts $handle $latency
close $handle
puts $skew
puts $latency
set summary [timing_summary "after the tree at SS"]
set handle [open $report_dir/cts_summary.txt w]
puts $handle $summary
close $handle
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $report_dir/cts_paths.txt

write_db $build_dir/5_1_cts.odb
