# Constraints of one mode as the views and their compare read them
proc read_view_constraints {mode} {
  global sdc_func sdc_shift sdc_capture
  if {$mode ni {func shift capture}} {
    error "mode $mode is none of func, shift and capture"
  }

  # DRIVERS
  # write_timing_model counts an input's driving cell into every arc from it, so the views are timed without one. The
  # functional constraints leave the drivers out when ::views_no_driver is set, and the test-mode constraints set
  # them always, so set_driving_cell is skipped while the constraints are read.
  set ::views_no_driver 1
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {}
  set failed [catch {read_constraints [set sdc_$mode]} message]
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
  if {$failed} {
    error $message
  }
  if {$mode eq "func"} {
    return
  }

  # TEST-MODE CLOCK GATES
  # With the test enable held high, OpenSTA keeps only the gates' conditional falling arcs and passes no rising edge,
  # and the test-mode constraints define the gated clock again at the gate outputs. That clock starts inside the block,
  # so write_timing_model drops every arc of its registers, and it has no insertion up to the gate on a rising edge.
  # The views hold the gates' test enables low instead, with the enable free as in func, so that the clock passes each
  # gate by the gate's own arcs, and the gated clocks go. The reset bypass and the scan enable keep the mode's values.
  foreach clock [all_clocks] {
    if {[$clock is_generated]} {
      puts "views: clock [get_name $clock] at [llength [get_property $clock sources]] gate outputs removed"
      delete_generated_clock $clock
    }
  }
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
  if {![llength $gates]} {
    error "no clock gate in the design"
  }
  set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  puts "views: test enables of [llength $gates] clock gates held low"
}
