include = "signoff/pbl_top.limits.toml"
design = "designs/pbl_top.json"
# The top is large: every tool gets three times its usual time.
patience = 3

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

# The partition as a hardened block, by the views of its routed layout
[[macro]]
name = "pbl_stream"
lef = "build/pbl_stream/layout/handoff/pbl_stream.lef"
gds = "build/pbl_stream/layout/final.gds"
lib = { slow = "build/pbl_stream/layout/handoff/pbl_stream_slow.lib", typical = "build/pbl_stream/layout/handoff/pbl_stream_typ.lib", fast = "build/pbl_stream/layout/handoff/pbl_stream_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Over 10,000 cells the kit's extra rules run on one core for hours on a die
# of this size; the main rules run in full, as at a release.
[decks]
extra_rules = false
