# The last flop of chain 4 gets its scan enable from a tie-low cell, so it captures its functional input
proc source_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      return $inst
    }
    return [source_flop [[$inst findITerm A] getNet]]
  }
  error "net [$net getName] has no driver"
}

set flop [source_flop [[$block findBTerm {scan_out[4]}] getNet]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_low_tie]
set low [odb::dbNet_create $block scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "scan enable of [$flop getName] tied low"
