include = "signoff/ibwt_top.limits.toml"
design = "designs/ibwt_top.json"

[files]
synth = "build/top/synth/ibwt_top.v"
def = "build/top/db/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibwt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibwt_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "ibwt_lane"
lef = "build/lane/views/ibwt_lane.lef"
lib = { slow = "build/lane/views/ibwt_lane_slow.lib", typical = "build/lane/views/ibwt_lane_typical.lib", fast = "build/lane/views/ibwt_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Test, clock and reset ports in func, and every port in shift
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
