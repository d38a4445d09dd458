# The lane's gate stays open 30 cycles after its last scores, beyond what an interlock hold explains
s/^  assign gate_enable = lane_start || active || tail || pivot_busy;$/  logic [5:0] linger;\
\
  always_ff @(posedge clk) begin\
    linger <= pivot_busy ? 6'd30 : linger - 6'(linger != 6'd0);\
  end\
\
  assign gate_enable = lane_start || active || tail || pivot_busy || linger != 6'd0;/
