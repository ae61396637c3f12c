include = "signoff/che.limits.toml"
design = "design.json"

[files]
synth = "build/che/synth/che.v"
def = "build/che/final.def"
gds = "build/che/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/che_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; scan_out is tied low in the RTL"
