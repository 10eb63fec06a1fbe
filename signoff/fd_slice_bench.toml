# coverage exclusions and extra benches of fd_slice
