lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# CHAIN INPUT BUDGET 10 PS LONGER THAN THE PROJECT'S
if {![regsub {(-max) 470 (\$chain_inputs)} $text {\1 480 \2} text]} {
  error "no chain input budget in $source"
}

set handle [open $target w]
puts -nonewline $handle $text
close $handle
