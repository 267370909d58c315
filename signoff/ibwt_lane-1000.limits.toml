# Lane partition limits of the 1 GHz speed grade: a timing ECO on the routed lane.
# Every bar is the base lane's, except the core clock (1.000 ns, setup uncertainty
# 3% of the period) and the macro power, which is the specification's 850 MHz
# figure scaled by 1000/850 and rounded up.
kind = "block"
kit = "asap7"
cells = 52000

[limits]
# lane share of the 3% static drop; the top takes the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[power]
macro_mw.fakeram7_256x32 = 1.177
macro_mw.fakeregfile_128x64 = 1.412
macro_mw.fakeram_256x128 = 2.353

# Outline at RTL freeze: 181.494 x 163.890 um die for 46% utilization
[[goal]]
figure = "die_area_um2"
max = 29750
