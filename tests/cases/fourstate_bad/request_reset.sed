/^      request <= 1'b0;$/d
