# Synthesis keeps register names only, so the picture of the units shows their registers and clock gates
read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set units {{g_lane\[0\]} lane0 {g_lane\[1\]} lane1 {g_lane\[2\]} lane2 {g_lane\[3\]} lane3 u_qr qr u_r_bcast r_bcast
  u_wideband wideband u_ingress ingress}
set handle [open $::env(UNIT_FILE) w]
set die [$block getDieArea]
puts $handle "die [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $handle "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {![regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
  set unit other
  set inst_name [string map {\\ ""} [$inst getName]]
  foreach {pattern name} $units {
    if {[string match "${pattern}*" $inst_name]} {
      set unit $name
      break
    }
  }
  puts $handle "$unit [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
}
close $handle
