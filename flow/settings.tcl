# DESIGN
set design riverside_csi
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc
set sdc_capture constraints/capture.sdc

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# First flavour gives the flops, clock buffers and tie cells and maps all logic; RVT and SLVT are for repair
set vt_list {L R SL}
set vt_main [lindex $vt_list 0]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_256x34}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
}

# LIBERTY BY CORNER
proc corner_libs {corner} {
  global lib_dir vt_list macro_masters
  set files {}
  foreach vt $vt_list {
    set flavour [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

# CELLS
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_$vt_main
set tie_high [list TIEHIx1_ASAP7_75t_$vt_main H]
set tie_low [list TIELOx1_ASAP7_75t_$vt_main L]
set buffer_cell [list BUFx2_ASAP7_75t_$vt_main A Y]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
set synthesis_dont_use {}
foreach vt [lrange $vt_list 1 end] {
  lappend synthesis_dont_use *_ASAP7_75t_$vt
}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# TIMING
set clock_period 941
set abc_load_ff 3.898

# ROUTING LAYERS
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set clock_wire_layer M5
set top_supply_layer M9

# FLOORPLAN
set strap_pitch 10.8
set aspect 1.5
set max_utilization 0.54
set core_margin 0.54
set keepout_size 12.0
set macro_halo 2.16
set row_min_width 14.0
set tap_distance 25

# SCAN
set core_chains 7
set apb_chains 1

# PLACEMENT
set place_density 0.62
set place_timing_driven 0

# CLOCK TREE
# Tree buffers, root buffers and gates in SLVT: on run 12's placement the latest sink came 45 ps earlier than with
# LVT (325.6 against 370.6 ps estimated at SS) and the spread of late arrivals fell from 81.3 to 78.6 ps, for a
# few hundred cells, all within the SLVT share
set clock_vt SL
set clock_root_buffer BUFx16f_ASAP7_75t_$clock_vt
set clock_buffers [list BUFx8_ASAP7_75t_$clock_vt BUFx12f_ASAP7_75t_$clock_vt BUFx16f_ASAP7_75t_$clock_vt]
set clock_cluster_size 20
# Leaf clusters of 30 um in place of 40 took 4 ps off the latest register at the tree stage (run 10 trial)
set clock_cluster_diameter 30
set clock_gate_fanout 320
set clock_balance_levels 1
# The stronger gate takes about 15 ps off every gated branch (run 07, trial k, in LVT)
set clock_gate_cell ICGx4_ASAP7_75t_$clock_vt
# A buffer ahead of each of the three early gate copies in the lanes took the spread from 78.6 to 57.7 ps with no
# change at the latest sink (run 12 trial)
set clock_balance_gap 60
set clock_balance_buffer BUFx8_ASAP7_75t_$clock_vt
# Hold slack fell by 6.3 ps from the repair stage to extracted sign-off (11.4 to 5.1 ps at FF, run 09), so repair
# aims 10 ps above the constraints' own 8 ps uncertainty
set hold_margin 10
# Rounds that take hold buffers off setup misses and repair hold again
set hold_move_rounds 4
# Hold at FF fell by about 10 ps from the global route repair to extraction in run 17 (+6.4 to -4.3 ps, a scan input
# whose port budget counts from an earlier register once extracted), so the last repair before routing aims higher
set global_route_hold_margin 16

# ELECTRICAL REPAIR
# Routed nets came out longer than their placement and global-route estimates, and 28 of them broke the slew limit
# after detailed routing (run 09), so repair before routing keeps a margin in percent
set repair_slew_margin 20
set repair_cap_margin 20

# ROUTING
# Share of each layer's tracks kept free in global routing. With 0.25 on every layer, M2 and M3 took 80% of the
# wire and most of the detailed router's violations, while M6 and M7 carried 2% (run 08).
set routing_adjustment {M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set congestion_iterations 50
# Half width of the strip along a macro's pin edge kept free of M2 and M3 in global routing, about a gcell
set pin_edge_width 0.6
set antenna_iterations 3
# ECO: setup slack at SS under which a path's cells are swapped, endpoints taken, and the FF hold slack a
# swapped cell must keep
set eco_setup_margin 10
set eco_paths 5000
set eco_hold_guard 20
# Hold paths under this slack at FF after routing get slower flavours where setup allows
set eco_hold_target 3
set eco_slow_setup_guard 30
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set rcx_rules $platform_dir/rcx_patterns.rules

# Trial settings on top of these, from a file outside the repository
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
  source $::env(FLOW_OVERRIDES)
}
