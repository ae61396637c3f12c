# round 1: setup at the slow corner on sign-off's parasitics of the routed base, where 318
# endpoints miss 128 MHz, the worst by 0.660 ns, nearly all of them lane products
size_up_paths 0.05 1310 ;# lane 1 antenna 1 operand_b_i into product_ii at -0.660 ns and every path within the 0.05 ns guard band: lane products (register to register), products into the residual and Levinson-Durbin units, and the SRAM reads into the residual unit
