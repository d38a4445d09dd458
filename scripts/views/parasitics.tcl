# Every driver with loads must have its parasitics from the SPEF, or the views and the compare would time another layout.
# Drivers without loads (unused inputs, the tree's dummy loads) have none, nor do ideal clock nets.
proc check_parasitics {clocks_ideal} {
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
    error "no parasitic annotation report: $annotation"
  }
  if {$partial > 0} {
    error "$partial drivers have only part of their parasitics"
  }
  set missing {}
  set ideal 0
  foreach line [lrange [split $annotation \n] 1 end] {
    if {[string match "Found*" $line]} break
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string first / $name] < 0} {
      set driver [sta::get_port_pin [get_ports $name]]
      set net [get_nets -quiet $name]
    } else {
      set driver [get_pins $name]
      set net [get_nets -of_objects $driver]
    }
    if {$clocks_ideal && [sta::is_clock $driver]} {
      incr ideal
      continue
    }
    if {$net ne "" && [llength [sta::net_load_pins $net]] > 0} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] drivers with loads have no parasitics, among them [lrange $missing 0 9]"
  }
  puts "parasitics: every driver with loads annotated, but [expr {$unannotated - $ideal}] without loads and $ideal on ideal clocks"
}
