# round 2: setup at the slow corner on sign-off's parasitics of round 1, which meets
# 128 MHz with 0.058 ns; the guard band is widened to every path within 0.1 ns
size_up_paths 0.1 1310 ;# lane products (register to register, worst lane 0 antenna 0 product_iq[30] at +0.058 ns), the residual unit's operand mux into lane 0, and the cap1 and GRAM read buffers (SRAM read)
