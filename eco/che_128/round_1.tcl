# round 1: setup at the slow corner on sign-off's parasitics of the routed base, where three
# endpoints miss 128 MHz, the worst by 0.107 ns, and 24 lie within 0.1 ns
size_up_paths 0.05 1310 ;# lane 1 antenna 1 product_re into the Levinson-Durbin unit's sum_i at -0.107 ns and every path within the 0.05 ns guard band: lane products into the Levinson-Durbin unit and the residual unit, and lane products (register to register)
