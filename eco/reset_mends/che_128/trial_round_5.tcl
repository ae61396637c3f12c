# trial of a fifth round, after round 4 (-0.017 ns on one endpoint): the same guard band gave
# -0.031 ns on sign-off's parasitics, so it is not part of the series
size_up_paths 0.15 1310 ;# lane 1 antenna 0 product_im into sum_q at -0.017 ns and every path within 0.15 ns
