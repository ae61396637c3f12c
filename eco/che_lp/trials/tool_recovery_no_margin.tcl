# the layout tool's power recovery with no setup margin
protect_frozen_cells ;# registers, the clock network, ties, diodes, hold and port buffers and the SRAMs stay
repair_timing -recover_power 100 ;# every path with setup slack at the slow corner
