include = ["signoff/che_128.limits.toml", "signoff/che_common.toml", "signoff/che_supply.toml"]
design = "designs/che_128.json"

# The 128 MHz speed grade signs the last timing ECO round's layout and netlist. Its frozen
# check compares that round with its own start, the round before it or, for round 1, the
# base's routed database; make passes both folders.
[vars]
signed = "build/che_128"
start = "build/che"

[files]
synth = "build/che/synth/che.v"
def = "$signed/final.def"
gds = "$signed/final.gds"

[frozen]
start = "$start/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "a timing ECO round sizes and buffers cells on the routed database, and keeps the netlist function, pins, outline and clock tree"

[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]
vars = { CORE_MHZ = "128" }

[[mode]]
name = "shift"
sdc = ["constraints/che_shift.sdc"]
vars = { CORE_MHZ = "128" }

# per-round goals: 2% of the base's 65,503 instances resized, 400 cells added, 1,000 moved
[[goal]]
figure = "cells_resized"
max = 1310

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 1000

# SRAM access power that the power check leaves out, as for the base (signoff/che.toml),
# at 128 MHz: the core's ports scale with the clock, CAP port A stays at 20.48 MHz
[power]
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 1.0132
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 1.0420
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.9800
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.0192
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.4547
