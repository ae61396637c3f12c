include = ["signoff/che_lp.limits.toml", "signoff/che_common.toml", "signoff/che_supply.toml"]
design = "designs/che_eco.json"

# The low-power layout of the 115.2 MHz revision signs the last power-recovery round's layout
# and netlist. Its frozen check compares that round with its own start, the round before it
# or, for round 1, the base's routed database; make passes both folders.
[vars]
signed = "build/che_lp"
start = "build/che"

[files]
synth = "build/che/synth/che.v"
def = "$signed/final.def"
gds = "$signed/final.gds"

[frozen]
start = "$start/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "a power-recovery round sizes cells down and takes out buffers on the routed database, and keeps the netlist function, pins, outline and clock tree"

[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]
vars = { CORE_MHZ = "115.2" }

[[mode]]
name = "shift"
sdc = ["constraints/che_shift.sdc"]
vars = { CORE_MHZ = "115.2" }

# Per-round goals of a power round. Resized: 10% of the base's 65,503 instances (6,550). Only
# the cells above the smallest drive of their family can be sized down, 2,213 of them in the
# base, and the limit keeps the round incremental, with a tenth of the nets rerouted at most.
# Added: 100, for the antenna diodes that the repair of rerouted nets may place; a power round
# adds no buffer. Removed: none, because taking repair buffers out raised the power in a trial
# (their output nets then load their drivers), so no round removes a cell. Moved: 1,000 as in a
# timing round, since a smaller cell fits on its own sites and only legalization moves it.
[[goal]]
figure = "cells_resized"
max = 6550

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 1000

# SRAM access power that the power check leaves out, the 115.2 MHz revision's
# (signoff/che_eco.toml), since the accesses and the clock are the same
[power]
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 0.9146
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.9378
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.8820
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.0173
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.4092
