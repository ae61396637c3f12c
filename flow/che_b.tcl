# stepping B of the 115.2 MHz revision: the base's floorplan, closed at 115.2 MHz
set core_clock_mhz 115.2
set revision_clock_mhz 115.2
set core_clock_period [expr {round(2e7 / $core_clock_mhz) / 2e4}]

# spare cells for metal-only changes: 60 clusters of 10 cells, 600 of about 64,000
set spare_cluster {
  sg13g2_nand2_2 2
  sg13g2_nor2_2 2
  sg13g2_inv_2 2
  sg13g2_mux2_2 1
  sg13g2_xor2_1 1
  sg13g2_a21o_2 1
  sg13g2_sdfrbpq_1 1
}
set spare_cluster_count 60

# the base's mean core_clk arrival over all its sinks at the slow corner after its clock
# tree stage, on placement parasitics; a tree built anew without it comes 0.32 ns earlier
set insertion_targets {core_clk 2.098}

# sign-off read 8 ps of hold missing into an OUT write data pin after a 0.15 ns margin,
# where the write data registers now sit behind a gate of their own
set hold_margin 0.2
