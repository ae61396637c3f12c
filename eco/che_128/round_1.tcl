# round 1: setup at the slow corner on sign-off's parasitics of the routed base, where one
# lane product misses by 0.001 ns and 11 more endpoints lie within 0.1 ns
size_up_paths 0.05 1310 ;# lane 0 antenna 1 product_iq[30] at -0.001 ns and every path within the 0.05 ns guard band: lane products (register to register) and cap1 reads (SRAM read)
