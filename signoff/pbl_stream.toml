include = "signoff/pbl_stream.limits.toml"
design = "designs/pbl_stream.json"

[files]
synth = "build/pbl_stream/synth/synth.v"
def = "build/pbl_stream/layout/final.def"
gds = "build/pbl_stream/layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pbl_stream.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbl_stream.shift.sdc"]
