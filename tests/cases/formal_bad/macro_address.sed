s/^    macro_address <= address;$/    macro_address <= address ^ 8'd1;/
