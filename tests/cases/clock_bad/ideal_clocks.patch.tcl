unset_propagated_clock [all_clocks]
