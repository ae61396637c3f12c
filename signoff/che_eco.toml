include = ["signoff/che_eco.limits.toml", "signoff/che_common.toml", "signoff/che_supply.toml"]
design = "designs/che_eco.json"

# No timing ECO round has been made: the base, closed at 111.36 MHz, meets 115.2 MHz as
# routed, so the revision signs the base's routed database and frozen netlist with the
# revision's constraints. It has no [frozen] table while no round exists, because that check
# compares a round with its start. The first round brings back [frozen], with the base's
# routed database as its start, and def and gds of the round's own layout.
[vars]
base = "build/che"

[files]
synth = "$base/synth/che.v"
def = "$base/final.def"
gds = "$base/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]
vars = { CORE_MHZ = "115.2" }

[[mode]]
name = "shift"
sdc = ["constraints/che_shift.sdc"]

# SRAM access power that the power check leaves out, as for the base (signoff/che.toml),
# at 115.2 MHz: the core's ports scale with the clock, CAP port A stays at 20.48 MHz
[power]
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 0.9146
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.9378
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.8820
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.0173
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.4092
