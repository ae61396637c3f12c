# round 4: setup at the slow corner on sign-off's parasitics of round 3, which misses 128 MHz
# by 0.053 ns on three lane product endpoints whose own cells are at their largest drive; the
# guard band is widened so that the cells that load those paths are sized as well
size_up_paths 0.15 1310 ;# lane 1 antenna 0 operand_b_q into product_qq at -0.053 ns and every path within 0.15 ns
