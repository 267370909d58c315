include = "signoff/ibwt_lane-850-spare.limits.toml"
name = "ibwt_lane-850-spare"
design = "designs/ibwt_lane_850.json"

[files]
synth = "build/lane/synth/ibwt_lane.v"
def = "build/lane850_spare/db/final.def"
gds = "build/lane850_spare/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibwt_lane.func.sdc", "constraints/clk_core_850.sdc"]
vars = { CLK_CORE_PERIOD = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/ibwt_lane.shift.sdc"]

# The spare cells go into the revision's routed lane
[frozen]
start = "build/lane850/db/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the spare-cell revision only adds islands of spare cells in free sites of the routed 850 MHz lane, with their inputs tied low and their outputs open; every start cell keeps its place, master and connections, and the ports, pins, outline and clock tree are kept. The spare cells are excepted by name, because the logic check counts them as added cells and the clock tree check counts the spare flops as added sinks of clk_core leaves"
except = ["spare*"]

[[goal]]
figure = "period_ns"
max = 1.176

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
