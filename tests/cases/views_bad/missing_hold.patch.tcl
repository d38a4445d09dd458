lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# HOLD OF EST_IN_VALID LEFT OUT
set pin [string first {pin("est_in_valid")} $text]
set next [string first "pin(" $text $pin+1]
set type [string first {timing_type : hold_rising;} $text $pin]
set start [string last "timing() \{" $text $type]
if {$pin < 0 || $type < 0 || $start < $pin || ($next >= 0 && $type > $next)} {
  error "no rising hold constraint of est_in_valid in $source"
}
set depth 0
for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
  switch -- [string index $text $index] {
    "\{" {incr depth}
    "\}" {incr depth -1}
  }
  if {$depth == 0} break
}
set text [string replace $text $start $index]

set handle [open $target w]
puts -nonewline $handle $text
close $handle
