include = "signoff/ibwt_lane.limits.toml"
design = "designs/ibwt_lane.json"

[files]
synth = "build/lane/synth/ibwt_lane.v"
def = "build/lane/db/final.def"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibwt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibwt_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the lane: 55% of the period on the top's side of each boundary
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["pg_last"]
reason = "the loader ends a page by counting its 256 data beats, so pg_last is not read; the port stays because the lane's port list is fixed by the specification"
