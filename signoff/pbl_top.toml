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

# The partition as a hardened block, by the views of its routed layout
[[macro]]
name = "pbl_stream"
lef = "build/pbl_stream/layout/handoff/pbl_stream.lef"
gds = "build/pbl_stream/layout/final.gds"
lib = { slow = "build/pbl_stream/layout/handoff/pbl_stream_slow.lib", typical = "build/pbl_stream/layout/handoff/pbl_stream_typ.lib", fast = "build/pbl_stream/layout/handoff/pbl_stream_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_stream0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the top's own chains end on u_stream0's scan inputs, which its scan flops read only while scan_en is high"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_regif.ack", "u_rnode.reg_req", "u_tsc.ack", "u_tsc.request"]
reason = "four-phase register and time-stamp reset handshakes, two-flop synchronizer in each direction"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_rst_smp.u_sync.sync_q1", "u_rst_smp.u_sync.sync_q2"]
reason = "the sample reset port enters its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring.u_sync.sync_q1", "u_rst_ring.u_sync.sync_q2"]
reason = "the ring reset port enters its two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_smp.u_sync.sync_q2"]
to = ["u_rnode.u_sync_ready.sync_q1"]
reason = "the top's ring node reads the synchronized sample reset's level only through its ready synchronizer, which the ring reset clears, so the reset's assertion and its release both reach tx_state, reg_req and the frame's status byte from the second stage on"

[[crossing]]
scheme = "other"
from = ["u_rst_smp.u_sync.sync_q2"]
to = ["u_stream*.rst_smp_n"]
reason = "inside each partition the ring domain reads this reset only through the node's ready synchronizer, which the ring reset clears and which the partition's own sign-off checks as a synchronizer crossing"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_regif.read_data"]
to = ["u_rnode.frame"]
reason = "read data is held from the acknowledge on and taken after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_rnode.frame"]
reason = "address, write bit and write data are held from the request on and taken after the synchronized request"
