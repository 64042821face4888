include = "signoff/pbl_top.limits.toml"
design = "designs/pbl_top.json"

[files]
synth = "build/pbl_top/synth/synth.v"
def = "build/pbl_top/layout/final.def"
gds = "build/pbl_top/layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pbl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbl_top.shift.sdc"]
