lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# SETUP OF EST_IN_VALID 20 PS LATER
set pin [string first {pin("est_in_valid")} $text]
set next [string first "pin(" $text $pin+1]
set timing [string first {timing_type : setup_rising;} $text $pin]
set table [string first {rise_constraint(scalar)} $text $timing]
if {$pin < 0 || $timing < 0 || $table < 0 || ($next >= 0 && $table > $next)} {
  error "no rising setup constraint of est_in_valid in $source"
}
if {![regexp -indices -start $table {values\("([-0-9.eE]+)"\)} $text -> value]} {
  error "no value in the setup constraint of est_in_valid"
}
set shifted [format %.5f [expr {[string range $text {*}$value] + 20.0}]]
set text [string replace $text {*}$value $shifted]

set handle [open $target w]
puts -nonewline $handle $text
close $handle
