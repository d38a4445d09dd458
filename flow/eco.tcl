source flow/settings.tcl
source flow/procs.tcl

# Setup misses left on the routed block are closed by swapping cells on their paths to the SLVT flavour. The three
# flavours share their layouts, so no wire moves and the extracted parasitics stay valid.
load_stage_corners $build_dir/7_filled.odb {SS FF}
set ::clock_tree_built 1

# The SPEF comes before the constraints, whose port budgets count from the register nearest the mean clock arrival.
# Read after them, the register was picked from unextracted arrivals, 21 ps early once extracted, and run 13 kept a
# 0.9 ps setup miss at a chain port that this stage did not see. The second read times the output loads correctly.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_filled.spef
}
read_constraints $sdc_func
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_filled.spef
}
set report_dir $build_dir/reports
file mkdir $report_dir
set before [timing_summary "routed, extracted, SS and FF"]

# FLAVOUR SWAPS
# Every cell that drives a pin of a path under eco_setup_margin at SS goes to SLVT, unless a hold path through it has
# less than eco_hold_guard at FF, so that the faster cell cannot open a hold miss. Clock tree cells keep their
# flavour, since the tree is balanced as built. The paths are read out before any other timing query, which would
# invalidate them, and the swaps are made in the database after all queries, so that the timing of this session is
# never updated incrementally. The reports time the result afresh.
set ends [find_timing_paths -path_delay max -scenes SS -slack_max $eco_setup_margin -group_path_count $eco_paths -endpoint_path_count 1]
set drivers {}
foreach end $ends {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    dict set drivers $pin 1
  }
}

# The hold guard reads each driver's hold slack with the test mode holds added, so that a swap opens no miss in shift
# or capture either
free_test_holds
set swaps {}
set guarded 0
foreach pin [dict keys $drivers] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} continue
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  if {[get_property $pin slack_min] < $eco_hold_guard} {
    incr guarded
    continue
  }
  dict set swaps [$inst getName] [list $inst $master $twin]
}

# HOLD BY SLOWER FLAVOURS
# A hold miss left on the routed block at FF, test mode holds included, is closed by swapping the cells on its path to
# the slower flavour (SLVT to LVT, LVT to RVT), which shares the layout, where the cell keeps eco_slow_setup_guard of
# setup slack at SS. Run 17 missed hold by 6.3 ps at a scan input whose port budget counts from another register once
# extracted than at global route.
set slowed {}
set hold_pins {}
foreach end [find_timing_paths -path_delay min -scenes FF -slack_max $eco_hold_target -group_path_count $eco_paths -endpoint_path_count 1] {
  foreach point [get_property $end points] {
    lappend hold_pins [get_property $point pin]
  }
}
foreach pin $hold_pins {
  if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[dict exists $swaps $name] || [dict exists $slowed $name]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} continue
  set twin [[ord::get_db] findMaster $stem[dict get {SL L L R} $flavour]]
  if {$twin eq "NULL" || [get_property $pin slack_max] < $eco_slow_setup_guard} continue
  dict set slowed $name [list $inst $master $twin]
}
set fast [dict size $swaps]
set swaps [dict merge $swaps $slowed]

set handle [open $report_dir/eco_swaps.txt w]
dict for {name swap} $swaps {
  lassign $swap inst master twin
  $inst swapMaster $twin
  puts $handle "$name $master [$twin getName]"
}
close $handle
# A swapped cell changes its threshold implant, so the filler is placed again to match
remove_fillers
filler_placement [fill_masters]
global_connect
check_placement -verbose

set handle [open $report_dir/eco_summary.txt w]
puts $handle $before
puts $handle [format "%d endpoints under %.0f ps at SS, %d cells swapped to SLVT, %d kept for hold" \
  [llength $ends] $eco_setup_margin $fast $guarded]
puts $handle [format "%d cells swapped to a slower flavour for hold under %.0f ps at FF" [dict size $slowed] $eco_hold_target]
close $handle

# DATABASE, DEF, NETLIST AND PARASITICS
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [physical_masters] $build_dir/final.v
file copy -force $build_dir/7_filled.spef $build_dir/final.spef
