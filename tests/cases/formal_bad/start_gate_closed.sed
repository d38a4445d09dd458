s/^  assign gate_enable = lane_start || active || tail || pivot_busy;$/  assign gate_enable = active || tail || pivot_busy;/
