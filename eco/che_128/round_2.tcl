# round 2: setup at the slow corner on sign-off's parasitics of round 1, which still misses
# 128 MHz by 0.101 ns on the same path; the guard band is widened to every path within 0.1 ns
size_up_paths 0.1 1310 ;# the 24 endpoints within 0.1 ns: lane products into the Levinson-Durbin unit (6) and the residual unit (2), and lane products in all four datapaths (16), register to register
