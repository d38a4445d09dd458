# PATCH PORTS
# Each bit of the patch logic's ports joins the block by one of:
#   qn:FLOP     the flop's inverted output
#   port:NAME   a port of the block
#   d:FLOP      an input takes the flop's present next state; an output drives the flop's D pin instead
#   copy:FLOP   the next state copied for a new flop from the register that it parallels
set rank_patch_ports {}
proc add_port {port spec} {
  dict set ::rank_patch_ports $port $spec
}

# Argmax
set argmax u_wideband.u_argmax
for {set bit 0} {$bit < 64} {incr bit} {
  add_port score0_data_n\[$bit\] qn:[flop_name "u_score0.read_data\[$bit\]" DFF_P]
  add_port score1_data_n\[$bit\] qn:[flop_name "u_score1.read_data\[$bit\]" DFF_P]
}
add_port macro_n qn:[flop_name "$argmax.macro_pipe\[3\]" DFF_P]
for {set bit 0} {$bit < 4} {incr bit} {
  add_port word_n\[$bit\] qn:[flop_name "$argmax.word_pipe\[3\]\[$bit\]" DFF_P]
}
add_port grant_n qn:[flop_name "$argmax.grant_pipe\[3\]" SDFF_PP0]
add_port valid_n qn:[flop_name "$argmax.stage_valid\[0\]" SDFF_PP0]
for {set bit 0} {$bit < 5} {incr bit} {
  add_port count_n\[$bit\] qn:[flop_name "$argmax.count\[$bit\]" SDFFE_PP0P]
}
for {set bit 0} {$bit < 4} {incr bit} {
  add_port rank_allow_n\[$bit\] qn:[flop_name "u_wideband.final_rank_allow\[$bit\]" DFFE_PP]
}
add_port pair_allowed_n qn:[flop_name "$argmax.pair\[38\]" DFFE_PP]
add_port best_allowed_n qn:[flop_name "$argmax.best\[38\]" DFFE_PP]
for {set bit 0} {$bit < 38} {incr bit} {
  add_port pair_next\[$bit\] d:[flop_name "$argmax.pair\[$bit\]" DFFE_PP]
  add_port pair_d\[$bit\] d:[flop_name "$argmax.pair\[$bit\]" DFFE_PP]
}
add_port pair_allowed_d d:[flop_name "$argmax.pair\[38\]" DFFE_PP]
add_port best_replace_next d:[flop_name "$argmax.best_replace" DFFE_PP]
add_port best_replace_d d:[flop_name "$argmax.best_replace" DFFE_PP]

# Registers
add_port apb_psel port:apb_psel
add_port apb_pwrite port:apb_pwrite
for {set bit 2} {$bit < 12} {incr bit} {
  add_port apb_paddr\[$bit\] port:apb_paddr\[$bit\]
}
set prdata_bits {0 1 8 9 10 11}
for {set index 0} {$index < 6} {incr index} {
  set flop [flop_name "u_regs.apb_prdata\[[lindex $prdata_bits $index]\]" SDFF_PN0]
  add_port prdata_next\[$index\] d:$flop
  add_port prdata_d\[$index\] d:$flop
}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [flop_name "u_regs.shadow_rank_allow\[$bit\]" SDFFE_PP1P]
  add_port shadow_rank_allow_n\[$bit\] qn:$flop
  add_port shadow_next\[$bit\] copy:$flop
  add_port shadow_d\[$bit\] d:$flop
}
add_port test_mode port:test_mode
add_port apb_rst_n port:apb_rst_n
add_port apb_reset_stage_n qn:[flop_name "u_rst_apb.second_stage" DFF_P]
