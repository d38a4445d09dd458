s/^    macro_request <= request;$/    macro_request <= 1'b0;/
