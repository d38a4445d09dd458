lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# EVERY TIMING GROUP LEFT OUT
while {[set start [string first "timing() \{" $text]] >= 0} {
  set depth 0
  for {set index [expr {$start + 9}]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {incr depth -1}
    }
    if {$depth == 0} break
  }
  set text [string replace $text $start $index]
}

set handle [open $target w]
puts -nonewline $handle $text
close $handle
