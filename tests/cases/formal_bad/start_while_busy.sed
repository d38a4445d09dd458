s/^  assign start = (!busy || finish) && /  assign start = (!1'b0 || finish) \&\& /
