s/^  assign finish = busy && step == 7'(LAST_STEP);$/  assign finish = 1'b1 \&\& step == 7'(LAST_STEP);/
