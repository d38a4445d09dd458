lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# V3 OBSTRUCTION INSIDE THE KEEP-OUT
if {![regexp {\n\s*SIZE (\S+) BY (\S+) ;} $text -> width height]} {
  error "no SIZE in $source"
}
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  error "no obstructions in $source"
}
set x1 [format %.3f [expr {$width - 6.0}]]
set y1 [format %.3f [expr {$height - 6.0}]]
set x2 [format %.3f [expr {$width - 5.0}]]
set y2 [format %.3f [expr {$height - 5.0}]]
set via "\n    LAYER V3 ;\n     RECT  $x1 $y1 $x2 $y2 ;"
set text "[string range $text 0 [expr {$start + 5}]]$via[string range $text [expr {$start + 6}] end]"

set handle [open $target w]
puts -nonewline $handle $text
close $handle
