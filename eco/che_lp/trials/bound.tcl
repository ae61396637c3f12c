# a bound on what sizing can recover, with the slew, capacitance and fanout limits kept but
# timing left out
size_down_cells -1e9 -1e9 100000 ;# every combinational cell and repair buffer at the smallest drive that keeps the limits
