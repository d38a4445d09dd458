# NEW REGISTERS
# Each entry names a register of the patched synthesis, the register that it parallels, and the data sources of that
# register that the new one replaces (register outputs, or ports). Without sources, the patch logic gives the next
# state. With patch set, the copied next state goes through the patch logic first.
proc flop_name {register suffix} {
  return "[string map {[ \\[ ] \\]} $register]\$_${suffix}_"
}

set rank_registers {}
proc add_register {name parallel {sources {}} {patch 0}} {
  lappend ::rank_registers [dict create name $name parallel $parallel sources $sources patch $patch]
}

# APB shadow, transfer and core copy
for {set bit 0} {$bit < 4} {incr bit} {
  add_register [flop_name "u_regs.shadow_rank_allow\[$bit\]" SDFFE_PP1P] [flop_name "u_regs.shadow_carrier\[0\]" SDFFE_PP0P] \
    [list port:apb_pwdata\[4\] port:apb_pwdata\[[expr {8 + $bit}]\]] 1
}
for {set bit 0} {$bit < 4} {incr bit} {
  add_register [flop_name "u_regs.transfer_record\[[expr {66 + $bit}]\]" SDFFCE_PN0P] \
    [flop_name "u_regs.transfer_record\[64\]" SDFFCE_PN0P] \
    [list [flop_name "u_regs.shadow_carrier\[0\]" SDFFE_PP0P] [flop_name "u_regs.shadow_rank_allow\[$bit\]" SDFFE_PP1P]]
}
for {set bit 0} {$bit < 4} {incr bit} {
  add_register [flop_name "u_regs.config_rank_allow\[$bit\]" SDFFE_PP0P] [flop_name "u_regs.config_carrier\[0\]" SDFFE_PP0P] \
    [list [flop_name "u_regs.transfer_record\[64\]" SDFFCE_PN0P] \
      [flop_name "u_regs.transfer_record\[[expr {66 + $bit}]\]" SDFFCE_PN0P]]
}

# Ingress buffers, sampled with the offsets
foreach buffer {0 1} {
  for {set bit 0} {$bit < 4} {incr bit} {
    add_register [flop_name "u_ingress.buffer_config$buffer\[[expr {66 + $bit}]\]" DFFE_PP] \
      [flop_name "u_ingress.buffer_config$buffer\[0\]" DFFE_PP] \
      [list [flop_name "u_regs.config_offsets\[0\]" DFFE_PP] [flop_name "u_regs.config_rank_allow\[$bit\]" SDFFE_PP0P]]
  }
}

# QR record
for {set bit 0} {$bit < 4} {incr bit} {
  set sources {}
  foreach buffer {0 1} {
    lappend sources [flop_name "u_ingress.buffer_config$buffer\[65\]" DFFE_PP] \
      [flop_name "u_ingress.buffer_config$buffer\[[expr {66 + $bit}]\]" DFFE_PP]
  }
  add_register [flop_name "u_qr.config_record\[[expr {66 + $bit}]\]" SDFFE_PP0P] \
    [flop_name "u_qr.config_record\[65\]" SDFFE_PP0P] $sources
}

# R broadcast banks and band mask
foreach bank {0 1} {
  for {set bit 0} {$bit < 4} {incr bit} {
    add_register [flop_name "u_r_bcast.config_bank\[$bank\]\[[expr {66 + $bit}]\]" DFFE_PP] \
      [flop_name "u_r_bcast.config_bank\[$bank\]\[65\]" DFFE_PP] \
      [list [flop_name "u_qr.config_record\[65\]" SDFFE_PP0P] [flop_name "u_qr.config_record\[[expr {66 + $bit}]\]" SDFFE_PP0P]]
  }
}
for {set bit 0} {$bit < 4} {incr bit} {
  set sources {}
  foreach bank {0 1} {
    lappend sources [flop_name "u_r_bcast.config_bank\[$bank\]\[64\]" DFFE_PP] \
      [flop_name "u_r_bcast.config_bank\[$bank\]\[[expr {66 + $bit}]\]" DFFE_PP]
  }
  add_register [flop_name "u_r_bcast.band_rank_allow\[$bit\]" SDFFE_PP0P] [flop_name "u_r_bcast.band_carrier\[0\]" SDFFE_PP0P] \
    $sources
}

# Wideband queue and report mask
for {set bit 0} {$bit < 4} {incr bit} {
  set arriving [list [flop_name "u_r_bcast.band_carrier\[0\]" SDFFE_PP0P] [flop_name "u_r_bcast.band_rank_allow\[$bit\]" SDFFE_PP0P]]
  add_register [flop_name "u_wideband.band_queue\[1\]\[[expr {21 + $bit}]\]" DFFE_PP] \
    [flop_name "u_wideband.band_queue\[1\]\[0\]" DFFE_PP] $arriving
  add_register [flop_name "u_wideband.band_queue\[0\]\[[expr {21 + $bit}]\]" DFFE_PP] \
    [flop_name "u_wideband.band_queue\[0\]\[0\]" DFFE_PP] [concat $arriving \
      [list [flop_name "u_wideband.band_queue\[1\]\[0\]" DFFE_PP] [flop_name "u_wideband.band_queue\[1\]\[[expr {21 + $bit}]\]" DFFE_PP]]]
}
for {set bit 0} {$bit < 4} {incr bit} {
  add_register [flop_name "u_wideband.final_rank_allow\[$bit\]" DFFE_PP] [flop_name "u_wideband.final_carrier\[0\]" DFFE_PP] \
    [list [flop_name "u_wideband.band_queue\[0\]\[0\]" DFFE_PP] [flop_name "u_wideband.band_queue\[0\]\[[expr {21 + $bit}]\]" DFFE_PP]]
}

# Argmax kinds
add_register [flop_name "u_wideband.u_argmax.pair\[38\]" DFFE_PP] [flop_name "u_wideband.u_argmax.pair\[37\]" DFFE_PP]
add_register [flop_name "u_wideband.u_argmax.best\[38\]" DFFE_PP] [flop_name "u_wideband.u_argmax.best\[37\]" DFFE_PP] \
  [list [flop_name "u_wideband.u_argmax.pair\[37\]" DFFE_PP] [flop_name "u_wideband.u_argmax.pair\[38\]" DFFE_PP]]
