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
