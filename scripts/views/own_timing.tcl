source flow/settings.tcl
source flow/procs.tcl
source scripts/views/parasitics.tcl
source scripts/views/constraints.tcl

# INPUTS
foreach name {VIEWS_CORNER VIEWS_NETLIST VIEWS_SPEF VIEWS_OWN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
set clock_tree [expr {[info exists ::env(VIEWS_CLOCK_TREE)] ? $::env(VIEWS_CLOCK_TREE) : 1}]

# DESIGN AT ONE CORNER
read_libraries $corner
read_verilog $::env(VIEWS_NETLIST)
link_design $design

# CONSTRAINTS AS FOR THE VIEWS
# Read as before the tree, so that no input delay takes a register's clock pin as its reference: the model's arcs count
# from the clock port
set ::clock_tree_built 0
read_view_constraints $mode
read_spef $::env(VIEWS_SPEF)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
check_parasitics [expr {!$clock_tree}]

# MODEL CONDITIONS
# The model leaves derates, uncertainty and port delays to the top that uses it
unset_timing_derate
unset_clock_uncertainty -setup -hold [all_clocks]
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs [get_full_name $port]
  }
}
set outputs {}
foreach port [all_outputs] {
  lappend outputs [get_full_name $port]
}
foreach clock $clocks {
  unset_input_delay -clock $clock [get_ports $inputs]
  unset_output_delay -clock $clock [get_ports $outputs]
}

proc picoseconds {time} {
  return [format %.3f [sta::time_sta_ui $time]]
}

proc edge_time {clock edge} {
  lassign [[sta::find_clock $clock] waveform] rise fall
  return [expr {$edge eq "rise" ? $rise : $fall}]
}

set rows {}

# SETUP AND HOLD AT INPUTS
# Every input is launched at the clock edge with no delay. Setup is the data delay to a register less its clock latency
# plus its setup time, hold is the latency plus the hold time less the data delay, each the worst over the registers
# that the input reaches. Inputs bounded by set_max_delay -ignore_clock_latency are taken the same way, as a check
# against the clock at the pin, which is all that a Liberty arc can carry
foreach clock $clocks {
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach port $inputs {
    foreach data {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${data}_from [get_ports $port] -to [get_clocks $clock] -path_delay min_max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set arrival [$end data_arrival_time]
        # An output reached from the input is a combinational arc, also where a path delay bounds it
        if {[get_property [$end pin] is_port]} {
          set output [get_full_name [$end pin]]
          set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $output] max]]
          set end_data [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
          set kind [expr {[$end min_max] eq "max" ? "combinational" : "combinational_early"}]
          lappend rows [list $kind $output $port $data $end_data [picoseconds $arrival] [format %.3f $load] $port]
          continue
        }
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        if {[$end min_max] eq "max"} {
          set kind setup
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set kind hold
          set value [expr {$latency + $margin - $arrival}]
        }
        set key [list $kind $edge]
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $value [get_full_name [$end pin]]]
        }
      }
      dict for {key found} $worst {
        lassign $key kind edge
        lassign $found value endpoint
        lappend rows [list $kind $port $clock $edge $data [picoseconds $value] - $endpoint]
      }
    }
  }
  unset_input_delay -clock $clock [get_ports $inputs]
  unset_output_delay -clock $clock [get_ports $outputs]
}

# CLOCK TO OUTPUT
# Latest and earliest arrival at each output with the constraints' load, from the launching edge at the clock port
foreach clock $clocks {
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach port $outputs {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
    foreach edge {rise fall} {
      foreach data {rise fall} {
        foreach end [find_timing_paths -${edge}_from [get_clocks $clock] -${data}_to [get_ports $port] -path_delay min_max \
          -group_path_count 1 -endpoint_path_count 1] {
          set kind [expr {[$end min_max] eq "max" ? "clock_to_output_late" : "clock_to_output_early"}]
          set value [expr {[$end data_arrival_time] - [edge_time $clock $edge]}]
          set start [get_full_name [[[$end path] start_path] pin]]
          lappend rows [list $kind $port $clock $edge $data [picoseconds $value] [format %.3f $load] $start]
        }
      }
    }
  }
  unset_output_delay -clock $clock [get_ports $outputs]
}

# OUTPUT TRANSITION
foreach port $outputs {
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
  foreach data {rise fall} {
    set slew [get_property [get_ports $port] slew_max_$data]
    lappend rows [list output_transition $port - - $data [format %.3f $slew] [format %.3f $load] -]
  }
}

# CLOCK LATENCY
# Earliest and latest arrival of each clock edge at the clock pins of registers and memories
set sinks [all_registers -clock_pins]
foreach master $macro_masters {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    lappend sinks {*}[get_pins -of_objects $cell -filter "direction == input && is_register_clock"]
  }
}
foreach clock $clocks {
  foreach edge {rise fall} {
    set early {}
    set late {}
    foreach pin $sinks {
      if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
      set time [edge_time $clock $edge]
      set min_arrival [expr {[sta::time_ui_sta [get_property $pin arrival_min_$edge]] - $time}]
      set max_arrival [expr {[sta::time_ui_sta [get_property $pin arrival_max_$edge]] - $time}]
      if {$early eq "" || $min_arrival < [lindex $early 0]} {
        set early [list $min_arrival [get_full_name $pin]]
      }
      if {$late eq "" || $max_arrival > [lindex $late 0]} {
        set late [list $max_arrival [get_full_name $pin]]
      }
    }
    if {$late ne ""} {
      lappend rows [list clock_latency_early $clock $clock $edge $edge [picoseconds [lindex $early 0]] - [lindex $early 1]]
      lappend rows [list clock_latency_late $clock $clock $edge $edge [picoseconds [lindex $late 0]] - [lindex $late 1]]
    }
  }
}

# REPORT
set handle [open $::env(VIEWS_OWN) w]
puts $handle [join {kind pin clock edge data value_ps load_ff through} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
puts "views: [llength $rows] arcs of the macro's own timing in $mode at $corner in $::env(VIEWS_OWN)"
