include = "signoff/tiller_lane.limits.toml"
design = "designs/tiller_lane.json"

[files]
synth = "build/lane/synth/tiller_lane.v"
def = "build/lane/final/tiller_lane.def"
gds = "build/lane/final/tiller_lane.gds"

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
