s/^          multiplying <= 1'b0;$/          multiplying <= 1'b1;/
