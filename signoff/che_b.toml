include = ["signoff/che_b.limits.toml", "signoff/che_common.toml", "signoff/che_supply.toml"]
design = "designs/che_b.json"

# Stepping B is synthesized from its own RTL, the frozen RTL with eco/che_b/rtl.patch, which
# make copies to build/che_b/rtl, and laid out anew on the base's floorplan. Its frozen check
# holds it to the base's routed database where the top sees it. The SRAM access power added
# per macro stands in the locked limits.
[vars]
build = "build/che_b"
base = "build/che"

[files]
synth = "$build/synth/che.v"
def = "$build/final.def"
gds = "$build/final.gds"

[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the stepping replaces the base in the top as it stands: the same ports, pins, pin order and outline; its netlist, placement and clock tree are its own"

[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]
vars = { CORE_MHZ = "115.2" }

[[mode]]
name = "shift"
sdc = ["constraints/che_shift.sdc"]
vars = { CORE_MHZ = "115.2" }
