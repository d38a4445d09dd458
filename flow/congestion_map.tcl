source flow/settings.tcl
source flow/procs.tcl

# CONGESTION MAP
# The global route of the tree database again, with the stage's layer adjustments and pin-edge regions, and the
# router's congestion heat map written out. The heat map is filled only with the GUI loaded, so make runs this with
# -gui and Qt's offscreen platform.
load_stage $build_dir/5_cts.odb SS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
reserve_pin_edges
global_route
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
puts "congestion map: $::env(CONGESTION_CSV)"
