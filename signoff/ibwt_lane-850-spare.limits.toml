# Lane partition limits of the 850 MHz spare-cell revision: spare cells added to
# the routed 850 MHz lane. Every bar is the base lane's, with the core clock at
# the revision's 1.176 ns and setup uncertainty 3% of that period, rounded up.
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
period_ns = 1.176
uncertainty_ns = [0.010, 0.0353]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[power]
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram_256x128 = 2.0

# Outline at RTL freeze: 181.494 x 163.890 um die for 46% utilization
[[goal]]
figure = "die_area_um2"
max = 29750
