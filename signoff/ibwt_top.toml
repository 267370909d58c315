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
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/ibwt_lane_slow.lib", typical = "build/lane/views/ibwt_lane_typical.lib", fast = "build/lane/views/ibwt_lane_fast.lib" }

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

# The top's grid is fed from a bump array on a 25 um lattice, VDD and VSS in a
# checkerboard, with 16 um pads. Each bump feeds three points on every M9 strap of
# its supply under its pad. The points are those that the power grid step writes
# (build/top/reports/power_sources.toml) and must be copied again when the outline
# or the grid changes.
[power]
sources.VDD = [
  ["M9", 9.080, 6.500], ["M9", 9.080, 12.500], ["M9", 9.080, 18.500], ["M9", 9.080, 56.500],
  ["M9", 9.080, 62.500], ["M9", 9.080, 68.500], ["M9", 9.080, 106.500], ["M9", 9.080, 112.500],
  ["M9", 9.080, 118.500], ["M9", 9.080, 156.500], ["M9", 9.080, 162.500], ["M9", 9.080, 168.500],
  ["M9", 9.080, 206.500], ["M9", 9.080, 212.500], ["M9", 9.080, 218.500], ["M9", 9.080, 256.500],
  ["M9", 9.080, 262.500], ["M9", 9.080, 268.500], ["M9", 9.080, 306.500], ["M9", 9.080, 312.500],
  ["M9", 9.080, 318.500], ["M9", 9.080, 356.500], ["M9", 9.080, 362.500], ["M9", 9.080, 368.500],
  ["M9", 34.080, 31.500], ["M9", 34.080, 37.500], ["M9", 34.080, 43.500], ["M9", 34.080, 81.500],
  ["M9", 34.080, 87.500], ["M9", 34.080, 93.500], ["M9", 34.080, 131.500], ["M9", 34.080, 137.500],
  ["M9", 34.080, 143.500], ["M9", 34.080, 181.500], ["M9", 34.080, 187.500], ["M9", 34.080, 193.500],
  ["M9", 34.080, 231.500], ["M9", 34.080, 237.500], ["M9", 34.080, 243.500], ["M9", 34.080, 281.500],
  ["M9", 34.080, 287.500], ["M9", 34.080, 293.500], ["M9", 34.080, 331.500], ["M9", 34.080, 337.500],
  ["M9", 34.080, 343.500], ["M9", 59.080, 6.500], ["M9", 59.080, 12.500], ["M9", 59.080, 18.500],
  ["M9", 59.080, 56.500], ["M9", 59.080, 62.500], ["M9", 59.080, 68.500], ["M9", 59.080, 106.500],
  ["M9", 59.080, 112.500], ["M9", 59.080, 118.500], ["M9", 59.080, 156.500], ["M9", 59.080, 162.500],
  ["M9", 59.080, 168.500], ["M9", 59.080, 206.500], ["M9", 59.080, 212.500], ["M9", 59.080, 218.500],
  ["M9", 59.080, 256.500], ["M9", 59.080, 262.500], ["M9", 59.080, 268.500], ["M9", 59.080, 306.500],
  ["M9", 59.080, 312.500], ["M9", 59.080, 318.500], ["M9", 59.080, 356.500], ["M9", 59.080, 362.500],
  ["M9", 59.080, 368.500], ["M9", 84.080, 31.500], ["M9", 84.080, 37.500], ["M9", 84.080, 43.500],
  ["M9", 84.080, 81.500], ["M9", 84.080, 87.500], ["M9", 84.080, 93.500], ["M9", 84.080, 131.500],
  ["M9", 84.080, 137.500], ["M9", 84.080, 143.500], ["M9", 84.080, 181.500], ["M9", 84.080, 187.500],
  ["M9", 84.080, 193.500], ["M9", 84.080, 231.500], ["M9", 84.080, 237.500], ["M9", 84.080, 243.500],
  ["M9", 84.080, 281.500], ["M9", 84.080, 287.500], ["M9", 84.080, 293.500], ["M9", 84.080, 331.500],
  ["M9", 84.080, 337.500], ["M9", 84.080, 343.500], ["M9", 109.080, 6.500], ["M9", 109.080, 12.500],
  ["M9", 109.080, 18.500], ["M9", 109.080, 56.500], ["M9", 109.080, 62.500], ["M9", 109.080, 68.500],
  ["M9", 109.080, 106.500], ["M9", 109.080, 112.500], ["M9", 109.080, 118.500], ["M9", 109.080, 156.500],
  ["M9", 109.080, 162.500], ["M9", 109.080, 168.500], ["M9", 109.080, 206.500], ["M9", 109.080, 212.500],
  ["M9", 109.080, 218.500], ["M9", 109.080, 256.500], ["M9", 109.080, 262.500], ["M9", 109.080, 268.500],
  ["M9", 109.080, 306.500], ["M9", 109.080, 312.500], ["M9", 109.080, 318.500], ["M9", 109.080, 356.500],
  ["M9", 109.080, 362.500], ["M9", 109.080, 368.500], ["M9", 134.080, 31.500], ["M9", 134.080, 37.500],
  ["M9", 134.080, 43.500], ["M9", 134.080, 81.500], ["M9", 134.080, 87.500], ["M9", 134.080, 93.500],
  ["M9", 134.080, 131.500], ["M9", 134.080, 137.500], ["M9", 134.080, 143.500], ["M9", 134.080, 181.500],
  ["M9", 134.080, 187.500], ["M9", 134.080, 193.500], ["M9", 134.080, 231.500], ["M9", 134.080, 237.500],
  ["M9", 134.080, 243.500], ["M9", 134.080, 281.500], ["M9", 134.080, 287.500], ["M9", 134.080, 293.500],
  ["M9", 134.080, 331.500], ["M9", 134.080, 337.500], ["M9", 134.080, 343.500], ["M9", 159.080, 6.500],
  ["M9", 159.080, 12.500], ["M9", 159.080, 18.500], ["M9", 159.080, 56.500], ["M9", 159.080, 62.500],
  ["M9", 159.080, 68.500], ["M9", 159.080, 106.500], ["M9", 159.080, 112.500], ["M9", 159.080, 118.500],
  ["M9", 159.080, 156.500], ["M9", 159.080, 162.500], ["M9", 159.080, 168.500], ["M9", 159.080, 206.500],
  ["M9", 159.080, 212.500], ["M9", 159.080, 218.500], ["M9", 159.080, 256.500], ["M9", 159.080, 262.500],
  ["M9", 159.080, 268.500], ["M9", 159.080, 306.500], ["M9", 159.080, 312.500], ["M9", 159.080, 318.500],
  ["M9", 159.080, 356.500], ["M9", 159.080, 362.500], ["M9", 159.080, 368.500], ["M9", 184.080, 31.500],
  ["M9", 184.080, 37.500], ["M9", 184.080, 43.500], ["M9", 184.080, 81.500], ["M9", 184.080, 87.500],
  ["M9", 184.080, 93.500], ["M9", 184.080, 131.500], ["M9", 184.080, 137.500], ["M9", 184.080, 143.500],
  ["M9", 184.080, 181.500], ["M9", 184.080, 187.500], ["M9", 184.080, 193.500], ["M9", 184.080, 231.500],
  ["M9", 184.080, 237.500], ["M9", 184.080, 243.500], ["M9", 184.080, 281.500], ["M9", 184.080, 287.500],
  ["M9", 184.080, 293.500], ["M9", 184.080, 331.500], ["M9", 184.080, 337.500], ["M9", 184.080, 343.500],
  ["M9", 209.080, 6.500], ["M9", 209.080, 12.500], ["M9", 209.080, 18.500], ["M9", 209.080, 56.500],
  ["M9", 209.080, 62.500], ["M9", 209.080, 68.500], ["M9", 209.080, 106.500], ["M9", 209.080, 112.500],
  ["M9", 209.080, 118.500], ["M9", 209.080, 156.500], ["M9", 209.080, 162.500], ["M9", 209.080, 168.500],
  ["M9", 209.080, 206.500], ["M9", 209.080, 212.500], ["M9", 209.080, 218.500], ["M9", 209.080, 256.500],
  ["M9", 209.080, 262.500], ["M9", 209.080, 268.500], ["M9", 209.080, 306.500], ["M9", 209.080, 312.500],
  ["M9", 209.080, 318.500], ["M9", 209.080, 356.500], ["M9", 209.080, 362.500], ["M9", 209.080, 368.500],
  ["M9", 234.080, 31.500], ["M9", 234.080, 37.500], ["M9", 234.080, 43.500], ["M9", 234.080, 81.500],
  ["M9", 234.080, 87.500], ["M9", 234.080, 93.500], ["M9", 234.080, 131.500], ["M9", 234.080, 137.500],
  ["M9", 234.080, 143.500], ["M9", 234.080, 181.500], ["M9", 234.080, 187.500], ["M9", 234.080, 193.500],
  ["M9", 234.080, 231.500], ["M9", 234.080, 237.500], ["M9", 234.080, 243.500], ["M9", 234.080, 281.500],
  ["M9", 234.080, 287.500], ["M9", 234.080, 293.500], ["M9", 234.080, 331.500], ["M9", 234.080, 337.500],
  ["M9", 234.080, 343.500], ["M9", 259.080, 6.500], ["M9", 259.080, 12.500], ["M9", 259.080, 18.500],
  ["M9", 259.080, 56.500], ["M9", 259.080, 62.500], ["M9", 259.080, 68.500], ["M9", 259.080, 106.500],
  ["M9", 259.080, 112.500], ["M9", 259.080, 118.500], ["M9", 259.080, 156.500], ["M9", 259.080, 162.500],
  ["M9", 259.080, 168.500], ["M9", 259.080, 206.500], ["M9", 259.080, 212.500], ["M9", 259.080, 218.500],
  ["M9", 259.080, 256.500], ["M9", 259.080, 262.500], ["M9", 259.080, 268.500], ["M9", 259.080, 306.500],
  ["M9", 259.080, 312.500], ["M9", 259.080, 318.500], ["M9", 259.080, 356.500], ["M9", 259.080, 362.500],
  ["M9", 259.080, 368.500], ["M9", 284.080, 31.500], ["M9", 284.080, 37.500], ["M9", 284.080, 43.500],
  ["M9", 284.080, 81.500], ["M9", 284.080, 87.500], ["M9", 284.080, 93.500], ["M9", 284.080, 131.500],
  ["M9", 284.080, 137.500], ["M9", 284.080, 143.500], ["M9", 284.080, 181.500], ["M9", 284.080, 187.500],
  ["M9", 284.080, 193.500], ["M9", 284.080, 231.500], ["M9", 284.080, 237.500], ["M9", 284.080, 243.500],
  ["M9", 284.080, 281.500], ["M9", 284.080, 287.500], ["M9", 284.080, 293.500], ["M9", 284.080, 331.500],
  ["M9", 284.080, 337.500], ["M9", 284.080, 343.500], ["M9", 309.080, 6.500], ["M9", 309.080, 12.500],
  ["M9", 309.080, 18.500], ["M9", 309.080, 56.500], ["M9", 309.080, 62.500], ["M9", 309.080, 68.500],
  ["M9", 309.080, 106.500], ["M9", 309.080, 112.500], ["M9", 309.080, 118.500], ["M9", 309.080, 156.500],
  ["M9", 309.080, 162.500], ["M9", 309.080, 168.500], ["M9", 309.080, 206.500], ["M9", 309.080, 212.500],
  ["M9", 309.080, 218.500], ["M9", 309.080, 256.500], ["M9", 309.080, 262.500], ["M9", 309.080, 268.500],
  ["M9", 309.080, 306.500], ["M9", 309.080, 312.500], ["M9", 309.080, 318.500], ["M9", 309.080, 356.500],
  ["M9", 309.080, 362.500], ["M9", 309.080, 368.500], ["M9", 334.080, 31.500], ["M9", 334.080, 37.500],
  ["M9", 334.080, 43.500], ["M9", 334.080, 81.500], ["M9", 334.080, 87.500], ["M9", 334.080, 93.500],
  ["M9", 334.080, 131.500], ["M9", 334.080, 137.500], ["M9", 334.080, 143.500], ["M9", 334.080, 181.500],
  ["M9", 334.080, 187.500], ["M9", 334.080, 193.500], ["M9", 334.080, 231.500], ["M9", 334.080, 237.500],
  ["M9", 334.080, 243.500], ["M9", 334.080, 281.500], ["M9", 334.080, 287.500], ["M9", 334.080, 293.500],
  ["M9", 334.080, 331.500], ["M9", 334.080, 337.500], ["M9", 334.080, 343.500], ["M9", 359.080, 6.500],
  ["M9", 359.080, 12.500], ["M9", 359.080, 18.500], ["M9", 359.080, 56.500], ["M9", 359.080, 62.500],
  ["M9", 359.080, 68.500], ["M9", 359.080, 106.500], ["M9", 359.080, 112.500], ["M9", 359.080, 118.500],
  ["M9", 359.080, 156.500], ["M9", 359.080, 162.500], ["M9", 359.080, 168.500], ["M9", 359.080, 206.500],
  ["M9", 359.080, 212.500], ["M9", 359.080, 218.500], ["M9", 359.080, 256.500], ["M9", 359.080, 262.500],
  ["M9", 359.080, 268.500], ["M9", 359.080, 306.500], ["M9", 359.080, 312.500], ["M9", 359.080, 318.500],
  ["M9", 359.080, 356.500], ["M9", 359.080, 362.500], ["M9", 359.080, 368.500], ["M9", 384.080, 31.500],
  ["M9", 384.080, 37.500], ["M9", 384.080, 43.500], ["M9", 384.080, 81.500], ["M9", 384.080, 87.500],
  ["M9", 384.080, 93.500], ["M9", 384.080, 131.500], ["M9", 384.080, 137.500], ["M9", 384.080, 143.500],
  ["M9", 384.080, 181.500], ["M9", 384.080, 187.500], ["M9", 384.080, 193.500], ["M9", 409.080, 6.500],
  ["M9", 409.080, 12.500], ["M9", 409.080, 18.500], ["M9", 409.080, 56.500], ["M9", 409.080, 62.500],
  ["M9", 409.080, 68.500], ["M9", 409.080, 106.500], ["M9", 409.080, 112.500], ["M9", 409.080, 118.500],
  ["M9", 409.080, 156.500], ["M9", 409.080, 162.500], ["M9", 409.080, 168.500], ["M9", 434.080, 31.500],
  ["M9", 434.080, 37.500], ["M9", 434.080, 43.500], ["M9", 434.080, 81.500], ["M9", 434.080, 87.500],
  ["M9", 434.080, 93.500], ["M9", 434.080, 131.500], ["M9", 434.080, 137.500], ["M9", 434.080, 143.500],
  ["M9", 434.080, 181.500], ["M9", 434.080, 187.500], ["M9", 434.080, 193.500], ["M9", 459.080, 6.500],
  ["M9", 459.080, 12.500], ["M9", 459.080, 18.500], ["M9", 459.080, 56.500], ["M9", 459.080, 62.500],
  ["M9", 459.080, 68.500], ["M9", 459.080, 106.500], ["M9", 459.080, 112.500], ["M9", 459.080, 118.500],
  ["M9", 459.080, 156.500], ["M9", 459.080, 162.500], ["M9", 459.080, 168.500], ["M9", 484.080, 31.500],
  ["M9", 484.080, 37.500], ["M9", 484.080, 43.500], ["M9", 484.080, 81.500], ["M9", 484.080, 87.500],
  ["M9", 484.080, 93.500], ["M9", 484.080, 131.500], ["M9", 484.080, 137.500], ["M9", 484.080, 143.500],
  ["M9", 484.080, 181.500], ["M9", 484.080, 187.500], ["M9", 484.080, 193.500], ["M9", 509.080, 6.500],
  ["M9", 509.080, 12.500], ["M9", 509.080, 18.500], ["M9", 509.080, 56.500], ["M9", 509.080, 62.500],
  ["M9", 509.080, 68.500], ["M9", 509.080, 106.500], ["M9", 509.080, 112.500], ["M9", 509.080, 118.500],
  ["M9", 509.080, 156.500], ["M9", 509.080, 162.500], ["M9", 509.080, 168.500], ["M9", 534.080, 31.500],
  ["M9", 534.080, 37.500], ["M9", 534.080, 43.500], ["M9", 534.080, 81.500], ["M9", 534.080, 87.500],
  ["M9", 534.080, 93.500], ["M9", 534.080, 131.500], ["M9", 534.080, 137.500], ["M9", 534.080, 143.500],
  ["M9", 534.080, 181.500], ["M9", 534.080, 187.500], ["M9", 534.080, 193.500], ["M9", 559.080, 6.500],
  ["M9", 559.080, 12.500], ["M9", 559.080, 18.500], ["M9", 559.080, 56.500], ["M9", 559.080, 62.500],
  ["M9", 559.080, 68.500], ["M9", 559.080, 106.500], ["M9", 559.080, 112.500], ["M9", 559.080, 118.500],
  ["M9", 559.080, 156.500], ["M9", 559.080, 162.500], ["M9", 559.080, 168.500], ["M9", 584.080, 31.500],
  ["M9", 584.080, 37.500], ["M9", 584.080, 43.500], ["M9", 584.080, 81.500], ["M9", 584.080, 87.500],
  ["M9", 584.080, 93.500], ["M9", 584.080, 131.500], ["M9", 584.080, 137.500], ["M9", 584.080, 143.500],
  ["M9", 584.080, 181.500], ["M9", 584.080, 187.500], ["M9", 584.080, 193.500], ["M9", 609.080, 6.500],
  ["M9", 609.080, 12.500], ["M9", 609.080, 18.500], ["M9", 609.080, 56.500], ["M9", 609.080, 62.500],
  ["M9", 609.080, 68.500], ["M9", 609.080, 106.500], ["M9", 609.080, 112.500], ["M9", 609.080, 118.500],
  ["M9", 609.080, 156.500], ["M9", 609.080, 162.500], ["M9", 609.080, 168.500],
]
sources.VSS = [
  ["M9", 5.080, 31.500], ["M9", 5.080, 37.500], ["M9", 5.080, 43.500], ["M9", 5.080, 81.500],
  ["M9", 5.080, 87.500], ["M9", 5.080, 93.500], ["M9", 5.080, 131.500], ["M9", 5.080, 137.500],
  ["M9", 5.080, 143.500], ["M9", 5.080, 181.500], ["M9", 5.080, 187.500], ["M9", 5.080, 193.500],
  ["M9", 5.080, 231.500], ["M9", 5.080, 237.500], ["M9", 5.080, 243.500], ["M9", 5.080, 281.500],
  ["M9", 5.080, 287.500], ["M9", 5.080, 293.500], ["M9", 5.080, 331.500], ["M9", 5.080, 337.500],
  ["M9", 5.080, 343.500], ["M9", 30.080, 6.500], ["M9", 30.080, 12.500], ["M9", 30.080, 18.500],
  ["M9", 30.080, 56.500], ["M9", 30.080, 62.500], ["M9", 30.080, 68.500], ["M9", 30.080, 106.500],
  ["M9", 30.080, 112.500], ["M9", 30.080, 118.500], ["M9", 30.080, 156.500], ["M9", 30.080, 162.500],
  ["M9", 30.080, 168.500], ["M9", 30.080, 206.500], ["M9", 30.080, 212.500], ["M9", 30.080, 218.500],
  ["M9", 30.080, 256.500], ["M9", 30.080, 262.500], ["M9", 30.080, 268.500], ["M9", 30.080, 306.500],
  ["M9", 30.080, 312.500], ["M9", 30.080, 318.500], ["M9", 30.080, 356.500], ["M9", 30.080, 362.500],
  ["M9", 30.080, 368.500], ["M9", 55.080, 31.500], ["M9", 55.080, 37.500], ["M9", 55.080, 43.500],
  ["M9", 55.080, 81.500], ["M9", 55.080, 87.500], ["M9", 55.080, 93.500], ["M9", 55.080, 131.500],
  ["M9", 55.080, 137.500], ["M9", 55.080, 143.500], ["M9", 55.080, 181.500], ["M9", 55.080, 187.500],
  ["M9", 55.080, 193.500], ["M9", 55.080, 231.500], ["M9", 55.080, 237.500], ["M9", 55.080, 243.500],
  ["M9", 55.080, 281.500], ["M9", 55.080, 287.500], ["M9", 55.080, 293.500], ["M9", 55.080, 331.500],
  ["M9", 55.080, 337.500], ["M9", 55.080, 343.500], ["M9", 80.080, 6.500], ["M9", 80.080, 12.500],
  ["M9", 80.080, 18.500], ["M9", 80.080, 56.500], ["M9", 80.080, 62.500], ["M9", 80.080, 68.500],
  ["M9", 80.080, 106.500], ["M9", 80.080, 112.500], ["M9", 80.080, 118.500], ["M9", 80.080, 156.500],
  ["M9", 80.080, 162.500], ["M9", 80.080, 168.500], ["M9", 80.080, 206.500], ["M9", 80.080, 212.500],
  ["M9", 80.080, 218.500], ["M9", 80.080, 256.500], ["M9", 80.080, 262.500], ["M9", 80.080, 268.500],
  ["M9", 80.080, 306.500], ["M9", 80.080, 312.500], ["M9", 80.080, 318.500], ["M9", 80.080, 356.500],
  ["M9", 80.080, 362.500], ["M9", 80.080, 368.500], ["M9", 105.080, 31.500], ["M9", 105.080, 37.500],
  ["M9", 105.080, 43.500], ["M9", 105.080, 81.500], ["M9", 105.080, 87.500], ["M9", 105.080, 93.500],
  ["M9", 105.080, 131.500], ["M9", 105.080, 137.500], ["M9", 105.080, 143.500], ["M9", 105.080, 181.500],
  ["M9", 105.080, 187.500], ["M9", 105.080, 193.500], ["M9", 105.080, 231.500], ["M9", 105.080, 237.500],
  ["M9", 105.080, 243.500], ["M9", 105.080, 281.500], ["M9", 105.080, 287.500], ["M9", 105.080, 293.500],
  ["M9", 105.080, 331.500], ["M9", 105.080, 337.500], ["M9", 105.080, 343.500], ["M9", 130.080, 6.500],
  ["M9", 130.080, 12.500], ["M9", 130.080, 18.500], ["M9", 130.080, 56.500], ["M9", 130.080, 62.500],
  ["M9", 130.080, 68.500], ["M9", 130.080, 106.500], ["M9", 130.080, 112.500], ["M9", 130.080, 118.500],
  ["M9", 130.080, 156.500], ["M9", 130.080, 162.500], ["M9", 130.080, 168.500], ["M9", 130.080, 206.500],
  ["M9", 130.080, 212.500], ["M9", 130.080, 218.500], ["M9", 130.080, 256.500], ["M9", 130.080, 262.500],
  ["M9", 130.080, 268.500], ["M9", 130.080, 306.500], ["M9", 130.080, 312.500], ["M9", 130.080, 318.500],
  ["M9", 130.080, 356.500], ["M9", 130.080, 362.500], ["M9", 130.080, 368.500], ["M9", 155.080, 31.500],
  ["M9", 155.080, 37.500], ["M9", 155.080, 43.500], ["M9", 155.080, 81.500], ["M9", 155.080, 87.500],
  ["M9", 155.080, 93.500], ["M9", 155.080, 131.500], ["M9", 155.080, 137.500], ["M9", 155.080, 143.500],
  ["M9", 155.080, 181.500], ["M9", 155.080, 187.500], ["M9", 155.080, 193.500], ["M9", 155.080, 231.500],
  ["M9", 155.080, 237.500], ["M9", 155.080, 243.500], ["M9", 155.080, 281.500], ["M9", 155.080, 287.500],
  ["M9", 155.080, 293.500], ["M9", 155.080, 331.500], ["M9", 155.080, 337.500], ["M9", 155.080, 343.500],
  ["M9", 180.080, 6.500], ["M9", 180.080, 12.500], ["M9", 180.080, 18.500], ["M9", 180.080, 56.500],
  ["M9", 180.080, 62.500], ["M9", 180.080, 68.500], ["M9", 180.080, 106.500], ["M9", 180.080, 112.500],
  ["M9", 180.080, 118.500], ["M9", 180.080, 156.500], ["M9", 180.080, 162.500], ["M9", 180.080, 168.500],
  ["M9", 180.080, 206.500], ["M9", 180.080, 212.500], ["M9", 180.080, 218.500], ["M9", 180.080, 256.500],
  ["M9", 180.080, 262.500], ["M9", 180.080, 268.500], ["M9", 180.080, 306.500], ["M9", 180.080, 312.500],
  ["M9", 180.080, 318.500], ["M9", 180.080, 356.500], ["M9", 180.080, 362.500], ["M9", 180.080, 368.500],
  ["M9", 205.080, 31.500], ["M9", 205.080, 37.500], ["M9", 205.080, 43.500], ["M9", 205.080, 81.500],
  ["M9", 205.080, 87.500], ["M9", 205.080, 93.500], ["M9", 205.080, 131.500], ["M9", 205.080, 137.500],
  ["M9", 205.080, 143.500], ["M9", 205.080, 181.500], ["M9", 205.080, 187.500], ["M9", 205.080, 193.500],
  ["M9", 205.080, 231.500], ["M9", 205.080, 237.500], ["M9", 205.080, 243.500], ["M9", 205.080, 281.500],
  ["M9", 205.080, 287.500], ["M9", 205.080, 293.500], ["M9", 205.080, 331.500], ["M9", 205.080, 337.500],
  ["M9", 205.080, 343.500], ["M9", 230.080, 6.500], ["M9", 230.080, 12.500], ["M9", 230.080, 18.500],
  ["M9", 230.080, 56.500], ["M9", 230.080, 62.500], ["M9", 230.080, 68.500], ["M9", 230.080, 106.500],
  ["M9", 230.080, 112.500], ["M9", 230.080, 118.500], ["M9", 230.080, 156.500], ["M9", 230.080, 162.500],
  ["M9", 230.080, 168.500], ["M9", 230.080, 206.500], ["M9", 230.080, 212.500], ["M9", 230.080, 218.500],
  ["M9", 230.080, 256.500], ["M9", 230.080, 262.500], ["M9", 230.080, 268.500], ["M9", 230.080, 306.500],
  ["M9", 230.080, 312.500], ["M9", 230.080, 318.500], ["M9", 230.080, 356.500], ["M9", 230.080, 362.500],
  ["M9", 230.080, 368.500], ["M9", 255.080, 31.500], ["M9", 255.080, 37.500], ["M9", 255.080, 43.500],
  ["M9", 255.080, 81.500], ["M9", 255.080, 87.500], ["M9", 255.080, 93.500], ["M9", 255.080, 131.500],
  ["M9", 255.080, 137.500], ["M9", 255.080, 143.500], ["M9", 255.080, 181.500], ["M9", 255.080, 187.500],
  ["M9", 255.080, 193.500], ["M9", 255.080, 231.500], ["M9", 255.080, 237.500], ["M9", 255.080, 243.500],
  ["M9", 255.080, 281.500], ["M9", 255.080, 287.500], ["M9", 255.080, 293.500], ["M9", 255.080, 331.500],
  ["M9", 255.080, 337.500], ["M9", 255.080, 343.500], ["M9", 280.080, 6.500], ["M9", 280.080, 12.500],
  ["M9", 280.080, 18.500], ["M9", 280.080, 56.500], ["M9", 280.080, 62.500], ["M9", 280.080, 68.500],
  ["M9", 280.080, 106.500], ["M9", 280.080, 112.500], ["M9", 280.080, 118.500], ["M9", 280.080, 156.500],
  ["M9", 280.080, 162.500], ["M9", 280.080, 168.500], ["M9", 280.080, 206.500], ["M9", 280.080, 212.500],
  ["M9", 280.080, 218.500], ["M9", 280.080, 256.500], ["M9", 280.080, 262.500], ["M9", 280.080, 268.500],
  ["M9", 280.080, 306.500], ["M9", 280.080, 312.500], ["M9", 280.080, 318.500], ["M9", 280.080, 356.500],
  ["M9", 280.080, 362.500], ["M9", 280.080, 368.500], ["M9", 305.080, 31.500], ["M9", 305.080, 37.500],
  ["M9", 305.080, 43.500], ["M9", 305.080, 81.500], ["M9", 305.080, 87.500], ["M9", 305.080, 93.500],
  ["M9", 305.080, 131.500], ["M9", 305.080, 137.500], ["M9", 305.080, 143.500], ["M9", 305.080, 181.500],
  ["M9", 305.080, 187.500], ["M9", 305.080, 193.500], ["M9", 305.080, 231.500], ["M9", 305.080, 237.500],
  ["M9", 305.080, 243.500], ["M9", 305.080, 281.500], ["M9", 305.080, 287.500], ["M9", 305.080, 293.500],
  ["M9", 305.080, 331.500], ["M9", 305.080, 337.500], ["M9", 305.080, 343.500], ["M9", 330.080, 6.500],
  ["M9", 330.080, 12.500], ["M9", 330.080, 18.500], ["M9", 330.080, 56.500], ["M9", 330.080, 62.500],
  ["M9", 330.080, 68.500], ["M9", 330.080, 106.500], ["M9", 330.080, 112.500], ["M9", 330.080, 118.500],
  ["M9", 330.080, 156.500], ["M9", 330.080, 162.500], ["M9", 330.080, 168.500], ["M9", 330.080, 206.500],
  ["M9", 330.080, 212.500], ["M9", 330.080, 218.500], ["M9", 330.080, 256.500], ["M9", 330.080, 262.500],
  ["M9", 330.080, 268.500], ["M9", 330.080, 306.500], ["M9", 330.080, 312.500], ["M9", 330.080, 318.500],
  ["M9", 330.080, 356.500], ["M9", 330.080, 362.500], ["M9", 330.080, 368.500], ["M9", 355.080, 31.500],
  ["M9", 355.080, 37.500], ["M9", 355.080, 43.500], ["M9", 355.080, 81.500], ["M9", 355.080, 87.500],
  ["M9", 355.080, 93.500], ["M9", 355.080, 131.500], ["M9", 355.080, 137.500], ["M9", 355.080, 143.500],
  ["M9", 355.080, 181.500], ["M9", 355.080, 187.500], ["M9", 355.080, 193.500], ["M9", 355.080, 231.500],
  ["M9", 355.080, 237.500], ["M9", 355.080, 243.500], ["M9", 355.080, 281.500], ["M9", 355.080, 287.500],
  ["M9", 355.080, 293.500], ["M9", 355.080, 331.500], ["M9", 355.080, 337.500], ["M9", 355.080, 343.500],
  ["M9", 380.080, 6.500], ["M9", 380.080, 12.500], ["M9", 380.080, 18.500], ["M9", 380.080, 56.500],
  ["M9", 380.080, 62.500], ["M9", 380.080, 68.500], ["M9", 380.080, 106.500], ["M9", 380.080, 112.500],
  ["M9", 380.080, 118.500], ["M9", 380.080, 156.500], ["M9", 380.080, 162.500], ["M9", 380.080, 168.500],
  ["M9", 380.080, 206.500], ["M9", 380.080, 212.500], ["M9", 380.080, 218.500], ["M9", 380.080, 256.500],
  ["M9", 380.080, 262.500], ["M9", 380.080, 268.500], ["M9", 380.080, 306.500], ["M9", 380.080, 312.500],
  ["M9", 380.080, 318.500], ["M9", 380.080, 356.500], ["M9", 380.080, 362.500], ["M9", 380.080, 368.500],
  ["M9", 405.080, 31.500], ["M9", 405.080, 37.500], ["M9", 405.080, 43.500], ["M9", 405.080, 81.500],
  ["M9", 405.080, 87.500], ["M9", 405.080, 93.500], ["M9", 405.080, 131.500], ["M9", 405.080, 137.500],
  ["M9", 405.080, 143.500], ["M9", 405.080, 181.500], ["M9", 405.080, 187.500], ["M9", 405.080, 193.500],
  ["M9", 430.080, 6.500], ["M9", 430.080, 12.500], ["M9", 430.080, 18.500], ["M9", 430.080, 56.500],
  ["M9", 430.080, 62.500], ["M9", 430.080, 68.500], ["M9", 430.080, 106.500], ["M9", 430.080, 112.500],
  ["M9", 430.080, 118.500], ["M9", 430.080, 156.500], ["M9", 430.080, 162.500], ["M9", 430.080, 168.500],
  ["M9", 455.080, 31.500], ["M9", 455.080, 37.500], ["M9", 455.080, 43.500], ["M9", 455.080, 81.500],
  ["M9", 455.080, 87.500], ["M9", 455.080, 93.500], ["M9", 455.080, 131.500], ["M9", 455.080, 137.500],
  ["M9", 455.080, 143.500], ["M9", 455.080, 181.500], ["M9", 455.080, 187.500], ["M9", 455.080, 193.500],
  ["M9", 480.080, 6.500], ["M9", 480.080, 12.500], ["M9", 480.080, 18.500], ["M9", 480.080, 56.500],
  ["M9", 480.080, 62.500], ["M9", 480.080, 68.500], ["M9", 480.080, 106.500], ["M9", 480.080, 112.500],
  ["M9", 480.080, 118.500], ["M9", 480.080, 156.500], ["M9", 480.080, 162.500], ["M9", 480.080, 168.500],
  ["M9", 505.080, 31.500], ["M9", 505.080, 37.500], ["M9", 505.080, 43.500], ["M9", 505.080, 81.500],
  ["M9", 505.080, 87.500], ["M9", 505.080, 93.500], ["M9", 505.080, 131.500], ["M9", 505.080, 137.500],
  ["M9", 505.080, 143.500], ["M9", 505.080, 181.500], ["M9", 505.080, 187.500], ["M9", 505.080, 193.500],
  ["M9", 530.080, 6.500], ["M9", 530.080, 12.500], ["M9", 530.080, 18.500], ["M9", 530.080, 56.500],
  ["M9", 530.080, 62.500], ["M9", 530.080, 68.500], ["M9", 530.080, 106.500], ["M9", 530.080, 112.500],
  ["M9", 530.080, 118.500], ["M9", 530.080, 156.500], ["M9", 530.080, 162.500], ["M9", 530.080, 168.500],
  ["M9", 555.080, 31.500], ["M9", 555.080, 37.500], ["M9", 555.080, 43.500], ["M9", 555.080, 81.500],
  ["M9", 555.080, 87.500], ["M9", 555.080, 93.500], ["M9", 555.080, 131.500], ["M9", 555.080, 137.500],
  ["M9", 555.080, 143.500], ["M9", 555.080, 181.500], ["M9", 555.080, 187.500], ["M9", 555.080, 193.500],
  ["M9", 580.080, 6.500], ["M9", 580.080, 12.500], ["M9", 580.080, 18.500], ["M9", 580.080, 56.500],
  ["M9", 580.080, 62.500], ["M9", 580.080, 68.500], ["M9", 580.080, 106.500], ["M9", 580.080, 112.500],
  ["M9", 580.080, 118.500], ["M9", 580.080, 156.500], ["M9", 580.080, 162.500], ["M9", 580.080, 168.500],
  ["M9", 605.080, 31.500], ["M9", 605.080, 37.500], ["M9", 605.080, 43.500], ["M9", 605.080, 81.500],
  ["M9", 605.080, 87.500], ["M9", 605.080, 93.500], ["M9", 605.080, 131.500], ["M9", 605.080, 137.500],
  ["M9", 605.080, 143.500], ["M9", 605.080, 181.500], ["M9", 605.080, 187.500], ["M9", 605.080, 193.500],
]
