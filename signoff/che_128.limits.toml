# Channel estimator, 128 MHz speed grade (100x chip rate): the base's netlist, outline, pins
# and supply grid, closed by timing ECO rounds on the base's routed layout. IHP SG13G2.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossing and asynchronous-input bounds stay within one core_clk period less its uncertainty
max_delay_ns = 7.5

# functional clocks: 128 MHz core, half-rate register bank, 20.48 MHz front-end
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.2344]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.4688]

[[timing.clock]]
name = ["dfe_clk"]
modes = ["func"]
period_ns = 48.8281
uncertainty_ns = [0.05, 1.4648]

# scan shift: every clock port at 25 MHz from the tester
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets by interface, the same shares of the period as the base
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# throughput: both antennas of one TD-SCDMA slot
[[goal]]
figure = "bench_slot_cycles"
max = 34000

# the base's outline, unchanged: 56% start utilization at 1.6:1 for the RTL freeze of 21f6e71
# gives a core of 2,020.80 x 1,262.52 um inside a die of 2,030.40 x 1,277.64 um
[[goal]]
figure = "die_area_um2"
min = 2594000
max = 2594250
