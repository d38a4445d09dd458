yosys -import
source flow/settings.tcl

# LIBERTY
# The plain Liberty copies of the frozen synthesis, which the base build wrote under its folder
set libs [lsort [glob -nocomplain $::env(ECO_LIB_DIR)/*LVT*.lib]]
if {[llength $libs] == 0} {
  error "no LVT Liberty under $::env(ECO_LIB_DIR)"
}
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# LOGIC
read_slang --top csi_rank_patch eco/rank_patch.sv
synth -top csi_rank_patch -flatten -noabc
set dont_use_args {}
foreach pattern [concat $dont_use $synthesis_dont_use] {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period {*}$liberty_args {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped
tee -o $::env(ECO_PATCH_DIR)/rank_patch_stat.txt stat {*}$liberty_args
write_json $::env(ECO_PATCH_DIR)/rank_patch.json
write_verilog -noattr $::env(ECO_PATCH_DIR)/rank_patch.v
