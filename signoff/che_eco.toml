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
