# round 2: round 1 draws 36.737 mW at the workload on its sign-off parasitics, with +0.277 ns
# of setup slack at the slow corner; the cells that round 1 could not size down lie on paths
# near the guard band
size_down_cells 0.3 0.05 20000 ;# combinational cells and repair buffers still above the smallest drive, on every path with more than 0.3 ns of setup slack at the slow corner
