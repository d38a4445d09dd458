lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# REFERENCE REGISTER OF CORE_CLK MISNAMED
if {![regsub {(set core_clk_reference \[get_pins \{)([^\}]+)(\}\])} $text {\1\2_missing\3} text]} {
  error "no core_clk reference register in $source"
}

set handle [open $target w]
puts -nonewline $handle $text
close $handle
