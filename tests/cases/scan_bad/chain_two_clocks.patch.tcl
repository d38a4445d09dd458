# The first flop of core chain 3 moves to the APB clock, as a new APB flop would in the nearest core chain
proc first_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return [first_flop [$output getNet]]
      }
    }
  }
  error "no scan flop behind [$net getName]"
}
set flop [first_flop [[$block findBTerm {scan_in[3]}] getNet]]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm apb_clk] getNet]
