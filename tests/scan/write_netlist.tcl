foreach name {SCAN_DB SCAN_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan-shift: ERROR $name is not set"
    exit 1
  }
}
if {![file readable $::env(SCAN_DB)]} {
  puts "scan-shift: ERROR database $::env(SCAN_DB) is not readable"
  exit 1
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# BREAK FOR A BAD CASE
if {[info exists ::env(SCAN_PATCH)] && $::env(SCAN_PATCH) ne ""} {
  source $::env(SCAN_PATCH)
  puts "scan-shift: patch $::env(SCAN_PATCH) applied"
}

# Taps and other cells without signal pins have no simulation model
set masters [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
set physical {}
foreach name $masters {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical $name
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan-shift: [llength [$block getInsts]] instances written to $::env(SCAN_NETLIST), cells without signal pins\
  left out: [expr {[llength $physical] ? [join $physical {, }] : {none}}]"
