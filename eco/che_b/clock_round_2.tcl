# shift mode: sign-off's clocks check measures each port register against its clock's mean
# arrival, and in shift mode the scan ends count as port registers. After round 1 the first
# flop of chain 6, behind one of the residual unit's gates, was 90 ps after core_clk's mean at
# the slow corner; a larger drive at the buffer before that gate and four others brings them in.
replace_cell clkbuf_leaf_26_u_fit_u_residual__00001_ sg13g2_buf_8 ;# u_fit.u_residual.chain_q[0][1][12] at 2.256 ns against core_clk's mean of 2.165 ns at the slow corner, scan_in of chain 6
