include = "signoff/tiller_lane.limits.toml"
design = "designs/tiller_lane_keyed.json"

[files]
synth = "build/keyed/lane/synth/tiller_lane.v"
def = "build/keyed/lane/tiller_lane.final.def"
gds = "build/keyed/lane/tiller_lane.gds"

# The keyed lane is to fill near 48% of the frozen core at synthesis, held
# to 48% within 1 point (Tiller-ITE specification, section Size). The
# sign-off command measures utilization only on the final layout, so our
# floorplan check and the pair's utilization check hold this target, and
# its miss stands as keyed-lane-utilization in signoff/pending.

# The keyed lane is laid out in the base lane's frozen floorplan.
[frozen]
start = "build/lane/tiller_lane.final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final drop keeps the base revision's outline and pins"

[[mode]]
name = "func"
sdc = ["flow/constraints/tiller_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tiller_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after the first global placement"

[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.861]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.861]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
