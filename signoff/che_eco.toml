include = ["signoff/che_eco.limits.toml", "signoff/che_common.toml", "signoff/che_supply.toml"]
design = "designs/che_eco.json"

# start is the database that the judged round began from: the base for round 1, and the
# round before it for every later round
[vars]
base = "build/che"
eco = "build/che_eco"
start = "build/che/final.def"

# the frozen netlist is the base's synthesis result, so equiv proves each round against it
[files]
synth = "$base/synth/che.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]
vars = { CORE_MHZ = "115.2" }

[[mode]]
name = "shift"
sdc = ["constraints/che_shift.sdc"]

# the macros' places and the grid's wires are compared with the start by the round script
[frozen]
start = "$start"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "the 115.2 MHz revision changes only sizes, buffers and places of cells on the routed base"
