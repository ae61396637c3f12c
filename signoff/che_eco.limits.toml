# Channel estimator, 115.2 MHz revision by timing ECO on the routed base. The late change's
# targets are the project's own: the base's budgets at the new periods.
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

# functional clocks: 115.2 MHz core, half-rate register bank, 20.48 MHz front-end
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.6806
uncertainty_ns = [0.05, 0.2604]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 17.3611
uncertainty_ns = [0.05, 0.5208]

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

# the base's outline, unchanged
[[goal]]
figure = "die_area_um2"
min = 2594000
max = 2594250

# The per-round goals on cells resized (2% of the base's instances), added (400) and moved
# (1,000) come back with the first round, whose frozen check gives those figures. While the
# revision is the base's database itself there is no round to count.
