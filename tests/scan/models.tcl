yosys -import
source flow/settings.tcl

# Functional models of every standard cell of the flow's flavours, from their Liberty
foreach lib [corner_libs TT] {
  if {[string match *asap7sc7p5t_* [file tail $lib]]} {
    read_liberty -ignore_miss_func $lib
  }
}
opt_clean
write_verilog -noattr $::env(SCAN_MODELS)
