include = ["signoff/che_b1.limits.toml", "signoff/che_common.toml", "signoff/che_supply.toml"]
design = "designs/che_b1.json"

# Stepping B1 is stepping B's routed database with the ID changed on its spare cells. Its
# netlist is proved against stepping B1's RTL resynthesized with stepping B's settings, and
# its bench is the locked one with the expected ID changed, which make copies with the RTL.
[vars]
build = "build/che_b1"
start = "build/che_b"

[files]
synth = "$build/synth/che.v"
def = "$build/final.def"
gds = "$build/final.gds"

[frozen]
start = "$start/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "a metal-only change of stepping B: every cell, tap and fill keeps its master, place and orientation, the clock tree, ports, pins, pin order and outline stay, and the new connections are branches on Metal1 to Metal3, so the masks from Via3 up are stepping B's"

[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]
vars = { CORE_MHZ = "115.2" }

[[mode]]
name = "shift"
sdc = ["constraints/che_shift.sdc"]
vars = { CORE_MHZ = "115.2" }
