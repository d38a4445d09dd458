# Every other logic cell turned SLVT, about half of them
set db [ord::get_db]
set turn 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [$inst isDoNotTouch]} continue
  if {[incr turn] % 2} continue
  set slvt [$db findMaster ${stem}SL]
  if {$slvt eq "NULL"} {
    error "no SLVT twin of $name"
  }
  $inst swapMaster $slvt
}
