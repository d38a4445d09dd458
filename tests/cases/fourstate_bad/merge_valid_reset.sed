0,/if (port_reset) begin/s//if (1'b0) begin/
