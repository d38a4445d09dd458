lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# VDD M2 RAIL PIECE INSIDE THE KEEP-OUT
if {![regexp {\n\s*SIZE (\S+) BY (\S+) ;} $text -> width height]} {
  error "no SIZE in $source"
}
set pin [string first "PIN VDD\n" $text]
set port [string first "PORT\n" $text $pin]
if {$pin < 0 || $port < 0} {
  error "no VDD port in $source"
}
set x1 [format %.3f [expr {$width - 6.0}]]
set y1 [format %.3f [expr {$height - 6.0}]]
set x2 [format %.3f [expr {$width - 3.0}]]
set y2 [format %.3f [expr {$height - 5.928}]]
set rail "PORT\n      LAYER M2 ;\n        RECT  $x1 $y1 $x2 $y2 ;\n"
set text [string replace $text $port [expr {$port + 4}] $rail]

set handle [open $target w]
puts -nonewline $handle $text
close $handle
