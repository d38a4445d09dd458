set names {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[get_property $pin name] eq "CLK"} {
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
}
set register [$block findInst [lindex [lsort $names] 0]]
[$register findITerm CLK] disconnect
puts "patch: [$register getName]/CLK disconnected"
