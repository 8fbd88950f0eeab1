include = "signoff/tiller_top.limits.toml"
design = "designs/tiller_top_keyed_1_1.json"
patience = 3

[files]
synth = "build/keyed11/top_new/synth/tiller_top.v"
def = "build/keyed11/top_new/tiller_top.final.def"
gds = "build/keyed11/top_new/tiller_top.gds"

# The keyed top is laid out in the frozen floorplan of the base top and
# keeps its outline and pins.
[frozen]
start = "build/top/tiller_top.final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the keyed revision changes the top's RTL only, in the outline and pins of the base revision"

[[mode]]
name = "func"
sdc = ["flow/constraints/tiller_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tiller_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "tiller_lane"
lef = "build/keyed/lane/views/tiller_lane.lef"
gds = "build/keyed/lane/tiller_lane.gds"
lib = { slow = "build/keyed/lane/views/tiller_lane_SS.lib", typical = "build/keyed/lane/views/tiller_lane_TT.lib", fast = "build/keyed/lane/views/tiller_lane_FF.lib" }
report = "build/signoff/tiller_lane_keyed/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after the first global placement; the RTL joins them through the lanes, and the flow carries them on from u_lane3 through the top's flops to scan_out"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "crst_n"]
reason = "raw resets, sampled by a two-flop synchronizer in their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_write.u_publish.gray*", "u_egress.u_read.u_publish.gray*"]
reason = "FIFO pointers, published one Gray code a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.*"]
reason = "the FIFO read side senses the core's synchronized reset, to decide that both resets are active"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_read.clear_request*", "u_egress.u_write.clear_done*"]
reason = "FIFO clear handshake, a level held until the other side answers"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
