source flow/settings.tcl
source flow/procs.tcl

load_stage $build_dir/2_floorplan.odb SS

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails with M5 and M6 straps as in the platform's grid. M7 straps under the M9 straps carry M6 up to M8.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing [expr {$strap_pitch / 2 - 0.288}] -pitch $strap_pitch -offset 2.556

# Top straps at the chip's pitch. M8 joins abutted copies at the side edges, and M9 meets the modem grid to the north and south.
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing [expr {$strap_pitch / 2 - 0.8}] -pitch $strap_pitch -offset 2.3 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing [expr {$strap_pitch / 2 - 0.8}] -pitch $strap_pitch -offset 2.3 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 cuts stand closer than the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 cuts break the deck's spacing too
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The core M5 straps cross each SRAM and land on its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# A core M5 strap runs over the pin edge of the mirrored channel buffers, where the router cannot reach the pins
# under it (run 08)
trim_straps_over_pins M5 0.1 $macro_halo

# CHECKS
check_supplies
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/3_pdn.odb
