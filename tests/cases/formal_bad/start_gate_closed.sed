s/^  assign gate_enable = lane_start || active || pivot_busy;$/  assign gate_enable = active || pivot_busy;/
