include = "signoff/ibwt_lane-1000.limits.toml"
name = "ibwt_lane-1000"
design = "designs/ibwt_lane_1000.json"

[files]
synth = "build/lane/synth/ibwt_lane.v"
def = "build/lane1000/db/final.def"
gds = "build/lane1000/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibwt_lane.func.sdc", "constraints/clk_core_1000.sdc"]
vars = { CLK_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/ibwt_lane.shift.sdc"]

# The ECO rounds start from the routed database of the 820 MHz revision
[frozen]
start = "build/lane/db/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the timing ECO rounds may only resize cells, swap their Vt or add buffers, and keep the ports, pins, outline, macro and cell places and the clock tree of the signed-off lane"

# The revision's own target
[[goal]]
figure = "period_ns"
max = 1.000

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
