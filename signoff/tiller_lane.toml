include = "signoff/tiller_lane.limits.toml"
design = "designs/tiller_lane.json"

[files]
synth = "build/lane/synth/tiller_lane.v"
def = "build/lane/tiller_lane.final.def"
gds = "build/lane/tiller_lane.gds"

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

[[allow]]
what = "unread_input"
names = ["job_epoch", "job_level", "job_index"]
reason = "the keyed revision reads these; the base revision carries them so that no pin changes"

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
