# Channel estimator, one flat level, IHP SG13G2.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# functional clocks: 111.36 MHz core, half-rate register bank, 20.48 MHz front-end
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.9799
uncertainty_ns = [0.05, 0.2694]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 17.9598
uncertainty_ns = [0.05, 0.5388]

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

# port budgets by interface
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

# outline fixed at the RTL freeze of 21f6e71: 56% start utilization at 1.6:1
# gives a core of 2,020.80 x 1,262.52 um inside a die of 2,030.40 x 1,277.64 um
[[goal]]
figure = "die_area_um2"
min = 2594000
max = 2594250
