source flow/settings.tcl
source flow/procs.tcl
package require json

set base_dir $::env(ECO_BASE)
set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir

load_stage_corners $base_dir/final.odb {SS FF}
set block [ord::get_db_block]
set db [ord::get_db]
set eco_prefix eco_rank
set eco_insts {}

# The global router starts from the base's guides, with the base's layers and adjustments, and follows every edit
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
reserve_pin_edges
global_route -start_incremental

# LOOKUPS
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "pin $pin of [$inst getName] is not connected"
  }
  return $net
}

proc new_net {} {
  global eco_prefix
  set index [incr ::eco_net_count]
  return [odb::dbNet_create [ord::get_db_block] ${eco_prefix}_net_$index]
}

proc new_inst {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  lappend ::eco_insts $inst
  return $inst
}

# Registers, latches, clock gates and macros end a cone
proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [$master getName]]
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# CONE CLONING
# The new register's next state is the next state of the register that it parallels, with that register's data
# sources replaced by the new ones. The cells on paths from the replaced sources to the parallel register's D pin are
# copied, and every other input of a copy keeps its net, so enables, resets and selects are shared.
proc clone_cone {parallel substitutions output_net} {
  global eco_prefix
  set d_net [pin_net $parallel D]

  # cells behind the D pin
  set behind {}
  set frontier [list $d_net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set driver [driver_inst $net]
      if {$driver eq "NULL" || [is_boundary $driver] || [dict exists $behind [$driver getName]]} continue
      dict set behind [$driver getName] $driver
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }

  # of those, the cells that a replaced source reaches
  set reached {}
  set frontier [dict keys $substitutions]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net_name $frontier {
      set net [[ord::get_db_block] findNet $net_name]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![dict exists $behind $name] || [dict exists $reached $name]} continue
        dict set reached $name $inst
        foreach output [output_iterms $inst] {
          lappend next [[$output getNet] getName]
        }
      }
    }
    set frontier $next
  }
  if {![dict exists $reached [[driver_inst $d_net] getName]]} {
    error "no replaced source of [$parallel getName] reaches its D pin"
  }

  # copies, in the order of the original cells' names
  set copies {}
  foreach name [lsort [dict keys $reached]] {
    set inst [dict get $reached $name]
    set copy [new_inst [$inst getMaster] ${eco_prefix}_[incr ::eco_inst_count]]
    $copy setLocation {*}[$inst getLocation]
    dict set copies $name $copy
    foreach output [output_iterms $inst] {
      set net [$output getNet]
      if {$net eq $d_net} {
        set copy_net $output_net
      } else {
        set copy_net [new_net]
      }
      dict set substitutions [$net getName] [$copy_net getName]
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    }
  }
  dict for {name copy} $copies {
    set inst [dict get $reached $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net_name [[$iterm getNet] getName]
      if {[dict exists $substitutions $net_name]} {
        set net_name [dict get $substitutions $net_name]
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect [[ord::get_db_block] findNet $net_name]
    }
  }
  return [dict size $copies]
}

# NEW REGISTERS
# Each new register is a scan flop of the master of the register that it parallels, on that register's clock net and
# scan enable. It joins the scan chain just ahead of that register, so its chain keeps one clock.
source eco/rank_registers.tcl
set chain_inserts {}
set new_flops {}
foreach entry $rank_registers {
  set name [dict get $entry name]
  set parallel [find_inst [dict get $entry parallel]]
  set flop [new_inst [$parallel getMaster] $name]
  $flop setLocation {*}[$parallel getLocation]
  [$flop findITerm CLK] connect [pin_net $parallel CLK]
  [$flop findITerm SE] connect [pin_net $parallel SE]
  set output [new_net]
  [$flop findITerm QN] connect $output
  [$flop findITerm SI] connect [pin_net $parallel SI]
  [$parallel findITerm SI] disconnect
  [$parallel findITerm SI] connect $output
  dict lappend chain_inserts [$parallel getName] $name
  dict set new_flops $name [list $flop $parallel $entry]
}

set cloned 0
set copy_nets {}
dict for {name record} $new_flops {
  lassign $record flop parallel entry
  if {[llength [dict get $entry sources]] == 0} continue
  set substitutions [dict create [[pin_net $parallel QN] getName] [[pin_net $flop QN] getName]]
  foreach {old new} [dict get $entry sources] {
    if {[string match port:* $old]} {
      set old_net [[$block findBTerm [string range $old 5 end]] getNet]
      set new_net [[$block findBTerm [string range $new 5 end]] getNet]
    } else {
      set old_net [pin_net [find_inst $old] QN]
      set new_net [pin_net [find_inst $new] QN]
    }
    dict set substitutions [$old_net getName] [$new_net getName]
  }
  set next_net [new_net]
  if {[dict get $entry patch]} {
    dict set copy_nets $name $next_net
  } else {
    [$flop findITerm D] connect $next_net
  }
  incr cloned [clone_cone $parallel $substitutions $next_net]
}
puts "eco: [dict size $new_flops] registers, $cloned cells copied from the cones of their parallel registers"

# PATCH LOGIC
# The patch module, mapped to the kit's cells, joins the block through the port table. Present next states are read
# before any D pin is moved.
source eco/rank_patch_ports.tcl
set patch [json::json2dict [read [open $eco_dir/rank_patch.json]]]
set module [dict get $patch modules csi_rank_patch]

proc port_spec_net {spec} {
  lassign [split $spec :] kind
  set name [string range $spec [expr {[string length $kind] + 1}] end]
  switch $kind {
    qn {
      return [pin_net [find_inst $name] QN]
    }
    port {
      # The patch reads an input port behind the port's input buffer, as the block's own logic does, so that
      # no port meets logic without a buffer
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no connected port $name"
      }
      set buffers {}
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          dict set buffers [$inst getName] [[lindex [output_iterms $inst] 0] getNet]
        }
      }
      if {[dict size $buffers] == 0} {
        error "port $name has no input buffer"
      }
      return [dict get $buffers [lindex [lsort [dict keys $buffers]] 0]]
    }
    d {
      return [pin_net [find_inst $name] D]
    }
    copy {
      if {![dict exists $::copy_nets $name]} {
        error "no copied next state for $name"
      }
      return [dict get $::copy_nets $name]
    }
  }
  error "unknown port connection $spec"
}

set bit_nets {}
set d_moves {}
set used_ports {}
dict for {port_name port} [dict get $module ports] {
  set offset [expr {[dict exists $port offset] ? [dict get $port offset] : 0}]
  set bits [dict get $port bits]
  set width [llength $bits]
  for {set index 0} {$index < $width} {incr index} {
    set key [expr {$width == 1 && ![dict exists $rank_patch_ports $port_name\[[expr {$index + $offset}]\]] ? $port_name : "$port_name\[[expr {$index + $offset}]\]"}]
    if {![dict exists $rank_patch_ports $key]} {
      error "patch port $key has no connection"
    }
    dict set used_ports $key 1
    set spec [dict get $rank_patch_ports $key]
    set bit [lindex $bits $index]
    if {[dict get $port direction] eq "input"} {
      if {[dict exists $bit_nets $bit]} {
        error "patch port $key shares its net with another input"
      }
      dict set bit_nets $bit [port_spec_net $spec]
    } else {
      if {![string match d:* $spec]} {
        error "patch output $key must drive a D pin"
      }
      if {[dict exists $bit_nets $bit]} {
        error "patch output $key is driven straight from an input"
      }
      set net [new_net]
      dict set bit_nets $bit $net
      lappend d_moves [find_inst [string range $spec 2 end]] $net
    }
  }
}
foreach key [dict keys $rank_patch_ports] {
  if {![dict exists $used_ports $key]} {
    error "port table names $key, which the patch logic lacks"
  }
}

set patch_cells 0
dict for {cell_name cell} [dict get $module cells] {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell type] for patch cell $cell_name"
  }
  set inst [new_inst $master ${eco_prefix}_patch_[incr patch_cells]]
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {![dict exists $bit_nets $bit]} {
      if {![string is integer $bit]} {
        error "patch cell $cell_name has the constant $bit on $pin"
      }
      dict set bit_nets $bit [new_net]
    }
    [$inst findITerm $pin] connect [dict get $bit_nets $bit]
  }
}

# D pins move to the patch outputs once every present next state has been read
foreach {flop net} $d_moves {
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $net
}
puts "eco: $patch_cells patch cells, [expr {[llength $d_moves] / 2}] D pins driven by the patch logic"

# SUPPLIES
global_connect

# PLACEMENT
# A patch cell starts at the centre of the placed cells that it joins, a copied cell at its original and a flop at
# the register that it parallels. Every existing cell is locked while the detailed placer moves the new ones into
# free sites nearby, so no start cell moves. The filler is placed again around them.
set new_names {}
foreach inst $eco_insts {
  dict set new_names [$inst getName] 1
}
set located {}
set waiting {}
foreach inst $eco_insts {
  if {[string match ${eco_prefix}_patch_* [$inst getName]]} {
    lappend waiting $inst
  } else {
    dict set located [$inst getName] 1
  }
}
# A patch cell that joins only other patch cells waits for them
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {[dict exists $new_names $name] && ![dict exists $located $name]} continue
        if {$neighbour eq $inst} continue
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    dict set located [$inst getName] 1
  }
  if {[llength $still] == [llength $waiting]} {
    error "[llength $still] patch cells join no placed cell"
  }
  set waiting $still
}

remove_fillers
set start_places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_names $name]} {
    $inst setPlacementStatus PLACED
    continue
  }
  dict set start_places $name [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  $inst setPlacementStatus LOCKED
}
detailed_placement

# ELECTRICAL AND HOLD REPAIR OF THE NEW LOGIC
# The patch logic comes mapped with unit-size cells and no load, and it loads existing nets: one select register of
# the argmax reached 69 pins, and its inverter in the patch 65 (run 23c: 175 slew misses at SS on the routed block and
# a setup miss of 381.8 ps). Here, before any routing, the repair may size new cells and buffer any net that joins a
# new cell. Every other net is dont_touch, and so are the clock nets and every start cell that drives a net open to
# repair. The repair buffers a net before its loads, and stops on a load whose cell is dont_touch, so the other start
# cells are left free; the check further down fails if any start cell changes its master. Setup is not repaired
# here, since setup repair resizes cells on the path, start cells too; what is left goes to the flavour swaps after
# routing. Wires are estimated from placement at SS and FF, and hold is repaired with the test mode holds, as after
# the tree in the base flow.
set ::clock_tree_built 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_clock_wire_rc
set repair_nets {}
foreach inst $eco_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set clock_net 0
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getSigType] eq "CLOCK"} {
        set clock_net 1
      }
    }
    if {!$clock_net} {
      dict set repair_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $repair_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
dict for {name net} $repair_nets {
  set driver [driver_inst $net]
  if {$driver ne "NULL" && [dict exists $start_places [$driver getName]]} {
    $driver setDoNotTouch 1
  }
}
estimate_parasitics -placement
read_constraints $sdc_func
estimate_parasitics -placement
set repair_before [timing_summary "edited block before repair, estimated wires, SS and FF"]
free_test_controls
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
hold_test_controls
estimate_parasitics -placement
repair_hold_with_test_modes $hold_margin
estimate_parasitics -placement
set repair_after [timing_summary "edited block after repair, estimated wires, SS and FF"]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Cells that the repair added are new cells of the ECO; they and the resized new cells are placed again, with every
# start cell still locked
set eco_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      error "start cell $name lost its lock in the repair"
    }
    continue
  }
  lappend eco_insts $inst
  dict set new_names $name 1
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    $inst setPlacementStatus [lindex [dict get $start_places $name] 2]
  }
}
filler_placement [fill_masters]
global_connect
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  lassign [dict get $start_places $name] location orient status master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    puts "eco: $name moved or changed from $location $orient $master to [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    incr moved
  }
}
if {$moved > 0} {
  error "$moved start cells moved"
}

# ROUTING OF TOUCHED NETS
# Every net that joins a new cell lost or gained a pin. Its wires go, and the incremental global route gives it new
# guides; the detailed route of the next stage routes only nets without wires.
set touched {}
foreach inst $eco_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set handle [open $report_dir/touched_nets.txt w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle $name
}
close $handle
global_route -end_incremental -verbose

# SCAN CHAIN LIST
# New flops stand just ahead of the register that they parallel
set input [open $base_dir/scan_chains.txt]
set output [open $eco_dir/scan_chains.txt w]
set chain_lines {}
set placed 0
foreach line [split [string trimright [read $input] \n] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length \d+ (.*)$} $line -> index clock rest]} {
    lappend chain_lines [list header $index $clock $rest]
    continue
  }
  set name [string trim $line]
  if {[dict exists $chain_inserts $name]} {
    foreach new [dict get $chain_inserts $name] {
      lappend chain_lines [list member $new]
      incr placed
    }
  }
  lappend chain_lines [list member $name]
}
close $input
set members {}
set headers {}
foreach entry $chain_lines {
  if {[lindex $entry 0] eq "header"} {
    lappend headers [lrange $entry 1 end]
    lappend members {}
  } else {
    lset members end [concat [lindex $members end] [list [lindex $entry 1]]]
  }
}
foreach header $headers list $members {
  lassign $header index clock rest
  puts $output "chain $index clock $clock length [llength $list] $rest"
  foreach name $list {
    puts $output "  $name"
  }
}
close $output
if {$placed != [dict size $new_flops]} {
  error "[dict size $new_flops] new flops, but $placed found their place in the chain list"
}

# NEW CELLS BY CLASS
set handle [open $report_dir/new_cells.txt w]
foreach inst $eco_insts {
  set name [$inst getName]
  if {[dict exists $new_flops $name]} {
    set class register
  } elseif {[string match ${eco_prefix}_patch_* $name]} {
    set class patch
  } elseif {[string match ${eco_prefix}_* $name]} {
    set class copy
  } else {
    set class repair
  }
  puts $handle "$class $name [[$inst getMaster] getName] [$inst getLocation]"
}
close $handle
puts "eco: [llength $eco_insts] new cells, [dict size $touched] nets to route"
set handle [open $report_dir/edit_repair.txt w]
puts $handle $repair_before
puts $handle $repair_after
close $handle

write_db $eco_dir/8_1_edit.odb
write_verilog -remove_cells [physical_masters] $eco_dir/8_1_edit.v
