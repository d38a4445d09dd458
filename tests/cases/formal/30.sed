s/^      result_root <= 1'b0;$/      result_root <= 1'b1;/
