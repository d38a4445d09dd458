s/^    \.test_mode (test_mode),$/    .test_mode (!test_mode),/
