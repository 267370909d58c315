include = ["signoff/ibwt_top.limits.toml", "signoff/ibwt_top.power.toml"]
design = "designs/ibwt_top.json"

[files]
synth = "build/request_stage/synth/ibwt_top.v"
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
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/ibwt_lane_slow.lib", typical = "build/lane/views/ibwt_lane_typical.lib", fast = "build/lane/views/ibwt_lane_fast.lib" }
report = "build/signoff/ibwt_lane.full/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "the RTL gives every lane the top's scan_in, and the layout joins each lane's scan inputs into the top's chains, after the top's own segment and the lanes before it. With scan_en low a lane ignores these pins, so both netlists are compared with them held low"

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request", "u_regs.core_ack"]
reason = "the request and the acknowledge of the four-phase register handshake, each into a two-flop synchronizer on the other clock (u_regs.u_req_sync, u_reg_if.u_ack_sync)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset.u_core_sync.first_stage"]
modes = ["func"]
reason = "the asynchronous core reset, synchronized by two clk_core flops and stretched before it reaches any other register"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset.u_reg_sync.first_stage"]
modes = ["func"]
reason = "the asynchronous register-port reset, synchronized by two clk_reg flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.request_data", "u_reg_if.request_write", "u_reg_if.request_word"]
reason = "the access fields are loaded only while the request is low and held while it is high, and the core takes them only in the access cycle, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_reg_if.reg_rdata"]
reason = "the core holds its read data from before it raises the acknowledge, and reg_rdata loads only on the rise of the synchronized acknowledge"

# Scan lockup
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch on clk_reg between the clk_reg flops at the head of scan chain 0 and the clk_core flops after them, so that the chain shifts across the two clock trees without a hold race"

# Register port bits that no register holds
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[3]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]",
  "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
  "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
  "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
  "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map ignores reg_addr[1:0] (word-aligned byte addresses), the register port takes write data bits 7:0 only, and no register has a bit 3 (CTRL keeps bits 0 and 7:4, ERROR bits 2:0)"

# Supply load
# The top's grid is fed from a bump array on a 25 um lattice, VDD and VSS in a
# checkerboard, with 16 um pads. Its feed points, three on every M9 strap of a
# pad's supply under the pad, are in signoff/ibwt_top.power.toml, which the power
# grid step writes. Each lane copy draws a fixed 90 mW: the lane's own whole run
# measured 85.8 mW at 820 MHz, and 90 mW covers that power at 850 MHz. A fixed
# figure also keeps the lanes loaded when the lane's own run is not at hand.
[power]
macro_mw.ibwt_lane = 90.0
