# round 1: the routed base at 115.2 MHz on its sign-off parasitics draws 36.749 mW at the
# workload with +0.785 ns of setup slack; registers, the clock network and the SRAMs stay, so
# the power that can move is in the combinational cells and the repair buffers, and taking
# buffers out raised the power in a trial on release 1.6's base, since their output nets then
# load their drivers
size_down_cells 0.3 0.05 20000 ;# combinational cells and repair buffers above the smallest drive, on every path with more than 0.3 ns of setup slack at the slow corner
