source flow/settings.tcl
source flow/procs.tcl

load_stage $build_dir/3_pdn.odb SS
read_constraints $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# GLOBAL PLACEMENT
# Timing-driven mode rebuffers the whole design at each reweighting (over ten minutes a round at 55,000 cells), so it is
# left to the place_timing_driven setting
set mode [expr {$place_timing_driven ? {-timing_driven -keep_resize_below_overflow 0} : {}}]
global_placement {*}$mode -density $place_density

# SCAN CHAINS
# The database is written and read again before repair, so the timer never sees the stitching edits
source flow/scan.tcl

write_db $build_dir/4_1_global.odb
