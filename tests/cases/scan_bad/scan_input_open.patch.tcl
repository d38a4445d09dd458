# The scan input of the flop 1000 places before the end of chain 3 is left open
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

set flop [source_flop [[$block findBTerm {scan_out[3]}] getNet]]
for {set step 0} {$step < 1000} {incr step} {
  set flop [source_flop [[$flop findITerm SI] getNet]]
}
[$flop findITerm SI] disconnect
puts "scan input of [$flop getName] left open"
