# Top-level limits of the 850 MHz revision after the second functional ECO
# (STOP_ON_ERROR), a metal-only change made on the routed spare-cell top. Every
# bar is the base top's, with the core clock at the revision's 1.176 ns and
# setup uncertainty 3% of that period, rounded up. The macro power is the
# specification's, which it gives at 850 MHz.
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

# Outline at RTL freeze: the L in a 638.496 x 395.280 um box (bounding box)
[[goal]]
figure = "die_area_um2"
max = 252400
