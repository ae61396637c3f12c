# round 1: setup at the slow corner on sign-off's parasitics of the routed base, which misses
# 128 MHz by 0.057 ns, on a lane accumulator's clear and on lane products into the
# Levinson-Durbin unit's sums
size_up_paths 0.05 1310 ;# u_estimator.op_first_delay[3] into lane 1 antenna 0 accumulator_i[39] at -0.057 ns, lane 1 antenna 1 product_re into sum_i[1][34] at -0.056 ns, and every path within the 0.05 ns guard band
