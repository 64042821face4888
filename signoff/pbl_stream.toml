include = "signoff/pbl_stream.limits.toml"
design = "designs/pbl_stream.json"

[files]
synth = "build/pbl_stream/synth/synth.v"
def = "build/pbl_stream/layout/final.def"
gds = "build/pbl_stream/layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Port budgets of the partition. Every port but clocks, resets and test is
# registered at its pin, so a path between levels is a register, a top wire
# and a register; each level keeps 30% of the period between its pin and its
# register and the rest lies outside (constraints/pbl_stream.func.sdc).
[[timing.port]]
name = ["in_i*", "in_q*", "xw_in_*", "amap_*"]
input_ns = [0.0, 5.8]

[[timing.port]]
name = ["out_*", "xw_out_*", "rec_*"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = ["ring_in_*"]
input_ns = [0.0, 27.0]

[[timing.port]]
name = ["ring_out_*"]
output_ns = [0.0, 27.0]

[[timing.port]]
name = ["rst_smp_n"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["rst_ring_n"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in[0]", "scan_in[1]", "scan_in[2]"]
modes = ["func"]
input_ns = [0.0, 5.8]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 27.0]
output_ns = [0.0, 27.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[mode]]
name = "func"
sdc = ["constraints/pbl_stream.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbl_stream.shift.sdc"]

# The top's RTL around the partition in the bench
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_regif.ack", "u_rnode.reg_req"]
reason = "four-phase register handshake, two-flop synchronizer in each direction"

[[crossing]]
scheme = "synchroniser"
from = ["rst_smp_n"]
to = ["u_rnode.u_sync_ready.sync_q1"]
reason = "the ring node reads the sample reset's level only through its ready synchronizer, which the ring reset clears, so the reset's assertion and its release both reach tx_state, reg_req and the frame's status byte from the second stage on"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_regif.read_data"]
to = ["u_rnode.frame"]
reason = "read data is held from the acknowledge on and taken after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_rnode.frame"]
reason = "address, write bit and write data are held from the request on and taken after the synchronized request"

[[crossing]]
scheme = "static"
from = ["cfg_node_id"]
reason = "node address strap, tied in the top"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's resets arrive synchronized from the top, where scan_mode holds them inactive; the port keeps both levels' test interfaces alike"
