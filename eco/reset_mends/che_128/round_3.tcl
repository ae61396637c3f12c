# round 3: setup at the slow corner on sign-off's parasitics of round 2, which misses 128 MHz
# by 0.076 ns on four lane product endpoints; the same guard band, from round 2's sizes
size_up_paths 0.1 1310 ;# lane 1 antenna 0 operand_a_q into product_qq at -0.076 ns and every path within 0.1 ns
