source flow/settings.tcl

# INPUTS
foreach name {VIEWS_DB VIEWS_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(VIEWS_DB)

# LOGIC CELLS ONLY
# Taps, fillers and decaps have no signal pins and no Liberty, so they stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "views: netlist of $::env(VIEWS_DB) without power pins and [llength $physical] physical-only masters in $::env(VIEWS_NETLIST)"
