# round 2: setup at the slow corner on sign-off's parasitics of round 1, which misses 128 MHz
# by 0.014 ns on one endpoint, a lane product into the Levinson-Durbin unit's sum over a long
# route; the guard band is widened to every path within 0.1 ns
size_up_paths 0.1 1310 ;# lane 1 antenna 1 product_im[0] into sum_q[1][34] at -0.014 ns, and every path within the 0.1 ns guard band
