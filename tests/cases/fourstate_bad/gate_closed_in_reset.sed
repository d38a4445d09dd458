s/\.ENA  (enable | rst),/.ENA  (enable),/
