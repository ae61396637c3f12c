include = ["signoff/che.limits.toml", "signoff/che_common.toml", "signoff/che_supply.toml"]
design = "design.json"

[vars]
build = "build/che"

[files]
synth = "$build/synth/che.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/che_shift.sdc"]

# The power check takes an SRAM's read at P(MEN) x P(REN), as if the two enables were
# independent, while the wrappers raise REN only with MEN, so it counts about a third of
# the macros' access power. What it leaves out is added per instance, from the typical
# Liberty's read and write energies at the workload's access rates: the run record of the
# closed base gives the arithmetic.
[power]
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 0.8850
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.9065
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.8526
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.0167
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.3956
