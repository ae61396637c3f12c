# round 2: setup at the slow corner on sign-off's parasitics of round 1, which misses 128 MHz
# by 0.169 ns on 18 endpoints; the guard band is widened to every path within 0.1 ns
size_up_paths 0.1 1310 ;# lane 1 antenna 1 product_re into the Levinson-Durbin unit's sum_i at -0.169 ns, lane products and the residual unit's SRAM reads within 0.1 ns
