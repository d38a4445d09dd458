# Whatever loads scan_in[2] and scan_in[5] trades places
set first [[$block findBTerm {scan_in[2]}] getNet]
set second [[$block findBTerm {scan_in[5]}] getNet]
set first_loads [$first getITerms]
set second_loads [$second getITerms]
foreach iterm $first_loads {
  $iterm disconnect
  $iterm connect $second
}
foreach iterm $second_loads {
  $iterm disconnect
  $iterm connect $first
}
