# the layout tool's power recovery with the round's guard band
protect_frozen_cells ;# registers, the clock network, ties, diodes, hold and port buffers and the SRAMs stay
repair_timing -recover_power 100 -setup_margin 0.3 ;# every path with setup slack over 0.3 ns at the slow corner
