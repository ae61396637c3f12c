# Channel estimator, stepping B1 of the 115.2 MHz revision: stepping B with its ID changed by
# a metal-only change on its spare cells. Stepping B's clocks, budgets, outline, layers and
# power goal. IHP SG13G2.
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

# the base's outline, unchanged: 56% start utilization at 1.6:1 for the RTL freeze of 21f6e71
[[goal]]
figure = "die_area_um2"
min = 2594000
max = 2594250

# power at the workload, at 115.2 MHz: about 8% under the 115.2 MHz revision as routed
# (36.86 mW), of which registers and the clock network draw 23.7 mW
[[goal]]
figure = "power_mw"
max = 34.0

# SRAM access power that the power check leaves out, per macro at 115.2 MHz, the same
# as the 115.2 MHz revision's: the stepping keeps every access and the clock
[power]
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 0.9146
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.9378
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.8820
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.0173
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.4092
