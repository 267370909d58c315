# Top-level limits of the rectangular derivative at 850 MHz: the function of
# the ECO 2 revision, implemented anew in a rectangular site for a floorplan
# that moves the host DMA block to the engine's east side. Every bar is the
# 850 MHz top's, with the core clock at 1.176 ns and setup uncertainty 3% of
# that period, rounded up. The macro power is the specification's, which it
# gives at 850 MHz.
kind = "block"
kit = "asap7"
cells = 28000

[limits]
# top share of the 3% static drop; each lane takes the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.0353]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw.fakeram_256x128 = 2.0

[[goal]]
figure = "bench_bytes_per_kcycle"
min = 2900

# Outline of the derivative's rectangular site
[[goal]]
figure = "die_area_um2"
max = 200000
